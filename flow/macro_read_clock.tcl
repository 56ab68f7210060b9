# Macro read clocks of the clock-tree stage (macro_clock_rule "read")
#
# A read path starts at a macro's clock pin and ends at the registers that capture its data-out pins. Each read
# port's clock pin is hung on the tree net whose arrival at the pin lies nearest a lead (macro_read_lead) ahead of
# the earliest of those registers, at the slow corner, and never later than that register. The lead must reach
# macro_read_lead_min at the slow corner and leave the read paths hold_margin of hold at the fast one. A port whose data-out
# pins reach no register (the camera side of the pixel buffer, which only writes) is hung by the mean rule.
# Sourced by flow/clock_tree.tcl, which gives it macro_read.tcl, tree_nets, sink_count and hang_by_mean, with the tree
# built and the macros' clock pins off it.

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Tree nets with room under the fanout limit that pass within reach of a pin, each {net arrival distance_um x y}:
# the pin of the net nearest the macro's clock pin (driver or load), its rising arrival at the slow corner, how far
# it lies from the clock pin, and where it lies (database units). A branch to the clock pin would leave the net's
# wiring near that pin.
proc read_clock_candidates {root iterm reach} {
  global clock_cluster_size dbu
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach net [tree_nets $root] {
    if {[$net getFirstOutput] eq "NULL" || [sink_count $net] >= $clock_cluster_size} {
      continue
    }
    set nearest ""
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        lassign [list $other $distance $x $y] nearest nearest_distance nearest_x nearest_y
      }
    }
    if {$nearest_distance > $reach} {
      continue
    }
    set arrival [rising_clock_arrival [iterm_name $nearest] slow]
    if {$arrival eq ""} {
      continue
    }
    lappend candidates [list $net $arrival $nearest_distance $nearest_x $nearest_y]
  }
  return $candidates
}

# Hang the read ports' clock pins, check each against its capturing registers, and move a pin that lands too late
# to an earlier net; the others by the mean rule
proc hang_read_clocks {macro_clock_pins} {
  global macro_read_lead macro_read_lead_min hold_margin
  # Wire and load delay from a net's nearest pin to a macro clock pin, per um, first guess; each pin then learns its
  # own. Nets are looked for within reach of the pin, so that the branch stays short and its slew low.
  set wire_per_um 0.0002
  set reach 250.0
  set max_slew 0.45
  set reads {}
  foreach entry $macro_clock_pins {
    lassign $entry iterm root clock
    set inst_name [[$iterm getInst] getName]
    set letter [string index [[$iterm getMTerm] getName] 0]
    set captures [read_capture_clock_pins $inst_name $letter]
    if {![llength $captures]} {
      puts "clock tree: [iterm_name $iterm] clocks no read data, so it is hung by the mean rule"
      hang_by_mean $iterm $root $clock
      continue
    }
    lappend reads [list $iterm $root $captures]
  }
  estimate_parasitics -placement
  set pending {}
  foreach read $reads {
    lassign $read iterm root captures
    lassign [arrival_range $captures slow] capture_min capture_mean count
    dict set pending [iterm_name $iterm] [list $iterm $root $captures $capture_min $wire_per_um {}]
  }
  # A net takes one macro clock pin at most: two macro pins on one branch slowed its edges past the slew bound
  set taken {}
  set buffered {}
  for {set attempt 1} {$attempt <= 6 && [dict size $pending]} {incr attempt} {
    # Connect each pending pin to the net whose estimated arrival is the latest one within its target
    dict for {name entry} $pending {
      lassign $entry iterm root captures capture_min per_um tried
      set target [expr {$capture_min - $macro_read_lead}]
      set best ""
      foreach candidate [read_clock_candidates $root $iterm $reach] {
        lassign $candidate net arrival distance
        if {[lsearch -exact $tried [$net getName]] >= 0 || [lsearch -exact $taken [$net getName]] >= 0} {
          continue
        }
        set estimate [expr {$arrival + $per_um * $distance}]
        if {$estimate > $target} {
          continue
        }
        if {$best eq "" || $estimate > $best_estimate + 0.001 ||
            (abs($estimate - $best_estimate) <= 0.001 && $distance < $best_distance)} {
          lassign [list $net $estimate $distance $arrival] best best_estimate best_distance best_arrival
        }
      }
      if {$best eq ""} {
        puts "clock tree: no net of [$root getName] within [format %.0f $reach] um reaches $name\
          [format %.3f $macro_read_lead] ns ahead of its capturing registers with its pin alone on it"
        dict set buffered $name $entry
        dict unset pending $name
        continue
      }
      $iterm connect $best
      lappend taken [$best getName]
      dict set pending $name [list $iterm $root $captures $capture_min $per_um [concat $tried [$best getName]] \
        $best $best_arrival $best_distance]
    }
    # Measure each pin and its capturing registers with the new loads
    estimate_parasitics -placement
    set next {}
    dict for {name entry} $pending {
      lassign $entry iterm root captures capture_min per_um tried net driver_arrival distance
      lassign [arrival_range $captures slow] capture_min capture_mean count
      set arrival [rising_clock_arrival $name slow]
      set slew [get_property [get_pins $name] slew_max]
      set lead [expr {$capture_min - $arrival}]
      set letter [string index [[$iterm getMTerm] getName] 0]
      set read_hold [worst_slack_of through [get_pins "[[$iterm getInst] getName]/${letter}_DOUT*"] min]
      set line [format "clock tree: %s on %s, %.1f um from its nearest pin, %.3f ns ahead of the earliest of its %d\
        capturing registers, slew %.3f ns, read hold %.3f ns (attempt %d)" $name [$net getName] $distance $lead \
        $count $slew $read_hold $attempt]
      if {$lead >= $macro_read_lead_min && $read_hold >= $hold_margin && $slew <= $max_slew} {
        puts $line
        continue
      }
      puts "$line: moved"
      set taken [lsearch -all -inline -not -exact $taken [$net getName]]
      $iterm disconnect
      # Learn this pin's wire delay per um from what was measured
      if {$distance > 1.0} {
        set per_um [expr {max($per_um, ($arrival - $driver_arrival) / $distance)}]
      }
      dict set next $name [list $iterm $root $captures $capture_min $per_um $tried]
    }
    set pending $next
  }
  # A buffer of its own drives the branch alone, so it may reach further for an early net, within the same slew bound
  set buffered [dict merge $buffered $pending]
  set buffered_reach 450.0
  dict for {name entry} $buffered {
    hang_buffered_read_clock $name $entry $buffered_reach $max_slew
  }
}

