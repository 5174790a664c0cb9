name,figure,value
clinker_acq,bench_frame_cycles,8192
clinker_acq,bench_retune_cycles,8
clinker_acq,cell_area_um2,519316
clinker_acq,core_area_um2,4.97088e+06
clinker_acq,die_area_um2,5.08432e+06
clinker_acq,excepted_endpoints,1926
clinker_acq,exceptions,47
clinker_acq,hold_slack_ns,0.073198
clinker_acq,logic_power_mw,34.0492
clinker_acq,max_delays_ns,86.693
clinker_acq,period_ns,10.582
clinker_acq,power_mw,107.657
clinker_acq,setup_slack_ns,1.01171
clinker_acq,synth_cells,40834
clinker_acq,timed_endpoints,48789
clinker_acq,wire_length_um,2.83377e+06
