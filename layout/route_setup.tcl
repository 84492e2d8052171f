# Clock trunk on M5 and M6
# Only nets that reach no register or SRAM clock pin take this range, so the
# leaf nets keep M4 to M7.
set_routing_layers -clock M5-M6

# M6 capacity
# The delay-line SRAMs in the middle of the FFT block M1 to M4, so M6 is the
# only horizontal layer over them. The nets between the two halves of the FFT
# overflowed it there by 19 tracks at the platform's 25 % derate. M6 has no
# pins to reach, so it keeps 10 % in hand instead, or the share that the
# layout's configuration gives.
set m6_adjustment [expr { [info exists ::env(M6_ADJUSTMENT)] ? $::env(M6_ADJUSTMENT) : 0.10 }]
set_global_routing_layer_adjustment M6 $m6_adjustment
