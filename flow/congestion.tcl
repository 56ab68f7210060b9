# Global routing estimate of the placed design

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/picture
file mkdir $stage_dir

read_db $build_dir/detail_place/ora_top.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
