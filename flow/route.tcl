# Routing stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
source $flow_dir/fill.tcl
source $flow_dir/modes.tcl
set stage_dir $build_dir/route
set final_dir $build_dir/final
file mkdir $stage_dir $final_dir

read_db $build_dir/clock_tree/ora_top.odb
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# Global routing with capacity kept back on the crowded lower layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair setup and hold at both corners on the global routes, and hold in shift at the fast corner
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
settle_hold_modes $hold_margin "route, global routes" {estimate_parasitics -global_routing} \
  {global_route -start_incremental; detailed_placement; global_route -end_incremental}

# Put diodes on long nets while the routes are still global
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Fill the rows with decoupling cells before detailed routing, so that the router routes round their Metal1
fill_rows
write_fill_report $stage_dir/fill_first.txt "route stage before its first detailed route"

# Detailed routing up to Metal5
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $detail_route_bottom_layer \
  -top_routing_layer Metal5

# Repair setup and hold again on extracted wires, then route the changed nets
# Estimates on global routes miss some long nets into the macros by over 0.1 ns of hold.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
fill_rows
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $detail_route_bottom_layer \
  -top_routing_layer Metal5

# Repair what antenna checks still find on the detailed routes, then route those nets again
# Bridges serve the first round; a net that a bridge left short of the rule gets diodes in the later ones.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $stage_dir/antenna_$round.rpt]
  puts "route: antenna round $round, $violations nets break a rule"
  if {$violations == 0} {
    break
  }
  remove_fillers
  if {$round == 1} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
  } else {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin -diode_only
  }
  detailed_placement
  fill_rows
  detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $detail_route_bottom_layer \
    -top_routing_layer Metal5
}
puts "route: [check_antennas -report_file $stage_dir/antenna.rpt] nets break an antenna rule at the end"
global_connect
write_fill_report $stage_dir/fill.txt "routed database"

# Final database and DEF, before extraction drops the router's patches
write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
write_verilog $stage_dir/ora_top.v
write_db $final_dir/ora_top.odb
write_def $final_dir/ora_top.def
write_verilog $final_dir/ora_top.v

# Routed timing on extracted wires, and hold in both modes against the routed margin
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source $flow_dir/timing_report.tcl
check_hold_modes $routed_hold_margin "route, extracted"

