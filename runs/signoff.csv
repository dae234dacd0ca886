name,figure,value
chest,bench_latency_cycles,25405
chest,bench_virus_end_ns,731890
chest,bench_virus_start_ns,294026
chest,cell_area_um2,595814
chest,core_area_um2,3.02332e+06
chest,die_area_um2,3.05302e+06
chest,excepted_endpoints,8
chest,exceptions,8
chest,hold_slack_ns,0.143504
chest,max_delays_ns,25.53
chest,period_ns,8.51
chest,power_mw,23.9698
chest,setup_slack_ns,0.987057
chest,synth_cells,28195
chest,timed_endpoints,19660
chest,wire_length_um,2.61886e+06
