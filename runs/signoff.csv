name,figure,value
stlf,bench_delayed_predict_rate,2
stlf,bench_delayed_reexec_share,0
stlf,bench_delayed_store_rate,1
stlf,bench_delayed_verify_rate,2
stlf,bench_predict_rate,0.0667
stlf,bench_reexec_share,0.5
stlf,bench_store_rate,0.0667
stlf,bench_verify_rate,0.1333
stlf,cell_area_um2,5045.83
stlf,core_area_um2,18923.7
stlf,die_area_um2,20407.3
stlf,excepted_endpoints,312
stlf,exceptions,16
stlf,hold_slack_ns,0.00202
stlf,max_delays_ns,6.56
stlf,period_ns,1.06667
stlf,power_mw,172.533
stlf,setup_slack_ns,0.067888
stlf,synth_cells,22273
stlf,timed_endpoints,37176
stlf,wire_length_um,236261
