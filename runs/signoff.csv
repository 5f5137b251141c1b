name,figure,value
abraxas_acq,bench_frame_cycles,512
abraxas_acq,bench_frame_period_cycles,831
abraxas_acq,cell_area_um2,2.36175e+06
abraxas_acq,core_area_um2,6.35968e+06
abraxas_acq,die_area_um2,6.62887e+06
abraxas_acq,die_aspect,1.50074
abraxas_acq,excepted_endpoints,855
abraxas_acq,exceptions,21
abraxas_acq,hold_slack_ns,0.061141
abraxas_acq,max_delays_ns,5
abraxas_acq,period_ns,7.8125
abraxas_acq,power_mw,127.435
abraxas_acq,setup_slack_ns,0.328825
abraxas_acq,synth_cells,113137
abraxas_acq,timed_endpoints,82767
abraxas_acq,wire_length_um,7.71537e+06
abraxas_acq-1.1,bench_frame_cycles,512
abraxas_acq-1.1,bench_frame_period_cycles,831
abraxas_acq-1.1,cell_area_um2,2.36209e+06
abraxas_acq-1.1,core_area_um2,6.35968e+06
abraxas_acq-1.1,die_area_um2,6.62887e+06
abraxas_acq-1.1,die_aspect,1.50074
abraxas_acq-1.1,excepted_endpoints,855
abraxas_acq-1.1,exceptions,21
abraxas_acq-1.1,hold_slack_ns,0.061321
abraxas_acq-1.1,max_delays_ns,5
abraxas_acq-1.1,period_ns,7.8125
abraxas_acq-1.1,power_mw,127.451
abraxas_acq-1.1,setup_slack_ns,0.328825
abraxas_acq-1.1,synth_cells,113150
abraxas_acq-1.1,timed_endpoints,82767
abraxas_acq-1.1,wire_length_um,7.71876e+06
abraxas_acq-2.0,bench_frame_cycles,512
abraxas_acq-2.0,bench_frame_period_cycles,831
abraxas_acq-2.0,cell_area_um2,2.29919e+06
abraxas_acq-2.0,core_area_um2,6.35968e+06
abraxas_acq-2.0,die_area_um2,6.62887e+06
abraxas_acq-2.0,die_aspect,1.50074
abraxas_acq-2.0,excepted_endpoints,855
abraxas_acq-2.0,exceptions,21
abraxas_acq-2.0,hold_slack_ns,0.053864
abraxas_acq-2.0,max_delays_ns,5
abraxas_acq-2.0,period_ns,7.8125
abraxas_acq-2.0,power_mw,91.1053
abraxas_acq-2.0,setup_slack_ns,0.149881
abraxas_acq-2.0,synth_cells,93815
abraxas_acq-2.0,timed_endpoints,83560
abraxas_acq-2.0,wire_length_um,7.30374e+06
abraxas_acq-2.1,bench_frame_cycles,512
abraxas_acq-2.1,bench_frame_period_cycles,831
abraxas_acq-2.1,cell_area_um2,2.34041e+06
abraxas_acq-2.1,core_area_um2,6.35968e+06
abraxas_acq-2.1,die_area_um2,6.62887e+06
abraxas_acq-2.1,die_aspect,1.50074
abraxas_acq-2.1,excepted_endpoints,855
abraxas_acq-2.1,exceptions,21
abraxas_acq-2.1,hold_slack_ns,0.051169
abraxas_acq-2.1,max_delays_ns,5
abraxas_acq-2.1,period_ns,7.8125
abraxas_acq-2.1,power_mw,92.0871
abraxas_acq-2.1,setup_slack_ns,0.206933
abraxas_acq-2.1,synth_cells,93815
abraxas_acq-2.1,timed_endpoints,83560
abraxas_acq-2.1,wire_length_um,7.50609e+06
abraxas_acq-2.2,bench_frame_cycles,512
abraxas_acq-2.2,bench_frame_period_cycles,831
abraxas_acq-2.2,cell_area_um2,2.35363e+06
abraxas_acq-2.2,core_area_um2,6.35968e+06
abraxas_acq-2.2,die_area_um2,6.62887e+06
abraxas_acq-2.2,die_aspect,1.50074
abraxas_acq-2.2,excepted_endpoints,855
abraxas_acq-2.2,exceptions,21
abraxas_acq-2.2,hold_slack_ns,0.047131
abraxas_acq-2.2,max_delays_ns,5
abraxas_acq-2.2,period_ns,7.8125
abraxas_acq-2.2,power_mw,93.7413
abraxas_acq-2.2,setup_slack_ns,0.120195
abraxas_acq-2.2,synth_cells,94626
abraxas_acq-2.2,timed_endpoints,83605
abraxas_acq-2.2,wire_length_um,7.41654e+06
abraxas_acq-2.3,bench_frame_cycles,512
abraxas_acq-2.3,bench_frame_period_cycles,831
abraxas_acq-2.3,cell_area_um2,2.30072e+06
abraxas_acq-2.3,core_area_um2,6.35968e+06
abraxas_acq-2.3,die_area_um2,6.62887e+06
abraxas_acq-2.3,die_aspect,1.50074
abraxas_acq-2.3,excepted_endpoints,20519
abraxas_acq-2.3,exceptions,22
abraxas_acq-2.3,hold_slack_ns,0.035286
abraxas_acq-2.3,max_delays_ns,5
abraxas_acq-2.3,period_ns,7.8125
abraxas_acq-2.3,power_mw,85.2847
abraxas_acq-2.3,setup_slack_ns,0.33576
abraxas_acq-2.3,synth_cells,93922
abraxas_acq-2.3,timed_endpoints,83609
abraxas_acq-2.3,wire_length_um,7.60595e+06
