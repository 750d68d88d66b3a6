create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set ports_in [get_ports {ing_* col_in* rst_n}]
set ports_out [get_ports {crd_* col_out*}]
set_input_delay {*}$core -max 5050 $ports_in
set_input_delay {*}$core -min -20 $ports_in
set_output_delay {*}$core -max 5050 $ports_out
set_output_delay {*}$core -min -20 $ports_out
set_input_delay {*}$core -max 3000 [get_ports fbus_in*]
set_input_delay {*}$core -min 0 [get_ports fbus_in*]
set_output_delay {*}$core -max 3000 [get_ports fbus_out*]
set_output_delay {*}$core -min 0 [get_ports fbus_out*]
