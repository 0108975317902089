name,figure,value
tatoosh_port,bench_cpl_latency_max_cycles,15
tatoosh_port,bench_fab_beats_per_cycle,1
tatoosh_port,bench_hdr_per_cycle_pct,99.96
tatoosh_port,bench_link_beats_per_cycle,1
tatoosh_port,bench_req_beats_per_cycle,1
tatoosh_port,cell_area_um2,21004
tatoosh_port,core_area_um2,32957.2
tatoosh_port,die_area_um2,33753.7
tatoosh_port,excepted_endpoints,16
tatoosh_port,exceptions,6
tatoosh_port,hold_slack_ns,0.002795
tatoosh_port,period_ns,0.7407
tatoosh_port,power_mw,58.5495
tatoosh_port,setup_slack_ns,0.037103
tatoosh_port,synth_cells,72109
tatoosh_port,timed_endpoints,160617
tatoosh_port,wire_length_um,837544
