source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

source [file dirname [info script]]/stages.tcl

# a first placement by wire length places the flops for the chains, with the register block held
# in the band
global_placement -skip_io -density 0.6
move_named {{^u_regs\.} {^u_reg_port\.}} {430 20 520 130}
set block [ord::get_db_block]
set reg_domain [dict create]
foreach cell [all_registers -clock reg_clk -cells] {
  dict set reg_domain [[sta::sta_to_db_inst $cell] getName] 1
}
stitch_top_chains [split_chain_heads $block scan_out 16] scan_out $sync_pattern $reg_domain

# Every tile port gets a buffer. The smallest buffer took 25 ps of the 360 ps ingress budget at SS.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_SL
block_strips [east_strips $slice_pattern]
global_placement -routability_driven -density 0.7

# The stages between the band and the far slices stand midway: the register bus, the slices'
# reset, the grant lines, the middle stages of the events and the egress count pulses. The gates
# between the stages then follow them, since they were placed beside the stages' first places.
set stages [place_midway {{^g_rb\[\d\]\.} {^slice_rst_line\[\d+\]} {^u_skew_pipe\.g_slice\[\d\]\.} {^g_event\[\d\]\.}
  {^packet_taken_q\[}} 10]
foreach inst $stages {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -routability_driven -density 0.7
gather_stage_gates $stages 20
foreach inst $stages {
  $inst setPlacementStatus PLACED
}
detailed_placement

# every register now stands where it stays: the chains are stitched again by the final places
restitch_top_chains {u_slice\d} scan_out 16 $sync_pattern $reg_domain

# The top's long nets cross the slices on M5 to M7, and its other nets are short, so its wires are
# estimated with M6's values. With the kit's mean of the lower layers, repair buffered each
# 226 um hop between channels as a 1,200 um detour round the slice below it.
set_wire_rc -signal -layer M6
set long_nets [long_nets 150]
puts "[llength $long_nets] nets longer than 150 um"
source_hook long_nets

keep_crossing_nets $slice_pattern

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

source_hook place
report_stage place
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
