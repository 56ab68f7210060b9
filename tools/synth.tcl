# Synthesis of ora_top

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, cells first for the time unit
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(SYNTH_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology and cell views for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $env(SYNTH_MACROS) {
  read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# Keep scan flops, hold cells and gates for layout
set_dont_use {
  sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_dont_use -unless_named sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Take the RTL's own assignment size unless a trial size is given
set size_override {}
if {$env(SYNTH_ASSIGN_SIZE) ne ""} {
  set size_override [list -G ASSIGN_SIZE=$env(SYNTH_ASSIGN_SIZE)]
}
# Take the design file's macros, such as the derivative's assignment size
set defines {}
foreach define $env(SYNTH_DEFINES) {
  lappend defines -D $define
}
read_slang -top $top {*}$size_override {*}$defines {*}$env(SYNTH_FILES)
link_design $top

# Keep instantiated clock gates, also those that are always on
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $env(SYNTH_NETLIST)
