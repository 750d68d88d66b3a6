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

# The nets of the test controls' trees: each port's net, and the outputs of the buffers and
# inverters that it reaches through such cells.
proc control_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach name {test_mode scan_en} {
    lappend queue [[$block findBTerm $name] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set outputs {}
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$other isOutputSignal]} {
          lappend outputs $other
        } else {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend queue [[lindex $outputs 0] getNet]
      }
    }
  }
  return [dict values $found]
}

# repair_design on the test controls' trees alone: every other signal net is held for the call,
# since the command repairs the whole design (on the routed top it once buffered 12,024 nets and
# cost 586 ps of setup).
proc repair_control_nets {} {
  set keep [dict create]
  foreach net [control_nets] {
    dict set keep [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $keep [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "repair: test control trees of [dict size $keep] nets, [llength $held] nets held"
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -max_wire_length 5000
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach net $held {
    $net setDoNotTouch 0
  }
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
