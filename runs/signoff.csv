name,figure,value
murre_tfp,bench_frame_cycles,44
murre_tfp,bench_frame_latency,37
murre_tfp,bench_lost_frames,0
murre_tfp,cell_area_um2,939371
murre_tfp,core_area_um2,3.6577e+06
murre_tfp,die_area_um2,3.6577e+06
murre_tfp,excepted_endpoints,8
murre_tfp,exceptions,5
murre_tfp,hold_slack_ns,0.014042
murre_tfp,max_delays_ns,8.51
murre_tfp,period_ns,8.51
murre_tfp,power_mw,46.6835
murre_tfp,setup_slack_ns,0.146432
murre_tfp,synth_cells,57126
murre_tfp,timed_endpoints,31012
murre_tfp,wire_length_um,4.5864e+06
