# Power grid stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
set stage_dir $build_dir/pdn
file mkdir $stage_dir

read_db $build_dir/floorplan/ora_top.odb
read_sdc $sdc_file

# Supply nets of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with block pins on TopMetal1
# Metal5 straps stay over the macros: over rows they would only cut the rails' via stacks to TopMetal1.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Macro grid: Metal5 straps over the Metal4 supply pins
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer Metal5 -width $strap_metal5_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/ora_top.odb
write_def $stage_dir/ora_top.def
