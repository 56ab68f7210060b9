# Floorplan stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

read_verilog $netlist
link_design $design
read_sdc $sdc_file

# Collect the netlist's area with scan twins in place of plain flops
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set libs [$db getLibs]
array set twin $scan_twins
set cell_area 0.0
set macro_area 0.0
set macro_facts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists twin($name)]} {
    set master [$db findMaster $twin($name)]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_facts [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
      [string map {\\ \\\\} [$inst getName]] $name [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names "\"[$bterm getName]\""
}
set site_master [[lindex $libs 0] findSite $site]
proc json_list {patterns} {
  set quoted {}
  foreach pattern $patterns {
    lappend quoted "\"$pattern\""
  }
  return "\[[join $quoted {, }]\]"
}
proc write_facts {path extra} {
  global cell_area macro_area site_master dbu macro_facts port_names site die_aspect core_inset utilization
  global macro_halo min_bank_gap min_pin_edge_gap pixel_channel_bottom pixel_channel_top mouth_depth
  global pins_west pins_east pins_north
  set facts [open $path w]
  puts $facts "{$extra"
  puts $facts "  \"cell_area\": $cell_area, \"macro_area\": $macro_area,"
  puts $facts "  \"site_width\": [expr {double([$site_master getWidth]) / $dbu}], \"row_height\": [expr {double([$site_master getHeight]) / $dbu}],"
  puts $facts "  \"macros\": \[[join $macro_facts {, }]\],"
  puts $facts "  \"ports\": \[[join $port_names {, }]\],"
  puts $facts "  \"settings\": {\"site\": \"$site\", \"die_aspect\": $die_aspect, \"core_inset\": $core_inset,"
  puts $facts "    \"utilization\": $utilization, \"macro_halo\": $macro_halo, \"min_bank_gap\": $min_bank_gap,"
  puts $facts "    \"min_pin_edge_gap\": $min_pin_edge_gap, \"pixel_channel_bottom\": $pixel_channel_bottom,"
  puts $facts "    \"pixel_channel_top\": $pixel_channel_top, \"mouth_depth\": $mouth_depth,"
  puts $facts "    \"pins_west\": [json_list $pins_west], \"pins_east\": [json_list $pins_east], \"pins_north\": [json_list $pins_north]}"
  puts $facts "}"
  close $facts
}

# Size die and core: the frozen outline, else for the starting utilization
write_facts $stage_dir/facts.json ""
if {[info exists core_rows]} {
  initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_inset
} else {
  puts [exec python3 $flow_dir/floorplan.py size $stage_dir/facts.json $stage_dir/size.tcl]
  source $stage_dir/size.tcl
}
align_tracks

# Keep the outline with whole rows, before macros cut them
write_def $stage_dir/outline.def

# Place macros, blockages and pin regions on the queried core
proc box_um {rect} {
  global dbu
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}
set die_box [box_um [$block getDieArea]]
set core_box [box_um [$block getCoreArea]]
write_facts $stage_dir/facts.json "\n  \"die\": $die_box, \"core\": $core_box,"
puts [exec python3 $flow_dir/floorplan.py place $stage_dir/facts.json $stage_dir/plan.tcl $stage_dir/plan.json]
source $stage_dir/plan.tcl

# Tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $signal_layers

# Keep rows out of the macro halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by side, or in the order of another outline's pins where the settings name one
if {[info exists pin_order_def]} {
  puts [exec python3 $flow_dir/floorplan.py pins $stage_dir/facts.json $stage_dir/pins.tcl $stage_dir/plan.json \
    --order-def $pin_order_def]
  source $stage_dir/pins.tcl
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Swap plain flops for scan flops
source $flow_dir/scan_swap.tcl

write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
report_design_area
