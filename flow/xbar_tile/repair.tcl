source [file dirname [info script]]/setup.tcl
source $flow_root/flow/lib/repair.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# the same reserves as the global route, so that the incremental one sees the same capacity
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.2
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set block [ord::get_db_block]
set spef [file dirname $::env(FLOW_OUT)]/repair.spef
set violations_report $::env(FLOW_REPORTS)/repair.drc.rpt
extract_both_corners $spef
report_stage detail_extracted

# Legalises the cells that changed since before (a dict of cell_states), routes again every net of a
# new, resized, moved or removed cell, and extracts anew; returns the router's violations. The caller
# has started the incremental global route before the changes.
proc route_changes {before round} {
  global block spef violations_report
  # only new, resized and moved cells are legalised, the others keep their routed places
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $state \
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # the router lays again every net of a new, resized, moved or removed cell
  set after [cell_states]
  set touched [dict create]
  set changed 0
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old {}
    set new {}
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
    }
    if {[dict exists $after $name]} {
      set new [dict get $after $name]
    }
    if {[lrange $old 0 2] ne [lrange $new 0 2]} {
      incr changed
      foreach net [concat [lindex $old 3] [lindex $new 3]] {
        dict set touched $net 1
      }
    }
  }
  set wired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  puts [format "repair: round %s changed %d cells (%+d in all), %d nets to route, %d of them still wired" \
    $round $changed [expr {[dict size $after] - [dict size $before]}] [dict size $touched] $wired]

  global_route -end_incremental -allow_congestion
  file delete -force $violations_report
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $violations_report -verbose 1
  set violations [count_violations $violations_report]
  puts "repair: round $round left $violations router violations"
  extract_both_corners $spef
  return $violations
}

# With the spine (clock_spine.tcl), its regions and slices are balanced again on the extracted wires
# before the hold repair. The clock step balances them on wires estimated from the placement, which
# read the band's many short clock wires about 85 ps slower at SS than their extraction, and the
# slices' long hops about 40 ps slower: routed, they stood 61 ps apart at SS and 34 ps at FF.
set violations 0
if {[$block findInst clkbuf_trunk_tap_band] ne "NULL"} {
  source [file dirname [info script]]/trunk.tcl
  set spine [spine_from_block]
  set slice_late [slice_register_latency $::env(FLOW_SLICE_CLOCK)]
  set slice_early [slice_register_early $::env(FLOW_SLICE_CLOCK_FAST)]
  set sides [dict create]
  for {set round 0} {$round < 4} {incr round} {
    lassign [spine_arrivals $spine $slice_late $slice_early 0] slow fast
    lassign [spine_aims $slow $fast] aim_slow aim_fast
    if {[spine_spread $aim_slow] <= 15.0 && [spine_spread $aim_fast] <= 15.0} {
      break
    }
    set before [cell_states]
    global_route -start_incremental -allow_congestion
    spine_pad_round $spine $slow $fast x$round 60.0 sides
    set violations [route_changes $before spine$round]
  }
  lassign [spine_arrivals $spine $slice_late $slice_early 0] slow fast
  puts "trunk: extracted SS [join [lmap {n t} $slow {format "%s %.1f" $n $t}] {, }]"
  puts "trunk: extracted FF [join [lmap {n t} $fast {format "%s %.1f" $n $t}] {, }]"
  puts [format "figure clock_region_spread_slow_ps %.1f" [spine_spread $slow]]
  puts [format "figure clock_region_spread_fast_ps %.1f" [spine_spread $fast]]
  report_stage spine_extracted
}

