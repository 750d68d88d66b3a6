source [file dirname [info script]]/setup.tcl
source $flow_root/flow/lib/clock.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_routing_layers -signal M2-M6 -clock M4-M6

# SRAM and bank clock pins join the register tree afterwards, three levels above their launching registers
set detached [detach_macro_clocks [list $data_ram $bank_ram] {clk wclk rclk}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
attach_macro_clocks $detached 3 BUFx4_ASAP7_75t_L
raise_macro_clocks [list $data_ram $bank_ram] {clk wclk} 30 3

# a net that feeds too many macro buffers gets a second driver, and the macros that this makes late
# are raised once more
split_macro_clock_nets 8
raise_macro_clocks [list $data_ram $bank_ram] {clk wclk} 30 3
split_macro_clock_nets 8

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
  report_macro_clock_advance [list $data_ram $bank_ram] {clk wclk rclk} $corner
}
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
