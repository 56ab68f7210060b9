# Timing reports of a stage

set report [open $stage_dir/timing.rpt w]
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.rpt
check_setup -verbose >> $stage_dir/timing.rpt
report_design_area >> $stage_dir/timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
