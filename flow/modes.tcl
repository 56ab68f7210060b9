# Timing modes of the stages from the clock tree on
# Source after config.tcl and views.tcl, with the design read and the clock tree built.
#
# The functional constraints time setup and hold at both corners (scenes slow and fast). The shift constraints hold
# scan_en and scan_mode at 1 and add a scene of their own at the fast corner (shift_fast), so that hold repair also
# sees the paths that only shift times, such as the reset ports' removal checks at the synchronizers, which scan_mode
# bypasses. Repair then works on every scene at once.

set shift_scene shift_fast

# Read both modes behind the built tree
proc read_modes {} {
  global sdc_file shift_sdc_file shift_scene kit cell_corner macro_corner macro_masters
  set ::clock_tree_built 1
  set_mode func
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set fast_views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner(fast).lib]
  foreach master $macro_masters {
    lappend fast_views $kit/sg13g2_sram/lib/${master}_$macro_corner(fast).lib
  }
  set_mode shift
  define_scene $shift_scene -mode shift -liberty $fast_views
  read_sdc $shift_sdc_file
  set_propagated_clock [all_clocks]
  set_mode func
}

# Check hold at the fast corner in both modes against a floor, after a repair that aimed at it
# Each result is a row of hold_modes.tsv in the stage's folder. Where either mode's worst hold lies under the floor by
# a rounding step or more, the ends under the floor in each mode are printed and the stage stops with an error.
proc check_hold_modes {floor label} {
  global stage_dir shift_scene
  set slacks [dict create func [sta::worst_slack -min -scene fast] shift [sta::worst_slack -min -scene $shift_scene]]
  # The session's first check starts the file afresh
  set path $stage_dir/hold_modes.tsv
  if {![info exists ::hold_modes_written]} {
    set file [open $path w]
    puts $file "step\tfunc_fast_hold_ns\tshift_fast_hold_ns\tfloor_ns"
    set ::hold_modes_written 1
  } else {
    set file [open $path a]
  }
  puts $file [format "%s\t%.4f\t%.4f\t%.3f" $label [dict get $slacks func] [dict get $slacks shift] $floor]
  close $file
  puts [format "hold: %s: worst hold at the fast corner, func %.4f ns, shift %.4f ns, floor %.3f ns" $label \
    [dict get $slacks func] [dict get $slacks shift] $floor]
  set short {}
  dict for {mode slack} $slacks {
    if {$slack < $floor - 0.0005} {
      lappend short $mode
      set scene [expr {$mode eq "func" ? "fast" : $shift_scene}]
      puts "hold: $label: $mode ends under the floor at the fast corner:"
      report_checks -path_delay min -scenes $scene -slack_max $floor -group_path_count 10 -format end
      report_checks -path_delay min -scenes $scene -group_path_count 1
    }
  }
  if {[llength $short]} {
    set list [lmap mode $short {format "%s %.4f ns" $mode [dict get $slacks $mode]}]
    error "hold: $label: hold at the fast corner under the floor of $floor ns after repair: [join $list {, }]"
  }
}

# Hold of both modes after a stage's repair and legalization: where either is short of the margin, repair again and
# legalize, up to rounds times, then check against the margin, which stops the stage if it is still short
# $estimate re-estimates or extracts the wires; $legalize places the repaired cells and reroutes what the stage routes.
proc settle_hold_modes {margin label estimate legalize {rounds 2}} {
  global shift_scene
  for {set round 1} {$round <= $rounds} {incr round} {
    uplevel #0 $estimate
    set worst [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene $shift_scene])}]
    if {$worst >= $margin - 0.0005} {
      break
    }
    puts [format "hold: %s: worst %.4f ns after legalization, under the margin of %.3f ns; repair round %d" $label \
      $worst $margin $round]
    repair_timing -hold -hold_margin $margin
    uplevel #0 $legalize
  }
  if {$round > $rounds} {
    uplevel #0 $estimate
  }
  check_hold_modes $margin $label
}
