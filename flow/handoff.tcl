# Hand-off views of the routed block

source [file join [file dirname [info script]] config.tcl]
set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Load one corner alone for a timing view, else the sign-off pair
# With several corners loaded, a view takes the slow corner's clock-to-output at the fast one too.
if {$view in $view_corners} {
  set corners [list $view]
}
source $flow_dir/views.tcl
read_db $build_dir/final/ora_top.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

if {$view in $view_corners} {
  # Constraints without the driving cells, which would count into every arc of the view
  set view_sdc $handoff_dir/ora_top.$view.sdc
  set source [open $sdc_file]
  set target [open $view_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  file delete $view_sdc

  # Timing view of one corner on extracted wires
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  write_timing_model -corner $view -library_name ora_top_$view $handoff_dir/ora_top_$view.lib
} else {
  # Layout abstract, netlist, parasitics and constraints as the layout resolves them
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_abstract_lef -bloat_occupied_layers $handoff_dir/ora_top.lef
  write_verilog $handoff_dir/ora_top.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/ora_top.spef
  write_sdc $handoff_dir/ora_top.sdc
}
