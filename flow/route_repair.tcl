# Route repair

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set repair_dir $::env(REPAIR_DIR)
file mkdir $repair_dir

read_db $::env(REPAIR_START)
source $flow_dir/modes.tcl
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Check the whole layout and return its markers
proc check_layout {name} {
  drt::check_drc -output_file $::repair_dir/$name.rpt -marker_name $name
  return [[ord::get_db_block] findMarkerCategory $name]
}

# Find the routed signal nets that the checker names
set found [check_layout drc_found]
set nets [dict create]
foreach marker [$found getAllMarkers] {
  foreach source [$marker getSources] {
    if {[$source getTypeName] eq "dbNet" && ![$source isSpecial] && [$source getWire] ne "NULL"} {
      dict set nets [$source getName] $source
    }
  }
}
puts "route repair: [$found getMarkerCount] errors on [dict size $nets] routed nets"

# Free their wires and route them again around the rest, which stays as it is
if {[dict size $nets]} {
  global_route -start_incremental
  dict for {name net} $nets {
    puts "route repair: rerouting $name"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $repair_dir/route_drc.rpt -bottom_routing_layer $detail_route_bottom_layer \
    -top_routing_layer Metal5
}

# Check again and stop on anything left
set left [check_layout drc_left]
set antennas [check_antennas -report_file $repair_dir/antenna.rpt]
puts "route repair: [$left getMarkerCount] errors and $antennas antenna violations left"
if {[$left getMarkerCount] || $antennas} {
  error "route repair: errors are left, see $repair_dir/drc_left.rpt and $repair_dir/antenna.rpt"
}
global_connect

write_db $repair_dir/ora_top.odb
write_def $repair_dir/ora_top.def
write_verilog $repair_dir/ora_top.v

# Routed timing on extracted wires, and hold in both modes against the routed margin
set stage_dir $repair_dir
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source $flow_dir/timing_report.tcl
check_hold_modes $routed_hold_margin "route repair, extracted"
