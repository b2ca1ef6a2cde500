name,figure,value
gandak_epb,bench_line_rate_pct,100
gandak_epb,bench_nullify_latency_cycles,9
gandak_epb,cell_area_um2,15410.4
gandak_epb,core_area_um2,42270.8
gandak_epb,die_area_um2,44115.1
gandak_epb,excepted_endpoints,692
gandak_epb,exceptions,16
gandak_epb,hold_slack_ns,0.003602
gandak_epb,max_delays_ns,0.8
gandak_epb,period_ns,1
gandak_epb,power_mw,120.876
gandak_epb,setup_slack_ns,0.09352
gandak_epb,synth_cells,80409
gandak_epb,timed_endpoints,92645
gandak_epb,wire_length_um,719359
gandak_epb_eco1,bench_line_rate_pct,100
gandak_epb_eco1,bench_nullify_latency_cycles,9
gandak_epb_eco1,cell_area_um2,15411.9
gandak_epb_eco1,core_area_um2,42270.8
gandak_epb_eco1,die_area_um2,44115.1
gandak_epb_eco1,excepted_endpoints,692
gandak_epb_eco1,exceptions,16
gandak_epb_eco1,hold_slack_ns,0.003603
gandak_epb_eco1,max_delays_ns,0.8
gandak_epb_eco1,period_ns,1
gandak_epb_eco1,power_mw,120.881
gandak_epb_eco1,setup_slack_ns,0.09352
gandak_epb_eco1,synth_cells,80714
gandak_epb_eco1,timed_endpoints,92645
gandak_epb_eco1,wire_length_um,723328
