name,figure,value
siov_engine,bench_cycles,8496
siov_engine,bench_enqueue_latency_cycles,4
siov_engine,bench_throughput_pct,100
siov_engine,cell_area_um2,10266.9
siov_engine,core_area_um2,34141.5
siov_engine,die_area_um2,34949.3
siov_engine,excepted_endpoints,344
siov_engine,exceptions,10
siov_engine,hold_slack_ns,0.003676
siov_engine,max_delays_ns,16.111
siov_engine,period_ns,1.111
siov_engine,power_mw,90.1658
siov_engine,setup_slack_ns,0.017092
siov_engine,synth_cells,45264
siov_engine,timed_endpoints,65698
siov_engine,wire_length_um,626880
siov_engine_eco1,bench_cycles,8496
siov_engine_eco1,bench_enqueue_latency_cycles,4
siov_engine_eco1,bench_throughput_pct,100
siov_engine_eco1,cell_area_um2,10279.6
siov_engine_eco1,core_area_um2,34141.5
siov_engine_eco1,die_area_um2,34949.3
siov_engine_eco1,excepted_endpoints,344
siov_engine_eco1,exceptions,10
siov_engine_eco1,hold_slack_ns,0.004039
siov_engine_eco1,max_delays_ns,16.111
siov_engine_eco1,period_ns,1.111
siov_engine_eco1,power_mw,90.6405
siov_engine_eco1,setup_slack_ns,0.015287
siov_engine_eco1,synth_cells,45148
siov_engine_eco1,timed_endpoints,65698
siov_engine_eco1,wire_length_um,625015
