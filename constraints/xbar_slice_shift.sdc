# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are characterised at the typical corner only, so their delays take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# every clock gate is open while the chains shift
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The foreign bus passes the slice without a register and drives the next slice's input pin across
# a channel. At 5 fF some bits kept one buffer in mid-slice, and the top read their slew at the next
# slice's pin up to 459 ps.
set_load 15 [get_ports fbus_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port but the foreign bus
set ports_in [get_ports {ing_* col_in* scan_in* gnt_* rb_req rb_we rb_addr* rb_wdata* rst_n}]
set ports_out [get_ports {crd_* col_out* scan_out* cpl_* end_* rb_ack rb_rdata*}]
set_input_delay {*}$core -max 5050 $ports_in
set_input_delay {*}$core -min -20 $ports_in
set_output_delay {*}$core -max 5050 $ports_out
set_output_delay {*}$core -min -20 $ports_out

# foreign bus feedthrough
set_input_delay {*}$core -max 3000 [get_ports fbus_in*]
set_input_delay {*}$core -min 0 [get_ports fbus_in*]
set_output_delay {*}$core -max 3000 [get_ports fbus_out*]
set_output_delay {*}$core -min 0 [get_ports fbus_out*]
