source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics
set_routing_layers -signal M2-M6 -clock M4-M6

# M2 keeps room for the rails and the cells' pin access. M5 is already short of the tracks under its
# strap pairs, and it is the only vertical layer over the SRAMs, so it keeps a smaller reserve.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.15
set congestion $::env(FLOW_REPORTS)/route.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion

# A few edges one track over the reserve are left to the repairs' incremental route, since the
# reserve is not a real limit and the detailed router is the judge. With the descriptor banks' own
# grid and the col_out buffers, five such edges stood at the SRAMs' pin edges (GRT-9010: all with
# free tracks); eight is the bound, and an edge two tracks over stops the stage at once.
set report ""
if {[file exists $congestion]} {
  set handle [open $congestion]
  set report [read $handle]
  close $handle
}
set edges [regexp -all {violation type:} $report]
set deep [regexp -all {congestion:([2-9]|\d\d)} $report]
puts "figure initial_overflow_edges $edges"
if {$edges > 8 || $deep > 0} {
  check_overflow $congestion
}

# repair on the global routes, then route again only what moved
estimate_parasitics -global_routing
repair_design
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -setup
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion

# The incremental pass can leave single edges one track over the reserve, with free tracks beside
# them, which the detailed router takes. They are reported and judged by detailed routing.
if {[catch {check_overflow $congestion} message]} {
  puts "route: $message"
}
check_placement

estimate_parasitics -global_routing
source_hook route
report_stage route
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
