name,figure,value
similaun_dpd,bench_row_pair_cycles,602
similaun_dpd,cell_area_um2,9726.51
similaun_dpd,core_area_um2,30785.5
similaun_dpd,die_area_um2,31569.8
similaun_dpd,excepted_endpoints,552
similaun_dpd,exceptions,32
similaun_dpd,hold_slack_ns,0.013136
similaun_dpd,max_delays_ns,1
similaun_dpd,period_ns,1
similaun_dpd,power_mw,83.8894
similaun_dpd,setup_slack_ns,0.025
similaun_dpd,synth_cells,52011
similaun_dpd,timed_endpoints,52632
similaun_dpd,wire_length_um,357463
similaun_dpd_1100,bench_row_pair_cycles,602
similaun_dpd_1100,cell_area_um2,9715.91
similaun_dpd_1100,core_area_um2,30785.5
similaun_dpd_1100,die_area_um2,31569.8
similaun_dpd_1100,excepted_endpoints,560
similaun_dpd_1100,exceptions,32
similaun_dpd_1100,hold_slack_ns,0.013003
similaun_dpd_1100,max_delays_ns,0.909
similaun_dpd_1100,period_ns,0.909
similaun_dpd_1100,power_mw,92.2287
similaun_dpd_1100,setup_slack_ns,0.021074
similaun_dpd_1100,synth_cells,52684
similaun_dpd_1100,timed_endpoints,52648
similaun_dpd_1100,wire_length_um,356330
similaun_dpd_compact,bench_row_pair_cycles,602
similaun_dpd_compact,cell_area_um2,9978.89
similaun_dpd_compact,core_area_um2,24413.2
similaun_dpd_compact,die_area_um2,25112.1
similaun_dpd_compact,excepted_endpoints,560
similaun_dpd_compact,exceptions,32
similaun_dpd_compact,hold_slack_ns,0.013565
similaun_dpd_compact,logic_power_mw,14.9172
similaun_dpd_compact,max_delays_ns,1
similaun_dpd_compact,period_ns,1
similaun_dpd_compact,power_mw,44.4355
similaun_dpd_compact,setup_slack_ns,0.035738
similaun_dpd_compact,synth_cells,52440
similaun_dpd_compact,timed_endpoints,52164
similaun_dpd_compact,wire_length_um,367776
similaun_dpd_eco,bench_row_pair_cycles,602
similaun_dpd_eco,cell_area_um2,9730.21
similaun_dpd_eco,core_area_um2,30785.5
similaun_dpd_eco,die_area_um2,31569.8
similaun_dpd_eco,excepted_endpoints,560
similaun_dpd_eco,exceptions,32
similaun_dpd_eco,hold_slack_ns,0.011367
similaun_dpd_eco,max_delays_ns,1
similaun_dpd_eco,period_ns,1
similaun_dpd_eco,power_mw,83.89
similaun_dpd_eco,setup_slack_ns,0.025
similaun_dpd_eco,synth_cells,51583
similaun_dpd_eco,timed_endpoints,52648
similaun_dpd_eco,wire_length_um,357854
similaun_dpd_lp,bench_row_pair_cycles,602
similaun_dpd_lp,cell_area_um2,9760.68
similaun_dpd_lp,core_area_um2,30785.5
similaun_dpd_lp,die_area_um2,31569.8
similaun_dpd_lp,excepted_endpoints,560
similaun_dpd_lp,exceptions,32
similaun_dpd_lp,hold_slack_ns,0.012713
similaun_dpd_lp,logic_power_mw,14.4485
similaun_dpd_lp,max_delays_ns,1
similaun_dpd_lp,period_ns,1
similaun_dpd_lp,power_mw,43.9662
similaun_dpd_lp,setup_slack_ns,0.023106
similaun_dpd_lp,synth_cells,52328
similaun_dpd_lp,timed_endpoints,51792
similaun_dpd_lp,wire_length_um,362665
similaun_dpd_metal,bench_row_pair_cycles,602
similaun_dpd_metal,cell_area_um2,10008.6
similaun_dpd_metal,core_area_um2,30785.5
similaun_dpd_metal,die_area_um2,31569.8
similaun_dpd_metal,excepted_endpoints,560
similaun_dpd_metal,exceptions,32
similaun_dpd_metal,hold_slack_ns,0.01225
similaun_dpd_metal,logic_power_mw,14.9335
similaun_dpd_metal,max_delays_ns,1
similaun_dpd_metal,period_ns,1
similaun_dpd_metal,power_mw,44.4514
similaun_dpd_metal,setup_slack_ns,0.02871
similaun_dpd_metal,synth_cells,52020
similaun_dpd_metal,timed_endpoints,52182
similaun_dpd_metal,wire_length_um,372073
similaun_dpd_spare,bench_row_pair_cycles,602
similaun_dpd_spare,cell_area_um2,10008.6
similaun_dpd_spare,core_area_um2,30785.5
similaun_dpd_spare,die_area_um2,31569.8
similaun_dpd_spare,excepted_endpoints,560
similaun_dpd_spare,exceptions,32
similaun_dpd_spare,hold_slack_ns,0.01225
similaun_dpd_spare,logic_power_mw,14.9318
similaun_dpd_spare,max_delays_ns,1
similaun_dpd_spare,period_ns,1
similaun_dpd_spare,power_mw,44.4498
similaun_dpd_spare,setup_slack_ns,0.02871
similaun_dpd_spare,synth_cells,52328
similaun_dpd_spare,timed_endpoints,52176
similaun_dpd_spare,wire_length_um,370961
