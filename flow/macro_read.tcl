# Queries on the macros' clock pins and the registers that capture their read data
# Sourced by the clock-tree stage of the 130 MHz grade and by the macro clock report.

# Each macro clock pin: {iterm port_letter}, where the port letter names the pins of the same port (A_ or B_)
proc macro_clock_iterms {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp {^([AB])_CLK$} $name -> letter]} {
        lappend found [list $iterm $letter]
      }
    }
  }
  return $found
}

# Clock pins of the registers that capture a port's read data, by the data-out pins' fan-out
proc read_capture_clock_pins {inst_name letter} {
  set outputs [get_pins -quiet "$inst_name/${letter}_DOUT*"]
  set clock_pins {}
  if {![llength $outputs]} {
    return $clock_pins
  }
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $end]]
    set pin [get_pins -quiet "$cell/CLK"]
    if {[llength $pin] && [lsearch -exact $clock_pins [get_full_name $pin]] < 0} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  return $clock_pins
}

# Rising clock arrival at a pin, midway between early and late, in one scene (corner)
proc rising_clock_arrival {pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin_name]]
  if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Name of the clock whose rising edge reaches a pin, or - when none does
proc rising_clock_name {pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin_name]]
  if {[regexp {\((\S+) \^\) r \S+:\S+} $text -> clock]} {
    return $clock
  }
  return "-"
}

# Earliest and mean arrival of a list of clock pins in one scene; empty when none is clocked
proc arrival_range {pin_names scene} {
  set times {}
  foreach pin $pin_names {
    set arrival [rising_clock_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    return {}
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [llength $times]]
}

# Worst slack of the paths through or to a list of pins; empty when no path is constrained
proc worst_slack_of {kind pins delay} {
  if {![llength $pins]} {
    return ""
  }
  set paths [find_timing_paths -$kind $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
