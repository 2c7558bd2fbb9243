proc report_stage {stage} {
  file mkdir $::build_dir/reports
  set file $::build_dir/reports/$stage.txt
  set corner $::main_corner
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded -digits 1 > $file
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_design_area >> $file
}
