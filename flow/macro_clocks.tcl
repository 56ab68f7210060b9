# Macro clock report: for each macro clock pin, its arrival against the registers that capture its read data, and
# the slack of its read paths and of its input side (address, write data, enables and masks), in one corner, with
# the read clock rule's bounds on the lead: the lower one at the slow corner, and at the fast corner the upper one,
# the lead at which the read paths' hold would fall to the hold margin
#
# Environment: MACRO_DEF, MACRO_SDC, MACRO_SPEF (the corner's parasitics), MACRO_CORNER (slow or fast),
# MACRO_PERIOD (core period, or empty for the SDC's own), MACRO_REPORT (TSV written), MACRO_REQUIRE_EARLY (1: fail
# when a read port's clock pin arrives later than the earliest register that captures its data; slow corner only),
# MACRO_REQUIRE_BOUNDS (1: fail when a read clock's lead lies outside the rule's bound of the corner),
# MACRO_HOLD_MARGIN (hold margin of the upper bound; empty for the settings' own).

source [file join [file dirname [info script]] config.tcl]
set corners [list $::env(MACRO_CORNER)]
source $flow_dir/views.tcl
source $flow_dir/macro_read.tcl
read_routed_timing $::env(MACRO_DEF) $::env(MACRO_SDC) $::env(MACRO_SPEF) \
  [expr {[info exists ::env(MACRO_PERIOD)] ? $::env(MACRO_PERIOD) : ""}]
set corner $::env(MACRO_CORNER)
set block [ord::get_db_block]
if {[info exists ::env(MACRO_HOLD_MARGIN)] && $::env(MACRO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(MACRO_HOLD_MARGIN)
}

proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set report [open $::env(MACRO_REPORT) w]
puts $report [join {macro pin clock arrival_ns capture_registers capture_min_ns capture_mean_ns lead_ns
  lead_min_ns lead_max_ns read_slack_ns input_slack_ns} "\t"]
set late {}
set beyond {}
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
  lassign {"" ""} lead_min lead_max
  if {$lead ne "" && $corner eq "slow" && $macro_clock_rule eq "read"} {
    set lead_min $macro_read_lead_min
  }
  if {$lead ne "" && $read_slack ne "" && $corner eq "fast"} {
    set lead_max [expr {$lead + $read_slack - $hold_margin}]
    if {$lead > $lead_max} {
      lappend beyond [format "%s leads by %.3f ns, over the %.3f ns at which its read paths keep %.3f ns of hold" \
        $pin_name $lead $lead_max $hold_margin]
    }
  }
  if {$lead_min ne "" && $lead < $lead_min} {
    lappend beyond [format "%s leads by %.3f ns, under the rule's %.3f ns" $pin_name $lead $lead_min]
  }
  puts $report [join [list $inst_name [[$iterm getMTerm] getName] $clock_name [show $arrival] $count \
    [show $capture_min] [show $capture_mean] [show $lead] [show $lead_min] [show $lead_max] [show $read_slack] \
    [show $input_slack]] "\t"]
}
close $report
puts "macro clocks: $read_ports read ports, [llength $late] clocked later than their capturing registers, at $corner"
foreach line $late {
  puts "macro clocks: $line"
}
if {[info exists ::env(MACRO_REQUIRE_EARLY)] && $::env(MACRO_REQUIRE_EARLY) eq "1" && [llength $late]} {
  error "macro clocks: [llength $late] read ports are clocked later than the registers that capture their data"
}
foreach line $beyond {
  puts "macro clocks: $line"
}
if {[info exists ::env(MACRO_REQUIRE_BOUNDS)] && $::env(MACRO_REQUIRE_BOUNDS) eq "1" && [llength $beyond]} {
  error "macro clocks: [llength $beyond] read clocks lie outside the read clock rule's bounds"
}
if {$read_ports == 0} {
  error "macro clocks: no read port found, so nothing was compared"
}
