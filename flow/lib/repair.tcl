# extracted wires at both corners, as the finish stage reads them
proc extract_both_corners {spef} {
  global kit
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  # The port delays count from the mean clock arrival at the registers, which the constraints find
  # from the timing at hand, so they are read again on the extracted wires, and the wires after them.
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# master, place and signal nets of every cell
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# The test controls are constants in functional timing, which hides their nets from slew repair,
# but signoff holds them to the limits all the same.
proc control_slew_violations {} {
  set constant [sta::max_slew_violation_count]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set free [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  return [expr {$free - $constant}]
}

# Signoff asks for a buffer between every switching input and its logic, so the static test
# controls aside, an input that reaches logic directly gets one, with all its loads behind it.
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {test_mode scan_en}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inputs 0
      set outputs 0
      foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          incr outputs
        } else {
          incr inputs
        }
      }
      if {$inputs != 1 || $outputs != 1} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc count_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $handle
  }
  return $violations
}
