name,figure,value
markab,bench_cycles,4332
markab,bench_grant_to_wrdata_cycles,7
markab,bench_link_max_cycles,2
markab,bench_link_min_cycles,2
markab,bench_read_gbps,2.1333
markab,bench_write_gbps,2.1333
markab,cell_area_um2,969739
markab,core_area_um2,1.03342e+07
markab,die_area_um2,1.03905e+07
markab,excepted_endpoints,0
markab,exceptions,2
markab,hold_slack_ns,0.072162
markab,period_ns,7.5
markab,power_mw,117.075
markab,setup_slack_ns,0.192476
markab,synth_cells,23890
markab,timed_endpoints,43478
markab,wire_length_um,7.30494e+06
write_buffer,bench_cycles,4332
write_buffer,bench_grant_to_wrdata_cycles,7
write_buffer,bench_link_max_cycles,2
write_buffer,bench_link_min_cycles,2
write_buffer,bench_read_gbps,2.1333
write_buffer,bench_write_gbps,2.1333
write_buffer,cell_area_um2,570921
write_buffer,core_area_um2,1.7658e+06
write_buffer,die_area_um2,1.7886e+06
write_buffer,excepted_endpoints,0
write_buffer,exceptions,2
write_buffer,hold_slack_ns,0.123911
write_buffer,period_ns,7.5
write_buffer,power_mw,14.6788
write_buffer,setup_slack_ns,1.43574
write_buffer,synth_cells,18679
write_buffer,timed_endpoints,24692
write_buffer,wire_length_um,2.27841e+06
