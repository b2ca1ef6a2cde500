name,figure,value
gandak_epb,bench_line_rate_pct,100
gandak_epb,bench_nullify_latency_cycles,9
gandak_epb,cell_area_um2,16886.4
gandak_epb,core_area_um2,42270.8
gandak_epb,die_area_um2,44115.1
gandak_epb,excepted_endpoints,692
gandak_epb,exceptions,16
gandak_epb,hold_slack_ns,0.007496
gandak_epb,max_delays_ns,0.8
gandak_epb,period_ns,1
gandak_epb,power_mw,127.578
gandak_epb,setup_slack_ns,0.09237
gandak_epb,synth_cells,84537
gandak_epb,timed_endpoints,98536
gandak_epb,wire_length_um,861206
