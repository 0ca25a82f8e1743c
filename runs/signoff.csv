name,figure,value
redshank_utc,bench_small_packet_fill_percent,23
redshank_utc,bench_smallest_packet_fill_percent,80
redshank_utc,bench_throughput_mbps,49721
redshank_utc,cell_area_um2,14843.5
redshank_utc,core_area_um2,34075.2
redshank_utc,die_area_um2,35733.4
redshank_utc,excepted_endpoints,78
redshank_utc,exceptions,11
redshank_utc,hold_slack_ns,0.004425
redshank_utc,max_delays_ns,0.9645
redshank_utc,period_ns,0.9645
redshank_utc,power_mw,62.1132
redshank_utc,setup_slack_ns,0.020791
redshank_utc,synth_cells,83355
redshank_utc,timed_endpoints,76083
redshank_utc,wire_length_um,641907
