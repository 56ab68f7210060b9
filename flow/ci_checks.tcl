# Checks of the globally placed design

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/scan

read_db $stage_dir/ora_top.odb
puts "ci check: reading constraints"
read_sdc $sdc_file
puts "ci check: constraints read"
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  global failures
  puts "ci check: FAIL $text"
  incr failures
}

# Every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $stage_dir/check_setup.rpt
set setup_report [open $stage_dir/check_setup.rpt]
set setup_text [read $setup_report]
close $setup_report
if {[regexp {There (is|are) (\d+) unconstrained endpoint} $setup_text -> verb count]} {
  fail "$count unconstrained endpoints (check_setup.rpt)"
}
if {[regexp {There (is|are) (\d+) unclocked register} $setup_text -> verb count]} {
  fail "$count clock pins without a clock (check_setup.rpt)"
}

# Macros placed, fixed, inside the core, unrotated, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach one $macros {
  foreach other $macros {
    set a [$one getBBox]
    set b [$other getBBox]
    if {$one ne $other && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$one getName] and [$other getName] overlap"
    }
  }
}
puts "ci check: [llength $macros] macros looked at"

# Every supply pin on its net, and each net whole
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
puts "ci check: $supply_pins supply pins looked at"
# Cells are not on their rows yet, so the grid is checked without their pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid.rpt} message]} {
    fail "supply net $net: $message"
  }
}

puts "ci check: $failures failures"
