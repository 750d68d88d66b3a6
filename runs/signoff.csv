name,figure,value
xbar_slice,bench_cycles,2183
xbar_slice,bench_egress_rate_pct,100
xbar_slice,bench_grant_to_egress_cycles,14
xbar_slice,bench_ingress_rate_pct,100
xbar_slice,bench_ingress_to_credit_cycles,26
xbar_slice,bench_ingress_to_egress_cycles,28
xbar_slice,bench_read_to_credit_cycles,6
xbar_slice,cell_area_um2,16656.5
xbar_slice,core_area_um2,109789
xbar_slice,die_area_um2,110531
xbar_slice,hold_slack_ns,0.008561
xbar_slice,period_ns,0.9009
xbar_slice,power_mw,301.189
xbar_slice,setup_slack_ns,0.009709
xbar_slice,synth_cells,79468
xbar_slice,wire_length_um,2.52795e+06
