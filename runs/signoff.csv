name,figure,value
gdc,bench_latency_cycles,9
gdc,bench_row_cycles,512
gdc,cell_area_um2,981164
gdc,core_area_um2,3.01417e+06
gdc,die_area_um2,3.09005e+06
gdc,excepted_endpoints,1109
gdc,exceptions,22
gdc,hold_slack_ns,0.057854
gdc,max_delays_ns,97.518
gdc,period_ns,7.518
gdc,power_mw,86.4079
gdc,setup_slack_ns,1.33312
gdc,synth_cells,45097
gdc,timed_endpoints,56662
gdc,wire_length_um,3.46559e+06
gdc_160,bench_latency_cycles,9
gdc_160,bench_row_cycles,512
gdc_160,cell_area_um2,981164
gdc_160,core_area_um2,3.01417e+06
gdc_160,die_area_um2,3.09005e+06
gdc_160,excepted_endpoints,1109
gdc_160,exceptions,22
gdc_160,hold_slack_ns,0.057854
gdc_160,max_delays_ns,96.25
gdc_160,period_ns,6.25
gdc_160,power_mw,103.535
gdc_160,setup_slack_ns,0.065119
gdc_160,synth_cells,45097
gdc_160,timed_endpoints,56662
gdc_160,wire_length_um,3.46559e+06
gdc_eco,bench_latency_cycles,9
gdc_eco,bench_row_cycles,512
gdc_eco,cell_area_um2,977541
gdc_eco,core_area_um2,3.01417e+06
gdc_eco,die_area_um2,3.09005e+06
gdc_eco,excepted_endpoints,1047
gdc_eco,exceptions,21
gdc_eco,hold_slack_ns,0.053812
gdc_eco,max_delays_ns,57.518
gdc_eco,period_ns,7.518
gdc_eco,power_mw,86.3823
gdc_eco,setup_slack_ns,0.724957
gdc_eco,synth_cells,45069
gdc_eco,timed_endpoints,56655
gdc_eco,wire_length_um,3.56152e+06
