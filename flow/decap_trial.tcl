# Trial of decoupling cells placed after the detailed route
#
# Reads a database routed with fill cells alone (DECAP_TRIAL_START) and writes two layouts into DECAP_TRIAL_DIR:
#   after/   the fill taken out and the rows filled again by the route stage's fill, decoupling cells first, which the
#            filler keeps off the routed wires;
#   forced/  the same, with every gap that the filler kept from decoupling cells given them as an empty gap would,
#            over the wires.
# Each gets the router's check and the fill report; sign-off's DRC then judges their GDS.

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
source $flow_dir/fill.tcl
set trial_dir $::env(DECAP_TRIAL_DIR)
file mkdir $trial_dir/after $trial_dir/forced

read_db $::env(DECAP_TRIAL_START)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
drt::check_drc -output_file $trial_dir/start_check.rpt

# After the route: the route stage's fill on the routed rows
remove_fillers
fill_rows
global_connect
write_fill_report $trial_dir/after/fill.txt "routed base with decoupling cells placed after its detailed route"
drt::check_drc -output_file $trial_dir/after/check.rpt
write_def $trial_dir/after/ora_top.def

# Forced: each run of spacers with fewer decoupling sites than an empty gap of its width gets them, widest first
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set order [concat $decap_cells $fill_cells]
foreach name $order {
  set masters($name) [$db findMaster $name]
  set widths($name) [expr {[$masters($name) getWidth] / $site_width}]
}
set decap_widths [lmap name $decap_cells {set widths($name)}]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_spacer $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  set name [$master getName]
  dict lappend rows $y [list $x $inst $widths($name) [expr {$name in $decap_cells}] [$inst getOrient]]
}
set forced 0
set count 0
dict for {y spacers} $rows {
  set runs {}
  set run {}
  set end ""
  foreach spacer [lsort -integer -index 0 $spacers] {
    lassign $spacer x inst sites
    if {$end ne "" && $x == $end} {
      lappend run $spacer
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list $spacer]
    }
    set end [expr {$x + $sites * $site_width}]
  }
  if {[llength $run]} {
    lappend runs $run
  }
  foreach run $runs {
    set sites 0
    set decap_sites 0
    foreach spacer $run {
      incr sites [lindex $spacer 2]
      if {[lindex $spacer 3]} {
        incr decap_sites [lindex $spacer 2]
      }
    }
    if {$decap_sites >= [decap_reach $sites $decap_widths]} {
      continue
    }
    lassign [lindex $run 0] x - - - orient
    foreach spacer $run {
      odb::dbInst_destroy [lindex $spacer 1]
    }
    foreach name $order {
      while {$sites >= $widths($name)} {
        set inst [odb::dbInst_create $block $masters($name) FORCED_[incr count]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$name in $decap_cells} {
          incr forced
        }
        incr x [expr {$widths($name) * $site_width}]
        incr sites -$widths($name)
      }
    }
  }
}
global_connect
puts "decap trial: $forced decoupling cells forced over the wires"
write_fill_report $trial_dir/forced/fill.txt "routed base with decoupling cells forced over its wires"
drt::check_drc -output_file $trial_dir/forced/check.rpt
write_def $trial_dir/forced/ora_top.def
