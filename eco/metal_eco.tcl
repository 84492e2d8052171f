# Revision 1.1 on the release 1.0 routed database, in metal only
#
# Spare gates of the register port's cluster take the new interrupt and
# revision logic. Every cell stays where it is, and only the nets whose pins
# change lose their wires and are routed again.

set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Routing setup of the flow's own route stages
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(LAYOUT_DIR)/route_setup.tcl
source $::env(LAYOUT_DIR)/route_detail.tcl

proc fail { message } {
  puts "eco: FAIL, $message"
  exit 1
}

# The one register whose instance name starts with the given RTL name (bus
# brackets are escaped in the database)
proc find_register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string first "$name\$" [$inst getName]] == 0 && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fail "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc master_of { iterm } {
  return [[[$iterm getInst] getMaster] getName]
}

# Output of an inverter that the net drives, or "" where there is none
proc inverter_output { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match INV* [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
      return [pin_net $inst Y]
    }
  }
  return ""
}

proc inverted { net } {
  set output [inverter_output $net]
  if { $output eq "" } {
    fail "no inverter on [$net getName]"
  }
  return $output
}

proc spare { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    fail "no spare cell $name"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      fail "spare cell $name is in use"
    }
  }
  return $inst
}

# Nets whose pins change lose their wires
set touched [dict create]
proc touch { net } {
  dict set ::touched [$net getName] $net
}

# Spare cells and their tie nets are dont_touch, which bars every edit, so
# each edit lifts it and puts it back.
proc reconnect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { $old ne "NULL" } {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
  puts [format "eco: %-34s %-5s %s -> %s" [$inst getName] $pin \
    [expr { $old eq "NULL" ? "open" : [$old getName] }] [$net getName]]
}

set used {}
proc place_gate { inst inputs output } {
  foreach { pin net } $inputs {
    reconnect $inst $pin $net
  }
  set net [odb::dbNet_create $::block $output]
  reconnect $inst Y $net
  lappend ::used $inst
  return $net
}

# Registers of the change
set irq         [find_register u_regs.reg_irq]
set done        [find_register u_regs.done_flag]
set aborted     [find_register u_regs.aborted_flag]
set not_started [find_register u_regs.not_started_flag]
set irq_enable  [find_register u_regs.irq_enable]
set rdata_4     [find_register {u_regs.rdata_q\[4\]}]
set rdata_8     [find_register {u_regs.rdata_q\[8\]}]

# Interrupt gate
# reg_irq's D comes through buffers and inverters from an AND of done,
# irq_enable and the reset, or from an OR of their complements behind an odd
# number of inverters. The gate's done input takes the OR of the three flags
# instead, or its complement.
set iterm [driver [pin_net $irq D]]
set inversions 0
while { [regexp {^(BUF|INV)} [master_of $iterm] -> kind] } {
  if { $kind eq "INV" } {
    incr inversions
  }
  set iterm [driver [pin_net [$iterm getInst] A]]
}
set irq_gate [$iterm getInst]
if { $inversions % 2 == 0 && [string match AND* [master_of $iterm]] } {
  set irq_form and
  set done_in [inverted [pin_net $done QN]]
  set enable_in [inverted [pin_net $irq_enable QN]]
} elseif { $inversions % 2 == 1 && [string match OR* [master_of $iterm]] } {
  set irq_form or
  set done_in [pin_net $done QN]
  set enable_in [pin_net $irq_enable QN]
} else {
  fail "reg_irq's D comes from [master_of $iterm] through $inversions inverters"
}
set done_pin ""
set enable_pin ""
foreach gate_iterm [$irq_gate getITerms] {
  set net [$gate_iterm getNet]
  if { ![$gate_iterm isInputSignal] || $net eq "NULL" } {
    continue
  }
  if { $net eq $done_in } {
    set done_pin [[$gate_iterm getMTerm] getName]
  } elseif { $net eq $enable_in } {
    set enable_pin [[$gate_iterm getMTerm] getName]
  }
}
if { $done_pin eq "" || $enable_pin eq "" } {
  fail "[$irq_gate getName] does not take done and irq_enable"
}
puts "eco: interrupt gate [$irq_gate getName] ([master_of $iterm], $irq_form form), done on $done_pin"

