# Core clock limit by path class

# Load the slow corner alone with sign-off's parasitics
source [file join [file dirname [info script]] config.tcl]
set corners {slow}
source $flow_dir/views.tcl
read_routed_timing $::env(LIMIT_DEF) $::env(LIMIT_SDC) $::env(LIMIT_SPEF) \
  [expr {[info exists ::env(LIMIT_PERIOD)] ? $::env(LIMIT_PERIOD) : ""}]
set period [get_property [get_clocks clk_core] period]

# Registers of the row-step loop as the RTL names them: each lane's minimum, and the solver's registers that take
# the merged winner
set loop_sources {minimum_valid minimum_distance minimum_index minimum_row minimum_assigned}
set loop_captures {next_select next_row next_column phase_distance row_start walk_column state}
proc register_name {instance pattern} {
  if {[regexp "^$pattern\\.(\\w+)(\\\\?\\\[|\\$|$)" $instance -> name]} {
    return $name
  }
  return ""
}
set source_pins {}
set capture_pins {}
foreach cell [all_registers -cells] {
  set instance [get_full_name $cell]
  if {[lsearch -exact $loop_sources [register_name $instance {u_solver\.g_lane\\?\[\d+\\?\]\.u_lane}]] >= 0} {
    lappend source_pins {*}[get_pins -quiet "$instance/CLK"]
  } elseif {[lsearch -exact $loop_captures [register_name $instance {u_solver}]] >= 0} {
    lappend capture_pins {*}[get_pins -quiet "$instance/D"]
  }
}
if {![llength $source_pins] || ![llength $capture_pins]} {
  error "clock limit: found [llength $source_pins] lane minimum and [llength $capture_pins] winner registers of the\
    row-step loop"
}

# Time the row-step loop from its sources to its captures, one path an end
set classes {sram_read row_step_loop port_budget other_logic}
# Ends within this much of zero count as near
set near [expr {[info exists ::env(LIMIT_NEAR)] && $::env(LIMIT_NEAR) ne "" ? $::env(LIMIT_NEAR) : 0.3}]
foreach class $classes {
  set worst($class) ""
  set where($class) ""
  set failing($class) 0
  set near_ends($class) 0
  set ends($class) 0
}
set loop_paths [find_timing_paths -from $source_pins -to $capture_pins -path_delay max -group_path_count 200000 \
  -endpoint_path_count 1 -sort_by_slack]
set loop_ends {}
foreach path_end $loop_paths {
  dict set loop_ends [get_full_name [get_property $path_end endpoint]] 1
}

# Sort the core clock's other setup ends into classes by their worst path
# An SRAM read is captured at the macro's data-out pins; port paths start or end at a port of the core clock. A
# capture register of the loop whose worst path comes from elsewhere joins the class of that path.
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [concat $loop_paths $paths] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk_core"} {
    continue
  }
  if {[lsearch -exact $loop_paths $path_end] >= 0} {
    set class row_step_loop
  } elseif {[dict exists $loop_ends $end] && [lsearch -exact $loop_sources [register_name [file dirname $start] \
    {u_solver\.g_lane\\?\[\d+\\?\]\.u_lane}]] >= 0} {
    continue
  } elseif {[string match *u_macro/*DOUT* $start]} {
    set class sram_read
  } elseif {[string first / $start] < 0 || [string first / $end] < 0} {
    set class port_budget
  } else {
    set class other_logic
  }
  set slack [get_property $path_end slack]
  incr ends($class)
  if {$slack < 0} {
    incr failing($class)
  } elseif {$slack < $near} {
    incr near_ends($class)
  }
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set where($class) "$start -> $end"
  }
}

# Write the worst slack of each class and the period at which it would reach zero
set report [open $::env(LIMIT_REPORT) w]
puts $report "core period [format %.4f $period] ns, [llength $paths] paths read, near means a slack below [format %.3f $near] ns"
puts $report "row-step loop: [llength $source_pins] lane minimum registers, [llength $capture_pins] winner register inputs, [llength $loop_paths] reached"
foreach class $classes {
  if {$worst($class) eq ""} {
    puts $report "$class\tnone"
    continue
  }
  # A port's budget is a share of the period, so only register paths keep their delay as the period shrinks
  if {$class eq "port_budget"} {
    set limit "budget scales"
  } else {
    set limit "zero at [format %.3f [expr {$period - $worst($class)}]] ns"
  }
  puts $report "$class\t[format %+.3f $worst($class)] ns\t$limit\t$ends($class) ends, $failing($class) failing, $near_ends($class) near\t$where($class)"
}
close $report
puts "clock limit: written to $::env(LIMIT_REPORT)"
