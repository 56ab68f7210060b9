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
repair_design
repair_timing -setup -skip_pin_swap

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
