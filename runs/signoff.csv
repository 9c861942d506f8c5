name,figure,value
markab,bench_cycles,4332
markab,bench_grant_to_wrdata_cycles,7
markab,bench_link_max_cycles,2
markab,bench_link_min_cycles,2
markab,bench_read_gbps,2.1333
markab,bench_write_gbps,2.1333
markab,cell_area_um2,961231
markab,core_area_um2,1.03342e+07
markab,die_area_um2,1.03905e+07
markab,excepted_endpoints,0
markab,exceptions,2
markab,hold_slack_ns,0.078854
markab,period_ns,7.5
markab,power_mw,119.606
markab,setup_slack_ns,0.20301
markab,synth_cells,23862
markab,timed_endpoints,43438
markab,wire_length_um,7.15193e+06
write_buffer,bench_cycles,4332
write_buffer,bench_grant_to_wrdata_cycles,7
write_buffer,bench_link_max_cycles,2
write_buffer,bench_link_min_cycles,2
write_buffer,bench_read_gbps,2.1333
write_buffer,bench_write_gbps,2.1333
write_buffer,cell_area_um2,572385
write_buffer,core_area_um2,1.7658e+06
write_buffer,die_area_um2,1.7886e+06
write_buffer,excepted_endpoints,0
write_buffer,exceptions,2
write_buffer,hold_slack_ns,0.121398
write_buffer,period_ns,7.5
write_buffer,power_mw,15.3472
write_buffer,setup_slack_ns,1.20553
write_buffer,synth_cells,18678
write_buffer,timed_endpoints,24692
write_buffer,wire_length_um,2.40364e+06
