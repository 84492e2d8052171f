# Hand-off views of the routed design at one corner (VIEW_CORNER slow or fast)
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
set library_list [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($library_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Functional constraints, less the input drivers
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Timing model
# The router's own timer settings for the models come from its make include.
source $::env(VIEW_TIMER)
set views $::env(VIEW_DIR)
write_timing_model -library_name acq_engine_$suffix $views/acq_engine_$suffix.lib

# Inputs bounded by set_max_delay -ignore_clock_latency
# The writer takes the capture clock's tree delay out of every setup arc, as
# a check between registers needs. An input whose paths to a clock end under
# a bound that ignores clock latency (a reset pin into the other domain's
# synchronizer) must keep that delay in its arcs to that clock, or the
# model leaves more of the bound than the design does. The tree delay to the
# path's end register at this corner goes back into each value of those
# setup tables, for a rising and a falling input apart.
proc bounded_inputs {} {
  set found {}
  foreach port [all_inputs] {
    if { [sta::is_clock_src [sta::get_port_pin $port]] } {
      continue
    }
    set name [get_full_name $port]
    foreach edge { rise fall } {
      set checked {}
      set bounded {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if { [$end is_unconstrained] } {
          continue
        }
        set clock [get_name [$end target_clk]]
        if { [$end is_path_delay] } {
          # The bound ignores latency, so the end's own clock delay is zero;
          # the clock path to the end register still has its arrival.
          set clock_path [$end target_clk_path]
          if { $clock_path eq "NULL" } {
            error "timing model: no clock path to the end of $name's bounded path"
          }
          set arrival [expr { [$clock_path arrival] - [[$end target_clk_edge] time] }]
          dict set bounded $clock [sta::time_sta_ui $arrival]
        } elseif { [$end is_check] } {
          lappend checked $clock
        }
      }
      dict for { clock delay } $bounded {
        if { $clock in $checked } {
          error "timing model: $name has both bounded and checked paths to $clock"
        }
        dict set found $name $clock $edge $delay
      }
    }
  }
  return $found
}

proc add_to_setup_tables { file additions } {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set related ""
  set type ""
  set table ""
  set edited {}
  set result {}
  foreach line $lines {
    if { [regexp {^    pin\("([^"]+)"\) \{$} $line -> pin] } {
    } elseif { [regexp {^      timing\(\) \{$} $line] } {
      set related ""
      set type ""
    } elseif { [regexp {^        related_pin : "([^"]+)";$} $line -> related] } {
    } elseif { [regexp {^        timing_type : (\S+);$} $line -> type] } {
    } elseif { [regexp {^        (rise|fall)_constraint\(\S+\) \{$} $line -> table] } {
    } elseif { [regexp {^        \}$} $line] } {
      set table ""
    } elseif { $table ne "" && $type eq "setup_rising" && [dict exists $additions $pin $related $table]
               && [regexp {^ *(values\()?"} $line] } {
      set delay [dict get $additions $pin $related $table]
      set line [regsub -all -- {-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?} $line "\[format %.2f \[expr {&+$delay}\]\]"]
      set line [subst -nobackslashes -novariables $line]
      dict set edited "$pin $related $table" 1
    }
    lappend result $line
  }
  dict for { pin clocks } $additions {
    dict for { clock edges } $clocks {
      dict for { edge delay } $edges {
        if { ![dict exists $edited "$pin $clock $edge"] } {
          error "timing model: no setup table of $pin to $clock for a $edge input in $file"
        }
        puts [format "timing model: %s to %s, %s input: clock tree delay %.2f ps added to the setup table" \
          $pin $clock $edge $delay]
      }
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result \n]
  close $channel
}

if { [sta::unit_scale_abbreviation time] ne "p" } {
  error "timing model: the timer's time unit is not ps"
}
add_to_setup_tables $views/acq_engine_$suffix.lib [bounded_inputs]

# Abstract and port list
# Neither depends on the corner, so the slow session alone writes them.
if { $corner eq "slow" } {
  set block [ord::get_db_block]
  set work [file dirname $::env(VIEW_PORTS)]
  write_abstract_lef -bloat_occupied_layers $work/acq_engine.box.lef

  # The writer covers the whole box on each layer in use, the notch
  # included. We keep its pins and layer list and cover only the die's
  # outline, so the capture memory can stand in the notch.
  set channel [open $work/acq_engine.box.lef]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start [expr { $start + 1 }] $lines "  END"]
  if { $start < 0 || $end < 0 } {
    error "abstract: no OBS section in the writer's output"
  }
  set used {}
  foreach line [lrange $lines $start+1 $end-1] {
    if { [regexp {^\s*LAYER (\S+) ;$} $line -> name] } {
      lappend used $name
    } elseif { ![regexp {^\s*RECT\s} $line] } {
      error "abstract: unexpected line in the writer's OBS: $line"
    }
  }

  # Cut layers between two covered layers are covered too
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if { $name in $used || ([$layer getType] eq "CUT" && $below ne "NULL" && $above ne "NULL"
                            && [$below getName] in $used && [$above getName] in $used) } {
      lappend layers $name
    }
  }
  foreach name $used {
    if { $name ni $layers } {
      error "abstract: layer $name of the writer's OBS is not in the technology"
    }
  }

  # Outline in horizontal slabs
  set points [[$block getDieAreaPolygon] getPoints]
  set edges [concat [lrange $points 1 end] [lrange $points 0 0]]
  set levels [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set rects {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr { ($low + $high) / 2.0 }]
    set crossings {}
    foreach point $points next $edges {
      lassign $point x1 y1
      lassign $next x2 y2
      if { $x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2) } {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rects [list $left $low $right $high]
    }
  }

  proc lef_microns { values } {
    set places [expr { round(log10([[ord::get_db_block] getDbUnitsPerMicron])) }]
    lmap value $values { regsub {\.?0+$} [format %.*f $places [ord::dbu_to_microns $value]] "" }
  }
  set obstructions [list "  OBS"]
  foreach name $layers {
    lappend obstructions "    LAYER $name ;"
    foreach rect $rects {
      lappend obstructions "      RECT [join [lef_microns $rect]] ;"
    }
  }

  # The kit's technology LEF has no OVERLAP layer, and OpenROAD's LEF reader
  # stops reading an OBS at the first unknown layer with only a warning. The
  # outline goes last, so that a reader without the layer loses nothing else.
  lappend obstructions "    LAYER OVERLAP ;" "      POLYGON [join [lef_microns [concat {*}$points]]] ;"
  set lines [lreplace $lines $start $end-1 {*}$obstructions]
  set channel [open $views/acq_engine.lef w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "abstract: the outline in [llength $rects] rectangles on each of [llength $layers] layers, and on OVERLAP"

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
