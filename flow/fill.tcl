# Row fill of the route stage, the route repair and the timing ECO
# Source after config.tcl and with the design read.

# Fill the free sites of the rows before a detailed route: decoupling cells first, fill cells in what they leave
# The decoupling cells carry Metal1 supply fingers across the cell, so the router then treats them as obstructions.
# On rows that already hold routed wires, the filler puts no decoupling cell where one would meet a wire, and fills
# that gap with fill cells, which carry only the rails.
proc fill_rows {} {
  global decap_cells fill_cells
  filler_placement [concat $decap_cells $fill_cells]
}

# Is the master a row spacer: a decoupling or a fill cell
proc is_spacer {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Sites of an empty gap of the given width that the filler gives decoupling cells: it takes the widest cell that
# fits, again and again
proc decap_reach {sites widths} {
  set taken 0
  foreach width [lsort -integer -decreasing $widths] {
    set count [expr {($sites - $taken) / $width}]
    incr taken [expr {$count * $width}]
  }
  return $taken
}

# Write the row fill of the design: count, area and share of the free sites that the decoupling cells take, by the
# supply pair of their rails, and the gaps where they do not stand: $(path) report, $(label) the stage
proc write_fill_report {path label} {
  global decap_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set decap_widths {}
  foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "fill: no master $name"
    }
    lappend decap_widths [expr {[$master getWidth] / $site_width}]
  }
  set smallest_decap [tcl::mathfunc::min {*}$decap_widths]

  # Every spacer by row, and the decoupling cells by supply pair
  set rows [dict create]
  set by_master [dict create]
  set by_pair [dict create]
  set pair_area [dict create]
  set pair_sites [dict create]
  set decap_sites 0
  set free_sites 0
  set decap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_spacer $master]} {
      continue
    }
    set name [$master getName]
    set sites [expr {[$master getWidth] / $site_width}]
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $sites [expr {$name in $decap_cells}]]
    dict incr by_master $name
    incr free_sites $sites
    if {$name in $decap_cells} {
      incr decap_sites $sites
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set decap_area [expr {$decap_area + $area}]
      set power ""
      set ground ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if {$net eq "NULL"} {
          continue
        }
        if {$type eq "POWER"} {
          set power [$net getName]
        } elseif {$type eq "GROUND"} {
          set ground [$net getName]
        }
      }
      if {$power eq "" || $ground eq ""} {
        error "fill: [$inst getName] has a rail without a supply net"
      }
      dict incr by_pair "$power/$ground"
      dict set pair_area "$power/$ground" [expr {[dict exists $pair_area "$power/$ground"] ?
        [dict get $pair_area "$power/$ground"] + $area : $area}]
      dict set pair_sites "$power/$ground" [expr {[dict exists $pair_sites "$power/$ground"] ?
        [dict get $pair_sites "$power/$ground"] + $sites : $sites}]
    }
  }
  if {$free_sites == 0} {
    error "fill: the rows hold no decoupling or fill cell"
  }

  # Gaps: runs of abutting spacers between cells; a gap of at least the smallest decoupling cell whose decoupling
  # cells take fewer sites than the filler gives an empty gap of its width lost room to a wire or a rule
  set narrow_gaps 0
  set narrow_sites 0
  set kept_out_gaps 0
  set kept_out_sites 0
  set kept_out_places {}
  dict for {y spacers} $rows {
    set spacers [lsort -integer -index 0 $spacers]
    set run_start ""
    set run_end ""
    set run_sites 0
    set run_decap 0
    foreach spacer [concat $spacers {{end 0 0}}] {
      lassign $spacer x sites decap
      if {$x ne "end" && $run_end ne "" && $x == $run_end} {
        incr run_sites $sites
        incr run_decap [expr {$decap ? $sites : 0}]
        set run_end [expr {$x + $sites * $site_width}]
        continue
      }
      if {$run_start ne ""} {
        if {$run_sites < $smallest_decap} {
          incr narrow_gaps
          incr narrow_sites $run_sites
        } else {
          set expected [decap_reach $run_sites $decap_widths]
          if {$run_decap < $expected} {
            incr kept_out_gaps
            incr kept_out_sites [expr {$expected - $run_decap}]
            if {[llength $kept_out_places] < 20} {
              lappend kept_out_places [format "(%.2f, %.2f) %d sites, %d in decoupling cells" \
                [expr {double($run_start) / $dbu}] [expr {double($y) / $dbu}] $run_sites $run_decap]
            }
          }
        }
      }
      if {$x eq "end"} {
        break
      }
      set run_start $x
      set run_end [expr {$x + $sites * $site_width}]
      set run_sites $sites
      set run_decap [expr {$decap ? $sites : 0}]
    }
  }

  set file [open $path w]
  puts $file "fill of the $label"
  puts $file "free sites\t$free_sites"
  puts $file "decoupling sites\t$decap_sites"
  puts $file [format "decoupling share of free sites\t%.2f %%" [expr {100.0 * $decap_sites / $free_sites}]]
  puts $file [format "decoupling area\t%.1f um2" $decap_area]
  foreach master [lsort [dict keys $by_master]] {
    puts $file "cells $master\t[dict get $by_master $master]"
  }
  dict for {pair count} $by_pair {
    puts $file [format "supply pair %s\t%d decoupling cells, %.1f um2, %.2f %% of free sites" $pair $count \
      [dict get $pair_area $pair] [expr {100.0 * [dict get $pair_sites $pair] / $free_sites}]]
  }
  puts $file "gaps under $smallest_decap sites\t$narrow_gaps gaps, $narrow_sites sites"
  puts $file "gaps with room kept from decoupling cells\t$kept_out_gaps gaps, $kept_out_sites sites"
  foreach place $kept_out_places {
    puts $file "kept out at\t$place"
  }
  close $file
  puts "fill: $label: [format %.2f [expr {100.0 * $decap_sites / $free_sites}]] % of $free_sites free sites in\
    decoupling cells ([format %.0f $decap_area] um2), $kept_out_sites sites of wide gaps kept out"
}
