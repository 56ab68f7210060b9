# Global routing estimate of the placed design, or of another stage's database with its rows filled first

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir [expr {[info exists ::env(CONGESTION_DIR)] ? $::env(CONGESTION_DIR) : "$build_dir/picture"}]
set start [expr {[info exists ::env(CONGESTION_START)] ? $::env(CONGESTION_START) : "$build_dir/detail_place/ora_top.odb"}]
file mkdir $stage_dir

read_db $start
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Rows filled as the route stage fills them before its detailed route, so that the map counts the decoupling cells'
# Metal1
if {[info exists ::env(CONGESTION_FILL)] && $::env(CONGESTION_FILL) eq "1"} {
  source $flow_dir/fill.tcl
  fill_rows
  puts "congestion: rows filled with decoupling and fill cells"
}

global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
