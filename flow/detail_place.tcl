# Repair and detailed placement stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/detail_place
file mkdir $stage_dir

read_db $build_dir/scan/ora_top.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# Buffer ports and repair limits, scan enable and resets included
estimate_parasitics -placement
buffer_ports

# Tell whether a net drives one buffer and nothing else
proc behind_one_buffer {net} {
  set loads [$net getITerms]
  expr {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]}
}

# Note the ports that buffer_ports buffered
set buffered_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [behind_one_buffer $net]} {
    lappend buffered_ports [$bterm getName]
  }
}
repair_design
repair_timing -setup -skip_pin_swap

# Buffer again each input port whose buffer the setup repair took out: in the 64-site derivative the repair left
# rst_core_n driving a synchronizer, a scan multiplexer and a new buffer directly, which sign-off refuses
foreach name $buffered_ports {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {[behind_one_buffer $net]} {
    continue
  }
  puts "detail place: input $name drives [llength [$net getITerms]] pins after setup repair, so it is buffered again"
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -buffer_name port_buffer
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $stage_dir/VDD.grid.rpt
check_power_grid -net VSS -error_file $stage_dir/VSS.grid.rpt

write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
write_verilog $stage_dir/ora_top.v

# Placed timing at the slow corner
estimate_parasitics -placement
source $flow_dir/timing_report.tcl
