# Timing ECO round

source [file join [file dirname [info script]] .. flow config.tcl]
source $flow_dir/views.tcl
source $flow_dir/fill.tcl
source $flow_dir/modes.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set started [clock seconds]
set figures [dict create]

# Time a step into the figures
proc step_done {name} {
  global figures started
  dict set figures seconds_$name [expr {[clock seconds] - $started}]
}

# Measure slack and totals at both corners
proc measure {stage} {
  global figures
  dict set figures ${stage}_setup_wns [format %.3f [sta::worst_slack -max]]
  dict set figures ${stage}_setup_tns [format %.3f [sta::total_negative_slack -max]]
  dict set figures ${stage}_hold_wns [format %.3f [sta::worst_slack -min]]
  dict set figures ${stage}_hold_tns [format %.3f [sta::total_negative_slack -min]]
}

# List the setup ends that miss, each with its worst path's start
proc write_failing {path} {
  set file [open $path w]
  puts $file "slack\tstart\tend"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $file "[format %.3f [get_property $path_end slack]]\t$start\t$end"
  }
  close $file
}

# Extract the routed wires and time with them
proc extract_wires {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Record the master, place and orientation of every cell but fill
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Record the master, place and orientation of every decoupling cell
proc decap_states {block} {
  global decap_cells
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $decap_cells} {
      dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

# List the pins of every signal net with the state of their cells
proc net_pins {block states} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $states $name]} {
        lappend list [list $name [[$iterm getMTerm] getName] [dict get $states $name]]
      }
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Write the cell table with each cell's role
proc write_cells {path states roles} {
  set file [open $path w]
  puts $file "name\tmaster\tx\ty\torient\trole"
  dict for {name state} $states {
    set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : "logic"}]
    puts $file [join [list $name {*}$state $role] \t]
  }
  close $file
}

# Read the start database, or its DEF over the flow's views
set start $::env(ECO_START)
if {[file extension $start] eq ".def"} {
  read_def $start
} else {
  read_db $start
}
set block [ord::get_db_block]
dict set figures start $start

# Constrain behind the built tree at the ECO's period, with the shift mode beside the functional one
if {[info exists ::env(ECO_PERIOD)] && $::env(ECO_PERIOD) ne ""} {
  set ::core_period $::env(ECO_PERIOD)
}
set sdc_file $::env(ECO_SDC)
set stage_dir $eco_dir
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
dict set figures period [format %.4f [get_property [get_clocks clk_core] period]]

# Take sign-off's parasitics where they are newer than the start, else extract
set signoff_spef [dict create]
if {[info exists ::env(ECO_PARASITICS)]} {
  foreach corner $corners {
    set file $::env(ECO_PARASITICS)/$cell_corner($corner).spef
    if {[file exists $file] && [file mtime $file] > [file mtime $start]} {
      dict set signoff_spef $corner $file
    }
  }
}
if {[dict size $signoff_spef] == [llength $corners]} {
  dict for {corner file} $signoff_spef {
    read_spef -corner $corner $file
  }
  # The shift scene is timed at the fast corner, on the same wires
  read_spef -corner $shift_scene [dict get $signoff_spef fast]
  dict set figures parasitics "sign-off, [join [dict values $signoff_spef] {, }]"
} else {
  extract_wires $eco_dir/start.spef
  dict set figures parasitics "extracted from the start"
}
measure start
write_failing $eco_dir/failing_start.tsv
step_done read

# Hold the clock network and the registers as they are
set roles [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch 1
    dict set roles [[$driver getInst] getName] clock
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    dict set roles [$inst getName] macro
  } elseif {[$master isSequential] && ![dict exists $roles [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set roles [$inst getName] register
  }
}
set start_cells [cell_states $block]
set start_pins [net_pins $block $start_cells]
write_cells $eco_dir/start_cells.tsv $start_cells $roles
set start_decaps [decap_states $block]

# Open an incremental route without the fill
remove_fillers
global_route -start_incremental

# Repair on wires estimated from the global routes
# On the parasitics read from a file the repair made no change at all in a trial at 7.0 ns, where 20 ends within its
# reach missed by up to 0.256 ns, because it cannot estimate the wires of the cells that it would change.
estimate_parasitics -global_routing
measure estimated

# Repair setup by sizes, buffers and moves
# Pin swaps and gate copies would change the logic, and the last gasp may touch the clock tree. Buffer removal is off
# so that the base's hold cells stay. Sizing down is off because it spends the instance budget on cells beside the
# failing paths (1,479 of them in one trial at 5.9 ns). The margin covers the spread between this extraction and
# sign-off's corners.
set setup_margin 0.05
# Take the router's own repair settings
if {[info exists ::env(ECO_REPAIR_SETTINGS)] && $::env(ECO_REPAIR_SETTINGS) ne ""} {
  source $::env(ECO_REPAIR_SETTINGS)
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  -skip_size_down

# Repair hold in both modes where it is under the margin that the route stage keeps on extracted wires
# The repair otherwise pads ends that already meet that margin.
if {[sta::worst_slack -min] < $routed_hold_margin} {
  repair_timing -hold -hold_margin $routed_hold_margin
}
check_hold_modes $routed_hold_margin "eco round, global routes"
measure repaired
step_done repair

# Legalize the new and changed cells around the locked rest
set repaired_cells [cell_states $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict exists $repaired_cells $name]
      && [dict get $start_cells $name] eq [dict get $repaired_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done place

# Free the wires of each net whose pins changed or moved
set placed_cells [cell_states $block]
set placed_pins [net_pins $block $placed_cells]
set rerouted 0
dict for {name pins} $placed_pins {
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
dict set figures nets_rerouted $rerouted

# Route the freed nets, with the rows filled first as the route stage fills them
global_route -end_incremental
fill_rows
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $detail_route_bottom_layer \
  -top_routing_layer Metal5

# Repair antenna faults of the new wires as the route stage does, bridges first and diodes after
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $eco_dir/antenna_$round.rpt] == 0} {
    break
  }
  if {$round == 1} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
  } else {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin -diode_only
  }
  remove_fillers
  detailed_placement
  fill_rows
  detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $detail_route_bottom_layer \
    -top_routing_layer Metal5
}
dict set figures antenna_violations [check_antennas -report_file $eco_dir/antenna.rpt]
set drc_file [open $eco_dir/route_drc.rpt]
dict set figures drc_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
step_done route

# Connect the supplies, and count the decoupling cells that stand where the start had them
global_connect
write_fill_report $eco_dir/fill.txt "ECO round"
set end_decaps [decap_states $block]
set start_places [dict create]
dict for {name state} $start_decaps {
  dict set start_places $state 1
}
set kept 0
dict for {name state} $end_decaps {
  if {[dict exists $start_places $state]} {
    incr kept
  }
}
dict set figures decaps_start [dict size $start_decaps]
dict set figures decaps_end [dict size $end_decaps]
dict set figures decaps_kept $kept

# Write the round's database, layout and netlist
write_db $eco_dir/ora_top.odb
write_def $eco_dir/ora_top.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $eco_dir/ora_top.v
write_cells $eco_dir/end_cells.tsv [cell_states $block] $roles

# Time the routed round on its own extraction, with hold in both modes against the routed margin
extract_wires $eco_dir/ora_top.spef
measure end
write_failing $eco_dir/failing_end.tsv
source $flow_dir/timing_report.tcl
check_hold_modes $routed_hold_margin "eco round, extracted"
step_done timing

# Write the figures for the round's record
set file [open $eco_dir/figures.txt w]
dict for {key value} $figures {
  puts $file "$key\t$value"
}
close $file
