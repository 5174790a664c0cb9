name,figure,value
clinker_acq,bench_frame_cycles,8192
clinker_acq,bench_retune_cycles,8
clinker_acq,cell_area_um2,501406
clinker_acq,core_area_um2,4.97088e+06
clinker_acq,die_area_um2,5.08432e+06
clinker_acq,excepted_endpoints,1910
clinker_acq,exceptions,47
clinker_acq,hold_slack_ns,0.050905
clinker_acq,max_delays_ns,88.809
clinker_acq,period_ns,12.698
clinker_acq,power_mw,112.245
clinker_acq,setup_slack_ns,0.432767
clinker_acq,synth_cells,37457
clinker_acq,timed_endpoints,49276
clinker_acq,wire_length_um,2.62257e+06
clinker_acq_eco1,bench_frame_cycles,8192
clinker_acq_eco1,bench_retune_cycles,8
clinker_acq_eco1,cell_area_um2,501412
clinker_acq_eco1,core_area_um2,4.97088e+06
clinker_acq_eco1,die_area_um2,5.08432e+06
clinker_acq_eco1,excepted_endpoints,1918
clinker_acq_eco1,exceptions,47
clinker_acq_eco1,hold_slack_ns,0.050905
clinker_acq_eco1,max_delays_ns,88.809
clinker_acq_eco1,period_ns,12.698
clinker_acq_eco1,power_mw,112.245
clinker_acq_eco1,setup_slack_ns,0.432767
clinker_acq_eco1,synth_cells,37731
clinker_acq_eco1,timed_endpoints,49182
clinker_acq_eco1,wire_length_um,2.62258e+06
clinker_acq_eco2,bench_frame_cycles,8192
clinker_acq_eco2,bench_retune_cycles,8
clinker_acq_eco2,cell_area_um2,501471
clinker_acq_eco2,core_area_um2,4.97088e+06
clinker_acq_eco2,die_area_um2,5.08432e+06
clinker_acq_eco2,excepted_endpoints,1922
clinker_acq_eco2,exceptions,47
clinker_acq_eco2,hold_slack_ns,0.050905
clinker_acq_eco2,max_delays_ns,88.809
clinker_acq_eco2,period_ns,12.698
clinker_acq_eco2,power_mw,112.248
clinker_acq_eco2,setup_slack_ns,0.432767
clinker_acq_eco2,synth_cells,38130
clinker_acq_eco2,timed_endpoints,48867
clinker_acq_eco2,wire_length_um,2.62296e+06
