# Hand-off views of the routed design at one corner (VIEW_CORNER slow or fast)
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
set library_list [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($library_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints, less the input drivers
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Timing model
set views $::env(VIEW_DIR)
write_timing_model -library_name acq_engine_$suffix $views/acq_engine_$suffix.lib

# Abstract and port list
# Neither depends on the corner, so the slow session alone writes them.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/acq_engine.lef
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
  }
  set channel [open $::env(VIEW_PORTS) w]
  puts $channel [join [lsort -dictionary -index 0 $ports] \n]
  close $channel
}
