# Hand-off views of the routed block

source [file join [file dirname [info script]] config.tcl]
set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set revision $::env(HANDOFF_REVISION)

# Load one corner alone for a timing view, else the sign-off pair
# With several corners loaded, a view takes the slow corner's clock-to-output at the fast one too.
if {$view in $view_corners} {
  set corners [list $view]
}
source $flow_dir/views.tcl

# Read the DEF that sign-off judged
read_def $::env(HANDOFF_DEF)

if {$view eq "abstract"} {
  # Layout abstract
  write_abstract_lef -bloat_occupied_layers $handoff_dir/ora_top.lef

  # Netlist without the cells that have supply pins alone
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  puts "handoff: netlist leaves out [join $physical {, }]"
  write_verilog -remove_cells $physical $handoff_dir/ora_top.v
} elseif {$view in $view_corners} {
  # Wires as sign-off extracted them at this corner
  set spef $handoff_dir/ora_top_$cell_corner($view).spef
  if {![file exists $spef]} {
    error "handoff: sign-off extracted no parasitics at $cell_corner($view), so the $view view cannot be written"
  }
  read_spef $spef

  # Constraints of the revision without the driving cells, which would count into every arc of the view
  set view_sdc $handoff_dir/ora_top.$view.sdc
  set source [open $handoff_dir/ora_top.func.sdc]
  set target [open $view_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  file delete $view_sdc

  # Check the core period of the revision
  set period [get_property [get_clocks clk_core] period]
  if {$::env(HANDOFF_PERIOD) ne "" && abs($period - $::env(HANDOFF_PERIOD)) > 1e-4} {
    error "handoff: clk_core has a period of $period ns in the $revision constraints, not $::env(HANDOFF_PERIOD) ns"
  }
  puts "handoff: $revision $view view at a core period of $period ns"

  # Read the wires again, since the loads of the constraints came after them
  read_spef $spef
  write_timing_model -corner $view -library_name ora_top_${revision}_$view $handoff_dir/ora_top_$cell_corner($view).lib
} else {
  error "handoff: no view $view"
}
