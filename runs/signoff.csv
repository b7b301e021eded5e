name,figure,value
stlf,bench_delayed_predict_rate,1.9995
stlf,bench_delayed_reexec_share,0
stlf,bench_delayed_store_rate,0.9998
stlf,bench_delayed_verify_rate,1.9995
stlf,bench_predict_rate,2
stlf,bench_reexec_share,0
stlf,bench_store_rate,1
stlf,bench_verify_rate,2
stlf,cell_area_um2,7354.95
stlf,core_area_um2,22737.8
stlf,die_area_um2,24361.4
stlf,die_aspect,1.5
stlf,excepted_endpoints,312
stlf,exceptions,16
stlf,hold_slack_ns,0.008499
stlf,max_delays_ns,6.56
stlf,period_ns,1.06667
stlf,power_mw,176.883
stlf,setup_slack_ns,0.045108
stlf,synth_cells,31415
stlf,timed_endpoints,50492
stlf,wire_length_um,338230
stlf_1066,bench_delayed_predict_rate,1.9995
stlf_1066,bench_delayed_reexec_share,0
stlf_1066,bench_delayed_store_rate,0.9998
stlf_1066,bench_delayed_verify_rate,1.9995
stlf_1066,bench_predict_rate,1.9995
stlf_1066,bench_reexec_share,0
stlf_1066,bench_store_rate,0.9998
stlf_1066,bench_verify_rate,1.9995
stlf_1066,cell_area_um2,7394.71
stlf_1066,core_area_um2,22737.8
stlf_1066,die_area_um2,24361.4
stlf_1066,die_aspect,1.5
stlf_1066,excepted_endpoints,312
stlf_1066,exceptions,16
stlf_1066,hold_slack_ns,0.007015
stlf_1066,max_delays_ns,11.85
stlf_1066,period_ns,0.9375
stlf_1066,power_mw,201.194
stlf_1066,setup_slack_ns,0.019164
stlf_1066,synth_cells,31584
stlf_1066,timed_endpoints,50492
stlf_1066,wire_length_um,331132
stlf_eco_a,bench_delayed_predict_rate,1.9995
stlf_eco_a,bench_delayed_reexec_share,0
stlf_eco_a,bench_delayed_store_rate,0.9998
stlf_eco_a,bench_delayed_verify_rate,1.9995
stlf_eco_a,bench_predict_rate,2
stlf_eco_a,bench_reexec_share,0
stlf_eco_a,bench_store_rate,1
stlf_eco_a,bench_verify_rate,2
stlf_eco_a,cell_area_um2,7354.92
stlf_eco_a,core_area_um2,22737.8
stlf_eco_a,die_area_um2,24361.4
stlf_eco_a,die_aspect,1.5
stlf_eco_a,eco_cells_changed,154
stlf_eco_a,eco_cells_moved,0
stlf_eco_a,excepted_endpoints,312
stlf_eco_a,exceptions,16
stlf_eco_a,hold_slack_ns,0.008499
stlf_eco_a,max_delays_ns,6.56
stlf_eco_a,period_ns,1.06667
stlf_eco_a,power_mw,176.886
stlf_eco_a,setup_slack_ns,0.042622
stlf_eco_a,synth_cells,31524
stlf_eco_a,timed_endpoints,50492
stlf_eco_a,wire_length_um,338406
stlf_eco_a_metal,bench_delayed_predict_rate,1.9995
stlf_eco_a_metal,bench_delayed_reexec_share,0
stlf_eco_a_metal,bench_delayed_store_rate,0.9998
stlf_eco_a_metal,bench_delayed_verify_rate,1.9995
stlf_eco_a_metal,bench_predict_rate,2
stlf_eco_a_metal,bench_reexec_share,0
stlf_eco_a_metal,bench_store_rate,1
stlf_eco_a_metal,bench_verify_rate,2
stlf_eco_a_metal,cell_area_um2,7354.95
stlf_eco_a_metal,core_area_um2,22737.8
stlf_eco_a_metal,die_area_um2,24361.4
stlf_eco_a_metal,die_aspect,1.5
stlf_eco_a_metal,eco_cells_added,0
stlf_eco_a_metal,eco_cells_moved,0
stlf_eco_a_metal,eco_cells_removed,0
stlf_eco_a_metal,eco_cells_resized,0
stlf_eco_a_metal,eco_nets_rerouted,20
stlf_eco_a_metal,excepted_endpoints,312
stlf_eco_a_metal,exceptions,16
stlf_eco_a_metal,hold_slack_ns,0.008499
stlf_eco_a_metal,max_delays_ns,6.56
stlf_eco_a_metal,period_ns,1.06667
stlf_eco_a_metal,power_mw,176.884
stlf_eco_a_metal,setup_slack_ns,0.043354
stlf_eco_a_metal,synth_cells,31524
stlf_eco_a_metal,timed_endpoints,50492
stlf_eco_a_metal,wire_length_um,338332
stlf_eco_b,bench_delayed_predict_rate,1.9995
stlf_eco_b,bench_delayed_reexec_share,0
stlf_eco_b,bench_delayed_store_rate,0.9998
stlf_eco_b,bench_delayed_verify_rate,1.9995
stlf_eco_b,bench_predict_rate,2
stlf_eco_b,bench_reexec_share,0
stlf_eco_b,bench_store_rate,1
stlf_eco_b,bench_verify_rate,2
stlf_eco_b,cell_area_um2,7359.4
stlf_eco_b,core_area_um2,22737.8
stlf_eco_b,die_area_um2,24361.4
stlf_eco_b,die_aspect,1.5
stlf_eco_b,eco_cells_changed,55
stlf_eco_b,eco_cells_moved,551
stlf_eco_b,excepted_endpoints,320
stlf_eco_b,exceptions,16
stlf_eco_b,hold_slack_ns,0.006539
stlf_eco_b,max_delays_ns,6.56
stlf_eco_b,period_ns,1.06667
stlf_eco_b,power_mw,176.896
stlf_eco_b,setup_slack_ns,0.047172
stlf_eco_b,synth_cells,31561
stlf_eco_b,timed_endpoints,50508
stlf_eco_b,wire_length_um,340426
