name,figure,value
kampala_fwc,bench_cycles,39665
kampala_fwc,bench_dropped_shots,0
kampala_fwc,bench_fit_cycles,2642
kampala_fwc,bench_fit_latency,18
kampala_fwc,bench_shot_cycles,3326
kampala_fwc,cell_area_um2,900851
kampala_fwc,core_area_um2,2.5717e+06
kampala_fwc,die_area_um2,2.6586e+06
kampala_fwc,die_aspect,1.60015
kampala_fwc,excepted_endpoints,8
kampala_fwc,exceptions,8
kampala_fwc,hold_slack_ns,0.058122
kampala_fwc,max_delays_ns,3.5
kampala_fwc,period_ns,7.143
kampala_fwc,power_mw,34.9042
kampala_fwc,setup_slack_ns,0.71617
kampala_fwc,synth_cells,45064
kampala_fwc,timed_endpoints,29886
kampala_fwc,wire_length_um,3.06637e+06
