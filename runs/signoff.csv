name,figure,value
chest,bench_latency_cycles,25405
chest,bench_virus_end_ns,731890
chest,bench_virus_start_ns,294026
chest,cell_area_um2,596606
chest,core_area_um2,3.02332e+06
chest,die_area_um2,3.05302e+06
chest,excepted_endpoints,8
chest,exceptions,8
chest,hold_slack_ns,0.131676
chest,max_delays_ns,25.53
chest,period_ns,8.51
chest,power_mw,29.1501
chest,setup_slack_ns,0.760892
chest,synth_cells,28976
chest,timed_endpoints,19542
chest,wire_length_um,2.47076e+06
chest_start_irq,bench_latency_cycles,25405
chest_start_irq,bench_virus_end_ns,731890
chest_start_irq,bench_virus_start_ns,294026
chest_start_irq,cell_area_um2,596606
chest_start_irq,core_area_um2,3.02332e+06
chest_start_irq,die_area_um2,3.05302e+06
chest_start_irq,excepted_endpoints,8
chest_start_irq,exceptions,8
chest_start_irq,hold_slack_ns,0.131442
chest_start_irq,max_delays_ns,25.53
chest_start_irq,period_ns,8.51
chest_start_irq,power_mw,29.1531
chest_start_irq,setup_slack_ns,0.760367
chest_start_irq,synth_cells,29043
chest_start_irq,timed_endpoints,19558
chest_start_irq,wire_length_um,2.47397e+06