# INFO read data, bit 8
# rdata_q[8]'s D is an inverter of the read mux's inverted bit. Bit 4 of INFO
# is 1 (112 correlators), so rdata_q[4]'s D is the read enable whenever the
# address is INFO, and bit 8 takes it then.
# Repair buffers may stand between the two.
set info_inverter [[driver [pin_net $rdata_8 D]] getInst]
while { [string match BUF* [[$info_inverter getMaster] getName]] } {
  set info_inverter [[driver [pin_net $info_inverter A]] getInst]
}
if { ![string match INV* [[$info_inverter getMaster] getName]] } {
  fail "rdata_q\[8\]'s D comes from [[$info_inverter getMaster] getName], not an inverter"
}
set read_8_low [pin_net $info_inverter A]
set read_4 [pin_net $rdata_4 D]

# Word address bits at the ports
# Placement may buffer or invert a port more than once, so the search starts
# at the port nets and evaluates whatever the router left behind them.
foreach bit { 2 3 4 5 6 7 } {
  set bterm [$block findBTerm "reg_addr\[$bit\]"]
  if { $bterm eq "NULL" } {
    fail "no port reg_addr\[$bit\]"
  }
  set address([[$bterm getNet] getName]) $bit
}

# INFO select
# The read mux already decodes word address zero. We find that net by its
# function: every net up to eight gates behind the address ports is
# evaluated from the cells' Liberty functions for all 64 word addresses.
# Repair strings buffers and inverters along the port nets, so the decode
# can lie several gates deep.
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}

proc output_function { iterm } {
  set master [master_of $iterm]
  set pin [[$iterm getMTerm] getName]
  if { ![info exists ::functions($master/$pin)] } {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set function [expr { $lib_pin eq "" ? "" : [get_property $lib_pin function] }]
    set ::functions($master/$pin) [string map { * && + || } $function]
  }
  return $::functions($master/$pin)
}

# Value of a net at one word address, or "" where it depends on more
proc net_value { net word depth } {
  set name [$net getName]
  if { [info exists ::address($name)] } {
    return [expr { ($word >> ($::address($name) - 2)) & 1 }]
  }
  if { $depth == 0 } {
    return ""
  }
  set iterm ""
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      set iterm $candidate
    }
  }
  if { $iterm eq "" || [[[$iterm getInst] getMaster] isSequential] } {
    return ""
  }
  set function [output_function $iterm]
  if { $function eq "" } {
    return ""
  }
  set pins {}
  foreach input [[$iterm getInst] getITerms] {
    if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
      lappend pins [list [[$input getMTerm] getName] [$input getNet]]
    }
  }
  # Longer pin names first, so that A1 is replaced before A
  foreach pair [lsort -decreasing -command { apply { { a b } {
      expr { [string length [lindex $a 0]] - [string length [lindex $b 0]] } } } } $pins] {
    lassign $pair pin input
    set value [net_value $input $word [expr { $depth - 1 }]]
    if { $value eq "" } {
      return ""
    }
    regsub -all "\\m$pin\\M" $function $value function
  }
  return [expr $function]
}

set candidates {}
set front [array names address]
for { set level 0 } { $level < 8 } { incr level } {
  set next {}
  foreach name $front {
    foreach load [[$block findNet $name] getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || [[$inst getMaster] isSequential] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set net_name [[$output getNet] getName]
          if { ![info exists seen($net_name)] } {
            set seen($net_name) 1
            lappend candidates $net_name
            lappend next $net_name
          }
        }
      }
    }
  }
  set front $next
}

