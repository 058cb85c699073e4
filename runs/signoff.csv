name,figure,value
chain_router,bench_north_latency_cycles,4
chain_router,bench_read_gbps,3.2
chain_router,bench_south_latency_cycles,3
chain_router,cell_area_um2,686876
chain_router,core_area_um2,3.55052e+06
chain_router,die_area_um2,3.63433e+06
chain_router,excepted_endpoints,12704
chain_router,exceptions,26
chain_router,hold_slack_ns,0.007387
chain_router,max_delays_ns,23.5
chain_router,period_ns,10
chain_router,power_mw,32.7502
chain_router,setup_slack_ns,1.24857
chain_router,synth_cells,25590
chain_router,timed_endpoints,47195
chain_router,wire_length_um,2.84875e+06
chain_router_g111,bench_north_latency_cycles,4
chain_router_g111,bench_read_gbps,3.556
chain_router_g111,bench_south_latency_cycles,3
chain_router_g111,cell_area_um2,686876
chain_router_g111,core_area_um2,3.55052e+06
chain_router_g111,die_area_um2,3.63433e+06
chain_router_g111,excepted_endpoints,12704
chain_router_g111,exceptions,26
chain_router_g111,hold_slack_ns,0.007387
chain_router_g111,max_delays_ns,13.5
chain_router_g111,period_ns,9
chain_router_g111,power_mw,36.3567
chain_router_g111,setup_slack_ns,0.278572
chain_router_g111,synth_cells,25590
chain_router_g111,timed_endpoints,47195
chain_router_g111,wire_length_um,2.84875e+06
