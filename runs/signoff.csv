name,figure,value
hebe_hre,bench_encode_bytes_per_kcycle,2000
hebe_hre,bench_rebuild_cycles_16k,4536
hebe_hre,cell_area_um2,797841
hebe_hre,core_area_um2,2.37805e+06
hebe_hre,die_area_um2,2.51518e+06
hebe_hre,excepted_endpoints,3402
hebe_hre,exceptions,16
hebe_hre,hold_slack_ns,0.10705
hebe_hre,max_delays_ns,32
hebe_hre,period_ns,8.696
hebe_hre,power_mw,69.3239
hebe_hre,setup_slack_ns,1.22582
hebe_hre,synth_cells,40000
hebe_hre,timed_endpoints,30678
hebe_hre,wire_length_um,2.55546e+06
hebe_hre_130,bench_encode_bytes_per_kcycle,2000
hebe_hre_130,bench_rebuild_cycles_16k,4536
hebe_hre_130,cell_area_um2,833604
hebe_hre_130,core_area_um2,2.37805e+06
hebe_hre_130,die_area_um2,2.51518e+06
hebe_hre_130,excepted_endpoints,3478
hebe_hre_130,exceptions,16
hebe_hre_130,hold_slack_ns,0.09922
hebe_hre_130,max_delays_ns,39.4
hebe_hre_130,period_ns,7.692
hebe_hre_130,power_mw,78.5086
hebe_hre_130,setup_slack_ns,0.274452
hebe_hre_130,synth_cells,40802
hebe_hre_130,timed_endpoints,30906
hebe_hre_130,wire_length_um,2.64917e+06
hebe_hre_compact,bench_encode_bytes_per_kcycle,2000
hebe_hre_compact,bench_rebuild_cycles_16k,4536
hebe_hre_compact,cell_area_um2,798574
hebe_hre_compact,core_area_um2,2.30768e+06
hebe_hre_compact,die_area_um2,2.44333e+06
hebe_hre_compact,excepted_endpoints,3478
hebe_hre_compact,exceptions,16
hebe_hre_compact,hold_slack_ns,0.09713
hebe_hre_compact,max_delays_ns,32
hebe_hre_compact,period_ns,8.696
hebe_hre_compact,power_mw,56.0007
hebe_hre_compact,setup_slack_ns,0.930572
hebe_hre_compact,synth_cells,37013
hebe_hre_compact,timed_endpoints,31008
hebe_hre_compact,wire_length_um,2.535e+06
hebe_hre_eco,bench_encode_bytes_per_kcycle,2000
hebe_hre_eco,bench_rebuild_cycles_16k,4536
hebe_hre_eco,cell_area_um2,798655
hebe_hre_eco,core_area_um2,2.37805e+06
hebe_hre_eco,die_area_um2,2.51518e+06
hebe_hre_eco,excepted_endpoints,3414
hebe_hre_eco,exceptions,16
hebe_hre_eco,hold_slack_ns,0.107053
hebe_hre_eco,max_delays_ns,32
hebe_hre_eco,period_ns,8.696
hebe_hre_eco,power_mw,69.3494
hebe_hre_eco,setup_slack_ns,1.22535
hebe_hre_eco,synth_cells,39954
hebe_hre_eco,timed_endpoints,30714
hebe_hre_eco,wire_length_um,2.55932e+06
hebe_hre_lp,bench_encode_bytes_per_kcycle,2000
hebe_hre_lp,bench_rebuild_cycles_16k,4536
hebe_hre_lp,cell_area_um2,798768
hebe_hre_lp,core_area_um2,2.37805e+06
hebe_hre_lp,die_area_um2,2.51518e+06
hebe_hre_lp,excepted_endpoints,3478
hebe_hre_lp,exceptions,16
hebe_hre_lp,hold_slack_ns,0.09474
hebe_hre_lp,max_delays_ns,32
hebe_hre_lp,period_ns,8.696
hebe_hre_lp,power_mw,55.2459
hebe_hre_lp,setup_slack_ns,0.99602
hebe_hre_lp,synth_cells,37013
hebe_hre_lp,timed_endpoints,31008
hebe_hre_lp,wire_length_um,2.58719e+06
hebe_hre_rev3,bench_encode_bytes_per_kcycle,2000
hebe_hre_rev3,bench_rebuild_cycles_16k,4536
hebe_hre_rev3,cell_area_um2,806339
hebe_hre_rev3,core_area_um2,2.37805e+06
hebe_hre_rev3,die_area_um2,2.51518e+06
hebe_hre_rev3,excepted_endpoints,3414
hebe_hre_rev3,exceptions,16
hebe_hre_rev3,hold_slack_ns,0.107052
hebe_hre_rev3,max_delays_ns,32
hebe_hre_rev3,period_ns,8.696
hebe_hre_rev3,power_mw,69.3542
hebe_hre_rev3,setup_slack_ns,1.22527
hebe_hre_rev3,synth_cells,39972
hebe_hre_rev3,timed_endpoints,30714
hebe_hre_rev3,wire_length_um,2.56863e+06
hebe_hre_rev4,bench_encode_bytes_per_kcycle,2000
hebe_hre_rev4,bench_rebuild_cycles_16k,4536
hebe_hre_rev4,cell_area_um2,827726
hebe_hre_rev4,core_area_um2,2.37805e+06
hebe_hre_rev4,die_area_um2,2.51518e+06
hebe_hre_rev4,excepted_endpoints,3478
hebe_hre_rev4,exceptions,16
hebe_hre_rev4,hold_slack_ns,0.106786
hebe_hre_rev4,max_delays_ns,32
hebe_hre_rev4,period_ns,8.696
hebe_hre_rev4,power_mw,69.2532
hebe_hre_rev4,setup_slack_ns,0.797914
hebe_hre_rev4,synth_cells,40292
hebe_hre_rev4,timed_endpoints,30906
hebe_hre_rev4,wire_length_um,2.63477e+06
hebe_hre_rev5,bench_encode_bytes_per_kcycle,2000
hebe_hre_rev5,bench_rebuild_cycles_16k,4536
hebe_hre_rev5,cell_area_um2,833058
hebe_hre_rev5,core_area_um2,2.37805e+06
hebe_hre_rev5,die_area_um2,2.51518e+06
hebe_hre_rev5,excepted_endpoints,3478
hebe_hre_rev5,exceptions,16
hebe_hre_rev5,hold_slack_ns,0.100765
hebe_hre_rev5,max_delays_ns,32
hebe_hre_rev5,period_ns,8.696
hebe_hre_rev5,power_mw,69.4427
hebe_hre_rev5,setup_slack_ns,1.27757
hebe_hre_rev5,synth_cells,40577
hebe_hre_rev5,timed_endpoints,30906
hebe_hre_rev5,wire_length_um,2.66713e+06
hebe_hre_spare,bench_encode_bytes_per_kcycle,2000
hebe_hre_spare,bench_rebuild_cycles_16k,4536
hebe_hre_spare,cell_area_um2,806339
hebe_hre_spare,core_area_um2,2.37805e+06
hebe_hre_spare,die_area_um2,2.51518e+06
hebe_hre_spare,excepted_endpoints,3414
hebe_hre_spare,exceptions,16
hebe_hre_spare,hold_slack_ns,0.107052
hebe_hre_spare,max_delays_ns,32
hebe_hre_spare,period_ns,8.696
hebe_hre_spare,power_mw,69.3538
hebe_hre_spare,setup_slack_ns,1.22527
hebe_hre_spare,synth_cells,39954
hebe_hre_spare,timed_endpoints,30714
hebe_hre_spare,wire_length_um,2.5682e+06
