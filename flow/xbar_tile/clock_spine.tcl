source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/trunk.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_wire_rc -signal -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7

# The FIFO SRAMs join the register tree afterwards, two levels above their launching registers, or
# higher where their clock is less than 30 ps ahead of those registers at FF.
# The slices' clock pins hang on the spine, and the top's registers on its region taps (trunk.tcl); the
# tree builder builds a tree under each tap, under each clock gate that drives more than 16 registers,
# and on the register port's clock.
set slice_clocks [detach_macro_clocks [list $slice_block] {core_clk}]
set detached [detach_macro_clocks [list $fifo_ram] {wclk rclk}]
set spine [build_clock_spine $slice_clocks core_clk]
set gated_nets [wide_gated_nets 16]
set tree_nets [concat [dict values [dict get $spine nets]] $gated_nets reg_clk]
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
attach_macro_clocks $detached 2 BUFx4_ASAP7_75t_L
raise_macro_clocks [list $fifo_ram] {wclk rclk} 30 3

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
raise_clock_gates $gated_nets $spine 3
# The regions and the slices meet at both corners: wire stages 60 um apart keep the band's mix of
# wire and cell delay (100 um stages overshot and did not settle in six rounds)
lassign [balance_clock_regions $spine [slice_register_latency $::env(FLOW_SLICE_CLOCK)] \
  [slice_register_early $::env(FLOW_SLICE_CLOCK_FAST)] 60.0 6] slow fast
foreach {corner arrivals} [list slow $slow fast $fast] {
  puts [format "figure clock_region_spread_%s_ps %.1f" $corner \
    [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]]
  puts [format "figure clock_region_latest_%s_ps %.1f" $corner [tcl::mathfunc::max {*}[dict values $arrivals]]]
}
detailed_placement

# port budgets count from the built tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold waits for the extracted wires of the repair stage. Repaired here, on clock arrivals that
# extraction moved by up to 85 ps, it left an HB4 of 108 ps at SS on egr_ready paths that hold
# at FF no longer needed.
repair_timing -setup
detailed_placement
check_placement

source_hook cts
report_stage cts
foreach corner {fast slow} {
  report_macro_clock_advance [list $fifo_ram] {wclk rclk} $corner
}
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
