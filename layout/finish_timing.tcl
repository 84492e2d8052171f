# Slack by corner on the extracted wires
set report $::env(REPORTS_DIR)/6_corners.rpt
file delete $report
foreach { corner side } { slow max slow min fast min } {
  set channel [open $report a]
  puts $channel "\n==== $side paths at the $corner corner"
  close $channel
  report_checks -path_delay $side -corner $corner -group_path_count 5 -format end >> $report
}

# Sample stream and scan outputs
set outputs [get_ports {s_axis_tready scan_out[*]}]
report_checks -path_delay max -corner slow -to $outputs -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -to $outputs -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