# Drive a read clock pin from its own clock buffer, placed at the tap of an early tree net, where no net near the pin
# can take it alone: every net that is early enough lies out of reach or carries so much load and wire that the
# branch's edge at the pin stays over the slew bound. The buffer's input puts a small load on the tree net, and its
# output drives the branch alone, so such buffers may share a net. The net is chosen for the lead with the buffer's
# delay, first estimated and then learnt from each try. The pin must reach the full lead on placement estimates,
# because the routed branch through the buffer came out later than estimated: the first such pin, accepted at
# 0.171 ns, led by 0.135 ns on sign-off's parasitics, under the lower bound.
proc hang_buffered_read_clock {name entry reach max_slew} {
  global macro_read_lead hold_margin clock_buffers
  lassign $entry iterm root captures
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set buffer_delay 0.08
  set tried {}
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    lassign [arrival_range $captures slow] capture_min capture_mean count
    set target [expr {$capture_min - $macro_read_lead}]
    set best ""
    foreach candidate [read_clock_candidates $root $iterm $reach] {
      lassign $candidate net arrival distance x y
      if {[lsearch -exact $tried [$net getName]] >= 0} {
        continue
      }
      set estimate [expr {$arrival + $buffer_delay}]
      if {$estimate > $target} {
        continue
      }
      if {$best eq "" || $estimate > $best_estimate + 0.001 ||
          (abs($estimate - $best_estimate) <= 0.001 && $distance < $best_distance)} {
        lassign [list $net $estimate $distance $x $y $arrival] best best_estimate best_distance best_x best_y \
          best_arrival
      }
    }
    if {$best eq ""} {
      error "clock tree: no net of [$root getName] within [format %.0f $reach] um reaches $name\
        [format %.3f $macro_read_lead] ns ahead of its capturing registers through a buffer of its own"
    }
    lappend tried [$best getName]

    # Place the buffer at the tap and hang the pin on its output
    set stem [string map {/ _ . _} $name]
    set buffer [odb::dbInst_create $block $master "${stem}_read_clock_buffer"]
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${stem}_read_clock"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $branch
    $iterm connect $branch

    # Measure the pin through the buffer
    estimate_parasitics -placement
    lassign [arrival_range $captures slow] capture_min capture_mean count
    set arrival [rising_clock_arrival $name slow]
    set slew [get_property [get_pins $name] slew_max]
    set input_slew [get_property [get_pins [$buffer getName]/A] slew_max]
    set lead [expr {$capture_min - $arrival}]
    set letter [string index [[$iterm getMTerm] getName] 0]
    set read_hold [worst_slack_of through [get_pins "[[$iterm getInst] getName]/${letter}_DOUT*"] min]
    set line [format "clock tree: %s on %s through its own %s, %.1f um from the tap, %.3f ns ahead of the earliest of\
      its %d capturing registers, slew %.3f ns (%.3f ns at the buffer's input), read hold %.3f ns (attempt %d)" \
      $name [$best getName] [$master getName] $best_distance $lead $count $slew $input_slew $read_hold $attempt]
    if {$lead >= $macro_read_lead && $read_hold >= $hold_margin && $slew <= $max_slew} {
      puts $line
      return
    }
    puts "$line: moved"

    # Take the buffer out again, and learn its delay
    set buffer_delay [expr {max($buffer_delay, $arrival - $best_arrival)}]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
  error "clock tree: $name found no net [format %.3f $macro_read_lead] ns ahead of its capturing registers through a\
    buffer of its own"
}
