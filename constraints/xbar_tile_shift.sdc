# shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are characterised at the typical corner only, so their delays take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# the slice's SRAMs are seen only when both levels are timed flat
foreach ram {fakeram7_64x256 fakeregfile_32x46} {
  set views [get_lib_cells -quiet */$ram]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}

# every clock gate is open while the chains shift
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {egr_* fbus_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# every port but the register port and the resets
set ports_in [get_ports {ing_* egr_ready* fbus_in* scan_in*}]
set ports_out [get_ports {crd_* egr_data* egr_ctrl* egr_valid* fbus_out*}]
set ports_out [concat $ports_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]
set_input_delay {*}$core -max 2000 $ports_in
set_input_delay {*}$core -min 0 $ports_in
set_output_delay {*}$core -max 2000 $ports_out
set_output_delay {*}$core -min 0 $ports_out

# register port
set_input_delay {*}$reg -max 2000 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$reg -min 0 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_output_delay {*}$reg -max 2000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {csr_ack csr_rdata*}]

# the last chain ends on the register port's flops, which reg_clk shifts
set_output_delay {*}$reg -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# core_rst_n is asynchronous and reaches only two-stage synchronisers, one on core_clk and one on reg_clk in the
# register port, so the functional mode's core_clk period bounds it
set_max_delay 900 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronisers take the reset at any phase, so no hold check applies
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asynchronous and reaches only its two-stage synchroniser, so the functional mode's core_clk period bounds it
set_max_delay 900 -ignore_clock_latency -from [get_ports reg_rst_n]
# the synchroniser takes the reset at any phase, so no hold check applies
set_false_path -hold -from [get_ports reg_rst_n]

# The tester drives core_clk and reg_clk from one edge while the chains shift, so the two clocks are
# related here and every scan link between them is timed. scan_en holds every flop on its scan
# input, so the register port's crossings capture nothing in this mode, and hold is false at their
# functional inputs alone.
set request_inputs [get_pins -hierarchical {u_reg_port.u_request_sync.stage1*/D u_reg_port.access_*/D}]
set acknowledge_inputs [get_pins -hierarchical {u_reg_port.u_acknowledge_sync.stage1*/D u_reg_port.csr_rdata*/D}]
set_false_path -hold -from [get_clocks reg_clk] -to $request_inputs
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_inputs
