# Kit views for every stage

read_lef $tech_lef
read_lef $cell_lef
# Macro LEF as sign-off reads it: the platform's copy where there is one
foreach master $macro_masters {
  read_lef [macro_lef $master]
}

# Slow corner for setup, fast corner for hold, macros in both
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
  }
}

set_thread_count $threads

# A routed layout for timing: its DEF, the constraints behind the built tree at a core period (empty for the SDC's
# own), and the given parasitics of the loaded corners
proc read_routed_timing {def sdc spef period} {
  read_def $def
  if {$period ne ""} {
    set ::core_period $period
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
