source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics

# fill every gap of the rows; decaps are left out, since they could meet wires already routed
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

set final [file dirname $::env(FLOW_OUT)]/final
write_db $::env(FLOW_OUT).odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

# extraction drops the router's patches, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef

# The extraction annotates one corner, and both read the same wires. The constraints follow them,
# since the port delays count from the mean clock arrival on these wires, and the wires are read again.
# Read before the extraction, the constraints took a register 33.5 ps later than the mean as the
# reference of every port (finish -106.9 ps against -73.4 ps on the same database).
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}
source_hook finish
report_stage finish
