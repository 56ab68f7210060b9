# Clock latency of every sink at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CLOCK_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macro_masters $::env(CLOCK_MACROS)
set_thread_count 1

# Read the views of the corner
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_def $::env(CLOCK_DEF)

# Extract the routed wires, or read given parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay is reported without the OCV derates of the constraints, which only widen the timing checks
unset_timing_derate

# Write every register and macro clock pin with its rising-edge latency
# A two-port macro counts as a register of both clocks, so each pin is filed under the clock that reaches it.
set report [open $::env(CLOCK_OUT) w]
foreach pin [all_registers -clock_pins] {
  set kind [expr {[get_property [$pin instance] ref_name] in $macro_masters ? "macro" : "register"}]
  foreach clock [get_property $pin clocks] {
    puts $report "[get_name $clock]\t$kind\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
  }
}
close $report
puts "clock latency: $corner written to $::env(CLOCK_OUT)"
