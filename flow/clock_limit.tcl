# Core clock limit by path class

# Load the slow corner alone with sign-off's parasitics
source [file join [file dirname [info script]] config.tcl]
set corners {slow}
source $flow_dir/views.tcl
read_def $::env(LIMIT_DEF)
if {[info exists ::env(LIMIT_PERIOD)] && $::env(LIMIT_PERIOD) ne ""} {
  set ::core_period $::env(LIMIT_PERIOD)
}
set ::clock_tree_built 1
read_sdc $::env(LIMIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LIMIT_SPEF)
set period [get_property [get_clocks clk_core] period]

# Sort the core clock's setup ends into classes by their worst path
# An SRAM read is captured at the macro's data-out pins; the row-step loop runs from the lane minima through the
# merge into the solver's row broadcast; port paths start or end at a port of the core clock.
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
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk_core"} {
    continue
  }
  if {[string match *u_macro/*DOUT* $start]} {
    set class sram_read
  } elseif {[string match *u_lane.minimum_* $start] && [string match u_solver.* $end] && ![string match *u_lane* $end]} {
    set class row_step_loop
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
