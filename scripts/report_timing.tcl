# Timing of a saved stage at the slow corner: worst paths by class.
# STAGE names the database (3_place, 4_cts, ...); REPORT_FILE receives the text.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
if { [string match "3_*" $::env(STAGE)] } {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(STAGE)"
close $report
report_worst_slack -max -digits 1 >> $::env(REPORT_FILE)
report_tns -digits 1 >> $::env(REPORT_FILE)
report_worst_slack -min -digits 1 >> $::env(REPORT_FILE)

# Worst paths of the named classes
foreach { label from to } {
  stall      {*stall_copy*}        {*}
  broadcast  {*leaf_*}             {*}
  tap_chain  {*.taps*}             {*}
  write_data {*write_word*}        {*}
  read_path  {*u_sram*u_macro*}    {*}
} {
  set pins [get_pins -quiet -hierarchical "$from/CLK"]
  if { [llength $pins] == 0 } {
    set pins [get_cells -quiet -hierarchical $from]
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set report [open $::env(REPORT_FILE) a]
  puts $report "\n==== $label"
  close $report
  report_checks -path_delay max -from $pins -format end -group_path_count 5 >> $::env(REPORT_FILE)
}
set report [open $::env(REPORT_FILE) a]
puts $report "\n==== worst paths"
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
