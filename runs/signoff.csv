name,figure,value
chain_router,bench_north_latency_cycles,4
chain_router,bench_read_gbps,3.2
chain_router,bench_south_latency_cycles,3
chain_router,cell_area_um2,685950
chain_router,core_area_um2,3.55052e+06
chain_router,die_area_um2,3.63433e+06
chain_router,excepted_endpoints,13182
chain_router,exceptions,26
chain_router,hold_slack_ns,0.022466
chain_router,max_delays_ns,15
chain_router,period_ns,10
chain_router,power_mw,32.5941
chain_router,setup_slack_ns,0.519703
chain_router,synth_cells,25558
chain_router,timed_endpoints,47128
chain_router,wire_length_um,2.87263e+06
