# Global placement stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/global_place
file mkdir $stage_dir

read_db $pdn_db
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
report_design_area
