name,figure,value
romblon_psf,bench_credit_latency_cycles,3
romblon_psf,bench_egress_words_per_kcycle,1000
romblon_psf,cell_area_um2,6053.78
romblon_psf,core_area_um2,22233
romblon_psf,die_area_um2,22404.2
romblon_psf,excepted_endpoints,3694
romblon_psf,exceptions,31
romblon_psf,hold_slack_ns,0.010013
romblon_psf,max_delays_ns,3.8
romblon_psf,period_ns,1
romblon_psf,power_mw,84.7021
romblon_psf,setup_slack_ns,0.045195
romblon_psf,synth_cells,44417
romblon_psf,timed_endpoints,57134
romblon_psf,wire_length_um,377122
romblon_psf-1.1,bench_credit_latency_cycles,3
romblon_psf-1.1,bench_egress_words_per_kcycle,1000
romblon_psf-1.1,cell_area_um2,6254.65
romblon_psf-1.1,core_area_um2,22233
romblon_psf-1.1,die_area_um2,22404.2
romblon_psf-1.1,excepted_endpoints,3678
romblon_psf-1.1,exceptions,31
romblon_psf-1.1,hold_slack_ns,0.006825
romblon_psf-1.1,max_delays_ns,3.8
romblon_psf-1.1,period_ns,1
romblon_psf-1.1,power_mw,89.4779
romblon_psf-1.1,setup_slack_ns,0.004387
romblon_psf-1.1,synth_cells,44323
romblon_psf-1.1,timed_endpoints,57068
romblon_psf-1.1,wire_length_um,383866
