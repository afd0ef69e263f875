name,figure,value
romblon_psf,bench_credit_latency_cycles,3
romblon_psf,bench_egress_words_per_kcycle,1000
romblon_psf,cell_area_um2,6282.11
romblon_psf,core_area_um2,23153.3
romblon_psf,die_area_um2,23328
romblon_psf,excepted_endpoints,3646
romblon_psf,exceptions,28
romblon_psf,hold_slack_ns,0.007226
romblon_psf,max_delays_ns,3.8
romblon_psf,period_ns,1
romblon_psf,power_mw,89.9699
romblon_psf,setup_slack_ns,0.02554
romblon_psf,synth_cells,44317
romblon_psf,timed_endpoints,42803
romblon_psf,wire_length_um,385585
