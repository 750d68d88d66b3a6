source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_wire_rc -signal -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7

# The FIFO SRAMs join the register tree afterwards, two levels above their launching registers, or
# higher where their clock is less than 30 ps ahead of those registers at FF.
# The slices' clock pins stay sinks, and the tree takes their own insertion delay from their
# views, so that the top's registers are balanced to the slices' registers.
set detached [detach_macro_clocks [list $fifo_ram] {wclk rclk}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
attach_macro_clocks $detached 2 BUFx4_ASAP7_75t_L
raise_macro_clocks [list $fifo_ram] {wclk rclk} 30 3

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the kit's list bars the hold cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

source_hook cts
report_stage cts
foreach corner {fast slow} {
  report_macro_clock_advance [list $fifo_ram] {wclk rclk} $corner
}
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
