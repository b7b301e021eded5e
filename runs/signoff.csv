name,figure,value
stlf,bench_delayed_predict_rate,1.9995
stlf,bench_delayed_reexec_share,0
stlf,bench_delayed_store_rate,0.9998
stlf,bench_delayed_verify_rate,1.9995
stlf,bench_predict_rate,2
stlf,bench_reexec_share,0
stlf,bench_store_rate,1
stlf,bench_verify_rate,2
stlf,cell_area_um2,7377.32
stlf,core_area_um2,22737.8
stlf,die_area_um2,24361.4
stlf,die_aspect,1.5
stlf,excepted_endpoints,312
stlf,exceptions,16
stlf,hold_slack_ns,0.001652
stlf,max_delays_ns,6.56
stlf,period_ns,1.06667
stlf,power_mw,176.747
stlf,setup_slack_ns,0.050741
stlf,synth_cells,31716
stlf,timed_endpoints,50492
stlf,wire_length_um,340519
