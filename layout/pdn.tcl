# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails on every row, M5 and M6 straps over the cells and the SRAMs,
# M7 straps that join them to an M8 and M9 mesh over the whole L. The block's supply pins are the M9
# straps, 25 um apart for each net, so bumps on a 50 um pitch land on every
# other strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails carry the cell current only as far as the next M5 strap. At half
# the platform's M5 pitch the estimated drop fell by a third.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 runs parallel to M6, so it reaches the lower grid through M7 straps,
# the widest that M7 allows (0.544 um), which cross both. A direct drop from
# M8 to M5 left M6 pads as tall as the M8 strap (M6.W.2, at most 0.64 um)
# and V6 cuts too close together (V6.S) in every stack. The M6 to M7 cuts
# are spread to 78 nm for the same spacing rule. VDD and VSS take turns
# from one gap to the next on every layer from M6 up.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.25
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 10.7 -pitch 25 -offset 5.65
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9}

# SRAMs
# Their supply pins are M4 bars across the whole macro. The core grid's M5
# straps run over the SRAMs and drop onto every bar they cross.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}