# Each round repairs hold on extracted wires, routes again what changed and extracts anew. Setup is
# not repaired here: a round of setup and design repair on the routed top (dev run r22 and the flow)
# changed 24,000 cells, and the rerouted hops came out 74 ps worse. What the top misses in setup
# lies in its port budgets, clock tree and register bus, not in sizing.
set rounds 0
set previous {}
while {$rounds < 3 && ([worst_slack -min] < 0 || [control_slew_violations] > 0 || [llength [unbuffered_inputs]] > 0)} {
  set slacks [list [worst_slack -max] [worst_slack -min]]
  puts [format "repair: after %d rounds setup %.1f ps, hold %.1f ps" $rounds {*}$slacks]

  # a round that gained less than 2 ps of hold ends the repair
  if {[llength $previous] && [lindex $slacks 1] - [lindex $previous 1] < 2} {
    break
  }
  set previous $slacks
  incr rounds
  set before [cell_states]
  global_route -start_incremental -allow_congestion

  foreach net [unbuffered_inputs] {
    insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_SL -buffer_name port_buffer -net_name port_net
  }

  # the test controls' slews with their case analysis lifted, and no other wire buffered
  if {[control_slew_violations] > 0} {
    repair_control_nets
  }
  repair_timing -hold -hold_margin 5

  set violations [route_changes $before $rounds]
}
# The hold repair counts its cells' setup cost on wires it has not routed, and after routing some
# egr_ready paths missed setup through hold cells that hold at FF did not need. Each hold cell on a
# path that misses setup becomes a plain buffer, and goes back wherever hold then fails.
set before [cell_states]
global_route -start_incremental -allow_congestion
set fast_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set trimmed [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match HB* [$master getName]] && ![dict exists $trimmed $inst]} {
      dict set trimmed $inst $master
      $inst swapMaster $fast_buffer
    }
  }
}
set restored 0
for {set round 0} {$round < 3} {incr round} {
  set back 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $trimmed $inst]} {
        $inst swapMaster [dict get $trimmed $inst]
        dict unset trimmed $inst
        incr back
      }
    }
  }
  incr restored $back
  if {$back == 0} {
    break
  }
}
puts "figure hold_cells_trimmed [dict size $trimmed]"
set violations [route_changes $before trim]

# The hold repair leaves a few stage-to-stage hops of the event and grant lines short at FF though
# they have over 500 ps of setup slack (RSZ-0064). Each such endpoint, and each one within 5 ps of
# it, gets a hold cell at its pin: the sign-off command's timing, one corner a session, read the
# lines from u_slice2 3.1 ps short where this session read them met.
set mended 0
for {set round 0} {$round < 2} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$setup > 100} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  foreach pin $short {
    # a hop over a slice keeps its net untouched (stages.tcl); the cell goes at its far end only
    set net [sta::sta_to_db_net [$pin net]]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name hold_mend -net_name hold_mend_net
    $net setDoNotTouch $held
    incr mended
  }
  set violations [route_changes $before mend$round]
}
puts "figure hold_mended_endpoints $mended"

# Cells on the paths that still miss setup take their SLVT twins, which have the same footprint and
# need no new wire, and go back wherever hold then fails. Hold cells keep their flavour.
set db [ord::get_db]
set swapped [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [[$inst getMaster] getName]
    if {[string match HB* $name] || [dict exists $swapped $inst] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> cell]} {
      continue
    }
    set twin [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      dict set swapped $inst [$inst getMaster]
      $inst swapMaster $twin
    }
  }
}
for {set round 0} {$round < 3} {incr round} {
  set back 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $swapped $inst]} {
        $inst swapMaster [dict get $swapped $inst]
        dict unset swapped $inst
        incr back
      }
    }
  }
  if {$back == 0} {
    break
  }
}
puts "figure cells_to_slvt [dict size $swapped]"
puts "figure repair_rounds $rounds"
puts "figure test_control_slew_violations [control_slew_violations]"
puts "figure unbuffered_inputs [llength [unbuffered_inputs]]"
puts "figure router_violations $violations"

source_hook repair
report_stage repair
if {$violations > 0 && $::env(FLOW_ALLOW_VIOLATIONS) != 1} {
  write_db $::env(FLOW_OUT).violations.odb
  error "$violations violations after rerouting the repair, see $violations_report"
}
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
