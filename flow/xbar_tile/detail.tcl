source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics

set violations_report $::env(FLOW_REPORTS)/detail.drc.rpt
file delete -force $violations_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $violations_report -verbose 1

# a database with violations is kept aside, so that make does not take it as done
set violations 0
if {[file exists $violations_report]} {
  set handle [open $violations_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
puts "figure router_violations $violations"

estimate_parasitics -placement
source_hook detail
report_stage detail
# A first pass may go on with violations when asked to, so that sign-off sees the layout; they
# stay in the report and in the figures.
if {$violations > 0 && $::env(FLOW_ALLOW_VIOLATIONS) != 1} {
  write_db $::env(FLOW_OUT).violations.odb
  error "$violations violations after detailed routing, see $violations_report"
}
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
