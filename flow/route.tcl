# Routing stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

read_db $build_dir/clock_tree/ora_top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Global routing with capacity kept back on the crowded lower layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Fill the rows before detailed routing, where fill is clean; decaps break Metal1 rules
filler_placement $fill_cells

# Detailed routing
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
global_connect

write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
write_verilog $stage_dir/ora_top.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source $flow_dir/timing_report.tcl
report_worst_slack -min -digits 3 >> $stage_dir/timing.rpt
