name,figure,value
stendal_hrc,bench_convergence_delay_error,22
stendal_hrc,bench_convergence_gain_error,4.3
stendal_hrc,bench_convergence_updates,4
stendal_hrc,bench_harmonic3_rejection_db,84.1
stendal_hrc,bench_harmonic5_rejection_db,86
stendal_hrc,bench_iq_samples,8106
stendal_hrc,bench_iq_window_h_cycles,8106
stendal_hrc,bench_latency_s_cycles,20
stendal_hrc,cell_area_um2,840431
stendal_hrc,core_area_um2,3.60084e+06
stendal_hrc,die_area_um2,3.68099e+06
stendal_hrc,excepted_endpoints,1120
stendal_hrc,exceptions,10
stendal_hrc,hold_slack_ns,0.107016
stendal_hrc,iq_samples_per_h_cycle,1
stendal_hrc,latency_spread_s_cycles,0
stendal_hrc,max_delays_ns,6
stendal_hrc,multicycles,3
stendal_hrc,period_ns,13.033
stendal_hrc,power_mw,103.831
stendal_hrc,setup_slack_ns,-0.367299
stendal_hrc,synth_cells,54317
stendal_hrc,timed_endpoints,37968
stendal_hrc,wire_length_um,4.07904e+06
