# Route repair of the 130 MHz grade: the nets named in the repair list get new wires on the routed database
#
# Environment: REPAIR_START (routed database), REPAIR_LIST (lines "net NAME reason"), REPAIR_DIR (output folder).
# A net of the list that the database does not hold stops the stage, so a stale list cannot pass unnoticed.

source [file join [file dirname [info script]] .. flow config.tcl]
source $flow_dir/views.tcl
set repair_dir $::env(REPAIR_DIR)
file mkdir $repair_dir

read_db $::env(REPAIR_START)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# Read the list
set nets {}
set list [open $::env(REPAIR_LIST)]
while {[gets $list line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^net\s+(\S+)\s+(.+)$} $line -> name reason]} {
    error "route repair: cannot read the line '$line' of $::env(REPAIR_LIST)"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route repair: the database has no net $name"
  }
  if {[$net getWire] eq "NULL"} {
    error "route repair: net $name has no wire to replace"
  }
  lappend nets $net
  puts "route repair: net $name, $reason"
}
close $list
if {![llength $nets]} {
  error "route repair: the list names no net"
}

# Free the nets' wires and route them again around the rest, which stays as it is
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $repair_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
puts "route repair: [check_antennas -report_file $repair_dir/antenna.rpt] nets break an antenna rule at the end"
global_connect

write_db $repair_dir/ora_top.odb
write_def $repair_dir/ora_top.def
write_verilog $repair_dir/ora_top.v

# Routed timing on extracted wires
set stage_dir $repair_dir
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source $flow_dir/timing_report.tcl
