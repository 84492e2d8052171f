# Clock wire estimate
# The platform prices clock wires at 51 ohm/um. The trunk runs on M5, which
# has 19.
set_wire_rc -clock -layer M5
