name,figure,value
ope_part,bench_dense_peak_pct,96.51
ope_part,bench_idle_end_ns,2890.7
ope_part,bench_idle_start_ns,890.7
ope_part,bench_sustained_peak_pct,76.26
ope_part,cell_area_um2,11686.5
ope_part,core_area_um2,24120.3
ope_part,die_area_um2,24797.9
ope_part,excepted_endpoints,16
ope_part,exceptions,6
ope_part,hold_slack_ns,0.011659
ope_part,period_ns,0.714
ope_part,power_mw,111.804
ope_part,setup_slack_ns,0.025054
ope_part,synth_cells,68236
ope_part,timed_endpoints,100447
ope_part,wire_length_um,581696
ope_top,bench_dense_peak_pct,96.51
ope_top,bench_idle_end_ns,2890.7
ope_top,bench_idle_start_ns,890.7
ope_top,bench_sustained_peak_pct,76.26
ope_top,cell_area_um2,21183.8
ope_top,core_area_um2,209704
ope_top,die_area_um2,211779
ope_top,excepted_endpoints,9692
ope_top,exceptions,14
ope_top,hold_slack_ns,0.000182
ope_top,max_delays_ns,0.714
ope_top,period_ns,0.714
ope_top,power_mw,527.439
ope_top,setup_slack_ns,0.015012
ope_top,synth_cells,88735
ope_top,timed_endpoints,253390
ope_top,wire_length_um,1.45596e+06
