# acq_engine synthesis at SS (0.63 V, 100 C), run from the repository root:
#   gatesyn tools/synth.tcl out=DIR files="A.sv B.sv" [include="DIR .."] [num_correlators=N] [threads=N]
#       [sdc=constraints/acq_engine.func.sdc]

array set option {out build/acq_engine/synth threads 4 num_correlators {} include {} sdc constraints/acq_engine.func.sdc}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value] || ![info exists option($name)] && $name ne "files"} {
        error "unknown argument '$word'"
    }
    set option($name) $value
}
if {![info exists option(files)] || ![llength $option(files)]} {
    error "no RTL files given (files=...)"
}
file mkdir $option(out)
set_thread_count $option(threads)

# Libraries
# All three thresholds are offered and gatesyn picks per cell. Trial runs at
# 680 ps gave about 9% SLVT (the limit is 28%), and dropping SLVT or RVT
# missed the clock by more. The first library sets the units (ps, fF), so the
# SRAM views, in ns and pF, come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cells kept out of mapping
# The fractional sizes (x1p5, xp33 ..) are barred as in the platform, which
# keeps them out to ease congestion. Scan flops come from layout and clock
# gates only from the RTL wrapper (OUT-012 notes those as expected).
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an
# asynchronous reset, so every register maps to a DFFHQN or DFFLQN size.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Design
set parameters {}
if {$option(num_correlators) ne ""} {
    lappend parameters -G NUM_CORRELATORS=$option(num_correlators)
}
set includes {}
foreach dir $option(include) {
    lappend includes -I $dir
}
read_slang -top acq_engine {*}$parameters {*}$includes {*}$option(files)

# Register rules
# The stall copies and broadcast leaves are equal by design and carry keep
# attributes. set_keep_registers holds every equal or constant register, so
# that the netlist pairs one to one with the RTL for the equivalence and
# rtl checks. Registers store the RTL value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules while logic is optimised across them, and the flat
# netlist then names every cell after its unit (u_fft.*, g_group[3].u_group.*),
# which the floorplan's regions and the reach checks go by.
set_keep_hierarchy -all -across

# Constraints
# Port budgets count from the mean clock arrival at the registers, but before
# the tree the SDC can only name the clock. Without a latency gatesyn would
# count input delays from the clock's source and give inputs the depth of the
# tree for free, and outputs lose it. A given latency of 1 ps makes it time
# ports against the registers, and it still adds the depth behind clock gates.
read_sdc -read_dir /opt/signoff $option(sdc)
set_clock_latency 1 [all_clocks]

synthesize -effort medium -stages $option(out)/stages

report_results > $option(out)/results.txt
report_estimate > $option(out)/estimate.txt
report_cell_usage -flat > $option(out)/cell_usage.txt
report_checks -path_count 20 > $option(out)/paths.txt
write_netlist -flat -paths $option(out)/acq_engine.v
file copy -force $option(sdc) $option(out)/acq_engine.sdc

# Cells by unit
# Counted on the written netlist by instance name, as layout sees them. The
# SRAMs count as cells here, and the threshold shares are of the kit cells.
set units {u_sample_in u_code_gen u_rotate u_fft u_peak u_regs u_seq}
set count [dict create]
set flavor_count [dict create R 0 L 0 SL 0]
set total 0
set kept 0
set netlist [open $option(out)/acq_engine.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\($} $line -> cell name] || $cell eq "module"} continue
    incr total
    if {[regexp {^(g_group\[\d+\]\.u_group)\.} $name -> group]} {
        dict incr count $group
    } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit] && $unit in $units} {
        dict incr count $unit
    } else {
        dict incr count "top level"
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> tag]} {
        dict incr flavor_count $tag
    }
    if {[regexp {^DFF} $cell] && [regexp {(^|\.)(stall_copy|leaf_)} $name]} {
        incr kept
    }
}
close $netlist

set kit_cells [expr [join [dict values $flavor_count] +]]
set report [open $option(out)/cells_by_unit.txt w]
puts $report "# NUM_CORRELATORS [expr {$option(num_correlators) eq "" ? "as in the RTL" : $option(num_correlators)}]"
puts $report [format "%-22s %7s" unit cells]
set groups [lsort -dictionary [lsearch -all -inline [dict keys $count] g_group*]]
foreach unit [list u_sample_in u_code_gen {*}$groups u_rotate u_fft u_peak u_regs u_seq "top level"] {
    if {[dict exists $count $unit]} {
        puts $report [format "%-22s %7d" $unit [dict get $count $unit]]
    }
}
puts $report [format "%-22s %7d" total $total]
puts $report ""
puts $report [format "%-22s %7s %6s" threshold cells share]
foreach {tag flavor} {R RVT L LVT SL SLVT} {
    set cells [dict get $flavor_count $tag]
    puts $report [format "%-22s %7d %5.1f%%" $flavor $cells [expr {100.0 * $cells / $kit_cells}]]
}
puts $report ""
puts $report [format "%-22s %7d" "stall and leaf flops" $kept]
close $report
