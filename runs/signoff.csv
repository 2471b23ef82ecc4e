name,figure,value
yee_tile,bench_lanes,2
yee_tile,bench_step_cycles,1056
yee_tile,cell_area_um2,19227.2
yee_tile,core_area_um2,75545.4
yee_tile,die_area_um2,77039.6
yee_tile,excepted_endpoints,760
yee_tile,exceptions,30
yee_tile,hold_slack_ns,-0.001034
yee_tile,max_delays_ns,0.909
yee_tile,period_ns,0.909
yee_tile,power_mw,213.807
yee_tile,setup_slack_ns,-0.042168
yee_tile,step_overhead_cycles,32
yee_tile,synth_cells,90068
yee_tile,timed_endpoints,114204
yee_tile,wire_length_um,1.52684e+06
