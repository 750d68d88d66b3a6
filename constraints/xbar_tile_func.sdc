# core and register port clocks
create_clock -name core_clk -period 900.9 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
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

# clock gates follow their enables in functional use
set_case_analysis 0 [get_ports test_mode]
# scan flops take their functional data in functional use
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 2 [get_ports crd_*]
set_load 10 [get_ports {egr_* fbus_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# west edge: ingress and credits, from and to the abutting ingress block
set_input_delay {*}$core -max 360 [get_ports ing_*]
set_input_delay {*}$core -min 0 [get_ports ing_*]
set_output_delay {*}$core -max 360 [get_ports crd_*]
set_output_delay {*}$core -min 0 [get_ports crd_*]

# south edge: egress streams across the channel
set_input_delay {*}$core -max 450 [get_ports egr_ready*]
set_input_delay {*}$core -min 0 [get_ports egr_ready*]
set_output_delay {*}$core -max 450 [get_ports {egr_data* egr_ctrl* egr_valid*}]
set_output_delay {*}$core -min 0 [get_ports {egr_data* egr_ctrl* egr_valid*}]

# foreign bus, north in and south out
set_input_delay {*}$core -max 405 [get_ports fbus_in*]
set_input_delay {*}$core -min 0 [get_ports fbus_in*]
set_output_delay {*}$core -max 405 [get_ports fbus_out*]
set_output_delay {*}$core -min 0 [get_ports fbus_out*]

# scan chain ends
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# east edge: register port
set_input_delay {*}$reg -max 1600 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$reg -min 0 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_output_delay {*}$reg -max 1600 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {csr_ack csr_rdata*}]

# core_rst_n is asynchronous and reaches only two-stage synchronisers, one on core_clk and one on reg_clk in the
# register port, so one core_clk period bounds it
set_max_delay 900 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronisers take the reset at any phase, so no hold check applies
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asynchronous and reaches only its two-stage synchroniser, so one core_clk period bounds it
set_max_delay 900 -ignore_clock_latency -from [get_ports reg_rst_n]
# the synchroniser takes the reset at any phase, so no hold check applies
set_false_path -hold -from [get_ports reg_rst_n]

# the request and the address and data that it qualifies cross into core_clk. The core side uses the data no earlier than three core_clk edges after the request's first stage can take it, so two core_clk periods less setup and uncertainty bound every path.
set_max_delay 1700 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the request synchroniser takes the crossing at any phase, so no hold check applies
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# the acknowledge and the read data that it qualifies cross back into reg_clk. The data are used two reg_clk cycles after the acknowledge's first stage samples it, and both have this bound.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the acknowledge synchroniser takes the crossing at any phase, so no hold check applies
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
