# Timing reports of a stage

set report [open $stage_dir/timing.rpt w]
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
puts $report "total negative hold slack [format %.3f [sta::total_negative_slack -min]] ns"
close $report

# Worst slack by group at each corner
foreach corner $corners {
  puts "timing: setup slack at the $corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only
  puts "timing: hold slack at the $corner corner"
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only >> $stage_dir/timing.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only >> $stage_dir/timing.rpt
}

# Hold in scan shift at the fast corner, where the stage reads both modes
if {[info exists ::shift_scene]} {
  puts "timing: hold slack in shift at the fast corner"
  report_checks -path_delay min -scenes $::shift_scene -group_path_count 1 -format slack_only
  set report [open $stage_dir/timing.rpt a]
  puts $report "worst shift hold slack [format %.3f [sta::worst_slack -min -scene $::shift_scene]] ns"
  close $report
  report_checks -path_delay min -scenes $::shift_scene -group_path_count 1 -format slack_only >> $stage_dir/timing.rpt
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.rpt
check_setup -verbose >> $stage_dir/timing.rpt
report_clock_skew -digits 3 >> $stage_dir/timing.rpt
report_clock_skew -hold -digits 3 >> $stage_dir/timing.rpt
report_design_area >> $stage_dir/timing.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
