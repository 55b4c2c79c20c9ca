name,figure,value
ilkley_cip,bench_ctu_cycles,5387
ilkley_cip,cell_area_um2,36798.8
ilkley_cip,core_area_um2,86479.9
ilkley_cip,die_area_um2,89180.9
ilkley_cip,excepted_endpoints,39228
ilkley_cip,exceptions,12
ilkley_cip,hold_slack_ns,0.009284
ilkley_cip,max_delays_ns,6.125
ilkley_cip,period_ns,1
ilkley_cip,power_mw,119.61
ilkley_cip,setup_slack_ns,0.103655
ilkley_cip,synth_cells,181417
ilkley_cip,timed_endpoints,193253
ilkley_cip,wire_length_um,1.80726e+06
ilkley_cip_b0,b0_logic_cells_added,-652
ilkley_cip_b0,bench_ctu_cycles,5387
ilkley_cip_b0,cell_area_um2,36798.8
ilkley_cip_b0,core_area_um2,86479.9
ilkley_cip_b0,die_area_um2,89180.9
ilkley_cip_b0,excepted_endpoints,39230
ilkley_cip_b0,exceptions,12
ilkley_cip_b0,hold_slack_ns,0.009284
ilkley_cip_b0,max_delays_ns,6.125
ilkley_cip_b0,period_ns,1
ilkley_cip_b0,power_mw,119.611
ilkley_cip_b0,setup_slack_ns,0.019219
ilkley_cip_b0,synth_cells,180843
ilkley_cip_b0,timed_endpoints,193255
ilkley_cip_b0,wire_length_um,1.80763e+06
