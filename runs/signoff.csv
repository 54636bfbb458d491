name,figure,value
kampala_fwc,bench_cycles,39665
kampala_fwc,bench_dropped_shots,0
kampala_fwc,bench_fit_cycles,2642
kampala_fwc,bench_fit_latency,18
kampala_fwc,bench_shot_cycles,3326
kampala_fwc,cell_area_um2,916392
kampala_fwc,core_area_um2,2.5717e+06
kampala_fwc,die_area_um2,2.6586e+06
kampala_fwc,die_aspect,1.60015
kampala_fwc,excepted_endpoints,8
kampala_fwc,exceptions,8
kampala_fwc,hold_slack_ns,0.075321
kampala_fwc,max_delays_ns,3.5
kampala_fwc,period_ns,7.143
kampala_fwc,power_mw,26.3668
kampala_fwc,setup_slack_ns,1.08699
kampala_fwc,synth_cells,44176
kampala_fwc,timed_endpoints,29938
kampala_fwc,wire_length_um,3.08251e+06
kampala_fwc_160,bench_cycles,39665
kampala_fwc_160,bench_dropped_shots,0
kampala_fwc_160,bench_fit_cycles,2642
kampala_fwc_160,bench_fit_latency,18
kampala_fwc_160,bench_shot_cycles,3326
kampala_fwc_160,cell_area_um2,916392
kampala_fwc_160,core_area_um2,2.5717e+06
kampala_fwc_160,die_area_um2,2.6586e+06
kampala_fwc_160,die_aspect,1.60015
kampala_fwc_160,excepted_endpoints,8
kampala_fwc_160,exceptions,8
kampala_fwc_160,hold_slack_ns,0.075321
kampala_fwc_160,max_delays_ns,3.5
kampala_fwc_160,period_ns,6.25
kampala_fwc_160,power_mw,30.1364
kampala_fwc_160,setup_slack_ns,0.19399
kampala_fwc_160,synth_cells,44176
kampala_fwc_160,timed_endpoints,29938
kampala_fwc_160,wire_length_um,3.08251e+06
