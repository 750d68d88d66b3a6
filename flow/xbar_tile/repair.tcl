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

# Each round repairs hold on extracted wires, routes again what changed and extracts anew. Setup is
# not repaired here: a round of setup and design repair on the routed top (dev run r22 and the flow)
# changed 24,000 cells, and the rerouted hops came out 74 ps worse. What the top misses in setup
# lies in its port budgets, clock tree and register bus, not in sizing.
set rounds 0
set violations 0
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
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
  }

  # the test controls' slews with their case analysis lifted, and no other wire buffered
  if {[control_slew_violations] > 0} {
    repair_control_nets
  }
  repair_timing -hold -hold_margin 5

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
  puts [format "repair: round %d changed %d cells (%+d in all), %d nets to route, %d of them still wired" \
    $rounds $changed [expr {[dict size $after] - [dict size $before]}] [dict size $touched] $wired]

  global_route -end_incremental -allow_congestion
  file delete -force $violations_report
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $violations_report -verbose 1
  set violations [count_violations $violations_report]
  puts "repair: round $rounds left $violations router violations"
  extract_both_corners $spef
}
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
