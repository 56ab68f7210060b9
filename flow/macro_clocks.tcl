# Macro clock report: for each macro clock pin, its arrival against the registers that capture its read data, and
# the slack of its read paths and of its input side (address, write data, enables and masks), in one corner
#
# Environment: MACRO_DEF, MACRO_SDC, MACRO_SPEF (the corner's parasitics), MACRO_CORNER (slow or fast),
# MACRO_PERIOD (core period, or empty for the SDC's own), MACRO_REPORT (TSV written), MACRO_REQUIRE_EARLY (1: fail
# when a read port's clock pin arrives later than the earliest register that captures its data; slow corner only).

source [file join [file dirname [info script]] config.tcl]
set corners [list $::env(MACRO_CORNER)]
source $flow_dir/views.tcl
source $flow_dir/macro_read.tcl
read_def $::env(MACRO_DEF)
if {[info exists ::env(MACRO_PERIOD)] && $::env(MACRO_PERIOD) ne ""} {
  set ::core_period $::env(MACRO_PERIOD)
}
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SPEF)
set corner $::env(MACRO_CORNER)
set block [ord::get_db_block]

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

proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set report [open $::env(MACRO_REPORT) w]
puts $report [join {macro pin clock arrival_ns capture_registers capture_min_ns capture_mean_ns lead_ns
  read_slack_ns input_slack_ns} "\t"]
set late {}
set read_ports 0
set delay [expr {$corner eq "fast" ? "min" : "max"}]
foreach entry [macro_clock_iterms $block] {
  lassign $entry iterm letter
  set inst_name [[$iterm getInst] getName]
  set pin_name $inst_name/[[$iterm getMTerm] getName]
  set clock_name [rising_clock_name $pin_name $corner]
  set arrival [rising_clock_arrival $pin_name $corner]
  set captures [read_capture_clock_pins $inst_name $letter]
  set range [arrival_range $captures $corner]
  set lead ""
  if {[llength $range] && $arrival ne ""} {
    incr read_ports
    lassign $range capture_min capture_mean count
    set lead [expr {$capture_min - $arrival}]
    if {$lead < 0} {
      lappend late [format "%s arrives %.3f ns after the earliest capturing register" $pin_name [expr {-$lead}]]
    }
  } else {
    lassign {"" "" 0} capture_min capture_mean count
  }
  set read_slack [worst_slack_of through [get_pins -quiet "$inst_name/${letter}_DOUT*"] $delay]
  set inputs {}
  foreach kind {ADDR DIN MEN WEN REN BM} {
    lappend inputs {*}[get_pins -quiet "$inst_name/${letter}_${kind}*"]
  }
  set input_slack [worst_slack_of to $inputs $delay]
  puts $report [join [list $inst_name [[$iterm getMTerm] getName] $clock_name [show $arrival] $count \
    [show $capture_min] [show $capture_mean] [show $lead] [show $read_slack] [show $input_slack]] "\t"]
}
close $report
puts "macro clocks: $read_ports read ports, [llength $late] clocked later than their capturing registers, at $corner"
foreach line $late {
  puts "macro clocks: $line"
}
if {[info exists ::env(MACRO_REQUIRE_EARLY)] && $::env(MACRO_REQUIRE_EARLY) eq "1" && [llength $late]} {
  error "macro clocks: [llength $late] read ports are clocked later than the registers that capture their data"
}
if {$read_ports == 0} {
  error "macro clocks: no read port found, so nothing was compared"
}