set info_select ""
set info_select_low ""
foreach name $candidates {
  set net [$block findNet $name]
  set table {}
  for { set word 0 } { $word < 64 } { incr word } {
    set value [net_value $net $word 10]
    if { $value eq "" } {
      break
    }
    lappend table $value
  }
  if { $table eq [concat 1 [lrepeat 63 0]] && $info_select eq "" } {
    set info_select $net
  } elseif { $table eq [concat 0 [lrepeat 63 1]] && $info_select_low eq "" } {
    set info_select_low $net
  }
}
if { $info_select eq "" && $info_select_low eq "" } {
  fail "no net behind the address ports decodes word address zero ([llength $candidates] nets evaluated)"
}
puts "eco: INFO select [expr { $info_select eq "" ? "none" : [$info_select getName] }],\
  inverted [expr { $info_select_low eq "" ? "none" : [$info_select_low getName] }],\
  among [llength $candidates] nets behind the address ports"

# The register port's own spare cluster
set home spare_register_port_0

# Interrupt: done OR aborted OR not_started
# In the AND form a NOR of done and aborted and a NAND with not_started's QN
# give the OR. Where no inverter already gives aborted, the second NOR of
# the cluster does, with both inputs on the flop's QN. In the OR form a NAND
# of done's and aborted's QN gives their OR, and a NOR of that with
# not_started gives the complement of the three; the second NOR gives
# not_started where no inverter does.
if { $irq_form eq "and" } {
  set aborted_true [inverter_output [pin_net $aborted QN]]
  if { $aborted_true eq "" } {
    set aborted_true [place_gate [spare ${home}_nor2_1] \
      [list A [pin_net $aborted QN] B [pin_net $aborted QN]] eco_irq_aborted]
  }
  set flags_low [place_gate [spare ${home}_nor2_0] \
    [list A [inverted [pin_net $done QN]] B $aborted_true] eco_irq_done_aborted_n]
  set flags [place_gate [spare ${home}_nand2_0] \
    [list A $flags_low B [pin_net $not_started QN]] eco_irq_flags]
  reconnect $irq_gate $done_pin $flags
} else {
  set not_started_true [inverter_output [pin_net $not_started QN]]
  if { $not_started_true eq "" } {
    set not_started_true [place_gate [spare ${home}_nor2_1] \
      [list A [pin_net $not_started QN] B [pin_net $not_started QN]] eco_irq_not_started]
  }
  set done_aborted [place_gate [spare ${home}_nand2_0] \
    [list A [pin_net $done QN] B [pin_net $aborted QN]] eco_irq_done_aborted]
  set flags_low [place_gate [spare ${home}_nor2_0] \
    [list A $done_aborted B $not_started_true] eco_irq_flags_n]
  reconnect $irq_gate $done_pin $flags_low
}

# Revision 1 in INFO[11:8]: bit 8 also takes the read enable when the word
# address is zero
if { $info_select eq "" } {
  set info_select [place_gate [spare ${home}_inv_0] [list A $info_select_low] eco_info_select]
}
set info_read_low [place_gate [spare ${home}_nand2_1] [list A $read_4 B $info_select] eco_info_read_n]
set read_8_new_low [place_gate [spare ${home}_mux_0] \
  [list A1 $read_8_low A2 $info_read_low] eco_info_read_8_n]

# The cluster's buffer drives the wire to the read-data register, which can
# lie too far from the cluster for the AO22's slew limit
set read_8_driven [place_gate [spare ${home}_buf_0] [list A $read_8_new_low] eco_info_read_8_buffered]
reconnect $info_inverter A $read_8_driven

# Reroute
global_route -start_incremental
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -verbose 1

# Every touched net must be routed again
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    fail "net $name has no wires after routing"
  }
}

set summary [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach channel [list stdout $summary] {
  puts $channel "eco: [llength $used] spare cells used: [join [lmap inst $used { $inst getName }] {, }]"
  puts $channel "eco: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] {, }]"
}
close $summary
write_db $::env(RESULTS_DIR)/6_1_fill.odb
