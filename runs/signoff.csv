name,figure,value
ope_part,bench_idle_end_ns,2890.7
ope_part,bench_idle_start_ns,890.7
ope_part,bench_sustained_peak_pct,76.26
ope_part,cell_area_um2,11547.9
ope_part,core_area_um2,26321.4
ope_part,die_area_um2,27029.7
ope_part,excepted_endpoints,16
ope_part,exceptions,7
ope_part,hold_slack_ns,0.011743
ope_part,period_ns,0.714
ope_part,power_mw,111.559
ope_part,setup_slack_ns,0.024676
ope_part,synth_cells,66747
ope_part,timed_endpoints,86465
ope_part,wire_length_um,571669
ope_top,excepted_endpoints,24710
ope_top,exceptions,14
ope_top,hold_slack_ns,0.005288
ope_top,max_delays_ns,10.714
ope_top,period_ns,0.714
ope_top,setup_slack_ns,-0.061983
ope_top,timed_endpoints,218084
ope_top,wire_length_um,2.05531e+06
