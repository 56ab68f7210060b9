# Clock tree stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
source $flow_dir/macro_read.tcl
source $flow_dir/modes.tcl
set stage_dir $build_dir/clock_tree
file mkdir $stage_dir

read_db $build_dir/detail_place/ora_top.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros' clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked apart from the registers that talk to them.
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getBTermCount] == 0} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {[dict exists $clock_of_port $port]} {
      lappend macro_clock_pins [list $iterm $net [dict get $clock_of_port $port]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build the register trees within the fanout limit of the cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# Walk a tree below a net, through its buffers but not through clock gates: every net after the nets below it, each
# as {net feeds_sink}, where feeds_sink tells that a load other than a tree buffer hangs on the net
proc tree_walk {net} {
  set walked {}
  set feeds_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend walked {*}[tree_walk [$output getNet]]
        }
      }
    } else {
      set feeds_sink 1
    }
  }
  lappend walked [list $net $feeds_sink]
  return $walked
}

# The leaf nets of a tree: those with a sink
proc leaf_nets {net} {
  set leaves {}
  foreach entry [tree_walk $net] {
    lassign $entry walked feeds_sink
    if {$feeds_sink} {
      lappend leaves $walked
    }
  }
  return $leaves
}

# Every net of a tree
proc tree_nets {net} {
  return [lmap entry [tree_walk $net] {lindex $entry 0}]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Hang each macro clock pin on a register leaf with room under the fanout limit
# Of the leaves near the pin, the one whose arrival lies nearest the registers' mean is taken.
set ::clock_tree_built 1
set means {}
proc hang_by_mean {iterm root clock} {
  global means clock_cluster_size clock_cluster_diameter dbu
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  set mean [dict get $means $clock]
  set candidates {}
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [sink_count $leaf] >= $clock_cluster_size} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lappend candidates [list [expr {double(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $dbu}] $leaf $driver]
  }
  if {![llength $candidates]} {
    error "clock tree: no leaf of [$root getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set candidates [lsort -real -index 0 $candidates]
  set reach [expr {max(1.5 * [lindex $candidates 0 0], [lindex $candidates 0 0] + $clock_cluster_diameter / 2.0)}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate distance leaf driver
    if {$distance > $reach} {
      break
    }
    set arrival [rising_clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
    if {$arrival eq ""} {
      continue
    }
    set gap [expr {abs($arrival - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      lassign [list $leaf $gap $distance] best best_gap best_distance
    }
  }
  if {$best eq ""} {
    lassign [lindex $candidates 0] best_distance best
    set best_gap 0.0
  }
  $iterm connect $best
  puts [format "clock tree: %s/%s on %s, %.1f um from its driver, which is %.0f ps off the mean" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance [expr {1000 * $best_gap}]]
}

# Hang the macro clock pins by the build's rule
if {$macro_clock_rule eq "mean"} {
  foreach entry $macro_clock_pins {
    hang_by_mean {*}$entry
  }
} else {
  source $flow_dir/macro_read_clock.tcl
  hang_read_clocks $macro_clock_pins
}

# Read the constraints again behind the tree, so port delays follow its mean arrival, and the shift mode beside them
read_modes

# Repair setup, then hold at both corners with room for the macros' input hold, and hold in shift at the fast corner
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
settle_hold_modes $hold_margin "clock tree, placement estimates" {estimate_parasitics -placement} {detailed_placement}
check_placement -verbose
global_connect

write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
write_verilog $stage_dir/ora_top.v

estimate_parasitics -placement
source $flow_dir/timing_report.tcl
