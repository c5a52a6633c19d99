name,figure,value
amorgos_fme,bench_latency_cycles,316
amorgos_fme,bench_uis_per_cycle,10
amorgos_fme,cell_area_um2,9009.59
amorgos_fme,core_area_um2,27754.3
amorgos_fme,die_area_um2,27975.4
amorgos_fme,excepted_endpoints,964
amorgos_fme,exceptions,14
amorgos_fme,hold_slack_ns,0.007819
amorgos_fme,latency_spread_cycles,0
amorgos_fme,max_delays_ns,1.3389
amorgos_fme,period_ns,0.8889
amorgos_fme,power_mw,46.883
amorgos_fme,setup_slack_ns,0.01651
amorgos_fme,synth_cells,64170
amorgos_fme,timed_endpoints,27078
amorgos_fme,wire_length_um,426301
amorgos_fme_eco,bench_latency_cycles,316
amorgos_fme_eco,bench_uis_per_cycle,10
amorgos_fme_eco,cell_area_um2,9017.92
amorgos_fme_eco,core_area_um2,27754.3
amorgos_fme_eco,die_area_um2,27975.4
amorgos_fme_eco,excepted_endpoints,968
amorgos_fme_eco,exceptions,14
amorgos_fme_eco,hold_slack_ns,0.007779
amorgos_fme_eco,latency_spread_cycles,0
amorgos_fme_eco,max_delays_ns,1.3389
amorgos_fme_eco,period_ns,0.8889
amorgos_fme_eco,power_mw,46.888
amorgos_fme_eco,setup_slack_ns,0.013376
amorgos_fme_eco,synth_cells,64603
amorgos_fme_eco,timed_endpoints,27080
amorgos_fme_eco,wire_length_um,427463
amorgos_fme_fast,bench_latency_cycles,316
amorgos_fme_fast,bench_uis_per_cycle,10
amorgos_fme_fast,cell_area_um2,9351.51
amorgos_fme_fast,core_area_um2,27754.3
amorgos_fme_fast,die_area_um2,27975.4
amorgos_fme_fast,excepted_endpoints,968
amorgos_fme_fast,exceptions,14
amorgos_fme_fast,hold_slack_ns,0.00663
amorgos_fme_fast,latency_spread_cycles,0
amorgos_fme_fast,logic_power_mw,21.5893
amorgos_fme_fast,max_delays_ns,2.5389
amorgos_fme_fast,period_ns,0.8
amorgos_fme_fast,power_mw,45.4171
amorgos_fme_fast,setup_slack_ns,-0.018005
amorgos_fme_fast,synth_cells,65276
amorgos_fme_fast,timed_endpoints,27124
amorgos_fme_fast,wire_length_um,453731
amorgos_fme_power,bench_latency_cycles,316
amorgos_fme_power,bench_uis_per_cycle,10
amorgos_fme_power,cell_area_um2,9091.69
amorgos_fme_power,core_area_um2,27754.3
amorgos_fme_power,die_area_um2,27975.4
amorgos_fme_power,excepted_endpoints,968
amorgos_fme_power,exceptions,14
amorgos_fme_power,hold_slack_ns,0.006053
amorgos_fme_power,latency_spread_cycles,0
amorgos_fme_power,logic_power_mw,19.1058
amorgos_fme_power,max_delays_ns,1.3389
amorgos_fme_power,period_ns,0.8889
amorgos_fme_power,power_mw,40.5973
amorgos_fme_power,setup_slack_ns,0.015473
amorgos_fme_power,synth_cells,64279
amorgos_fme_power,timed_endpoints,27124
amorgos_fme_power,wire_length_um,437194
