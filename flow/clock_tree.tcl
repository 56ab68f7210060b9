# Clock tree stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/clock_tree
file mkdir $stage_dir

read_db $build_dir/detail_place/ora_top.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Build the trees within the fanout limit of the cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# Read the constraints again behind the tree, so port delays follow its latency
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup and hold, with room for the macros' input hold
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
write_verilog $stage_dir/ora_top.v

estimate_parasitics -placement
source $flow_dir/timing_report.tcl
report_clock_skew -digits 3 >> $stage_dir/timing.rpt
report_worst_slack -min -digits 3 >> $stage_dir/timing.rpt
