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
kampala_fwc_eco1,bench_cycles,39665
kampala_fwc_eco1,bench_dropped_shots,0
kampala_fwc_eco1,bench_fit_cycles,2642
kampala_fwc_eco1,bench_fit_latency,18
kampala_fwc_eco1,bench_shot_cycles,3326
kampala_fwc_eco1,cell_area_um2,900851
kampala_fwc_eco1,core_area_um2,2.5717e+06
kampala_fwc_eco1,die_area_um2,2.6586e+06
kampala_fwc_eco1,die_aspect,1.60015
kampala_fwc_eco1,excepted_endpoints,8
kampala_fwc_eco1,exceptions,8
kampala_fwc_eco1,hold_slack_ns,0.058122
kampala_fwc_eco1,max_delays_ns,3.5
kampala_fwc_eco1,period_ns,7.143
kampala_fwc_eco1,power_mw,34.9104
kampala_fwc_eco1,setup_slack_ns,0.673985
kampala_fwc_eco1,synth_cells,45102
kampala_fwc_eco1,timed_endpoints,29890
kampala_fwc_eco1,wire_length_um,3.07852e+06
