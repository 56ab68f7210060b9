# Scan stitching by location

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/scan
file mkdir $stage_dir

read_db $build_dir/global_place/ora_top.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set inputs [list $clock_pin]
    }
    if {[llength $inputs] != 1} {
      error "scan stitch: cannot trace the clock through [$inst getName]"
    }
    set root [clock_root [[lindex $inputs 0] getNet]]
  }
  set clock_root_of($net) $root
  return $root
}

# Collect scan flops with clock, place and the flop each one feeds alone
proc json_name {name} {
  return "\"[string map {\\ \\\\ \" \\\"} $name]\""
}
set records {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set feeds ""
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL"} {
    set loads {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" \
        && [[lindex $loads 0] getInst] ne $inst && [$q_net getBTermCount] == 0} {
      set feeds [[[lindex $loads 0] getInst] getName]
    }
  }
  lappend records [format {{"name": %s, "domain": "%s", "x": %.3f, "y": %.3f, "feeds": %s}} \
    [json_name [$inst getName]] $domain $x $y [json_name $feeds]]
}
set chain_counts {}
foreach {clock count} $scan_chains {
  lappend chain_counts "\"$clock\": $count"
}
set facts [open $stage_dir/flops.json w]
puts $facts "{\"chains\": {[join $chain_counts {, }]},"
puts $facts " \"flops\": \[\n  [join $records ",\n  "]\n\]}"
close $facts

# Order the chains
puts [exec python3 $flow_dir/scan_chains.py $stage_dir/flops.json $stage_dir/chains.tcl $stage_dir/chains.json]
source $stage_dir/chains.tcl

# Join a port to a net, making the net if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# Stitch scan_in through the flops to scan_out
foreach chain $scan_chain_order {
  lassign $chain index clock names
  set previous [port_net "scan_in\[$index\]"]
  foreach name $names {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst]
  }

  # Free scan_out from its constant and drive it from the last flop
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
  puts "scan stitch: chain $index on $clock, [llength $names] flops"
}

write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
write_verilog $stage_dir/ora_top.v
