name,figure,value
romblon_psf,bench_credit_latency_cycles,3
romblon_psf,bench_egress_words_per_kcycle,1000
romblon_psf,cell_area_um2,6247.03
romblon_psf,core_area_um2,22233
romblon_psf,die_area_um2,22404.2
romblon_psf,excepted_endpoints,3678
romblon_psf,exceptions,31
romblon_psf,hold_slack_ns,0.006825
romblon_psf,max_delays_ns,3.8
romblon_psf,period_ns,1
romblon_psf,power_mw,89.475
romblon_psf,setup_slack_ns,0.004379
romblon_psf,synth_cells,44317
romblon_psf,timed_endpoints,57068
romblon_psf,wire_length_um,383061
