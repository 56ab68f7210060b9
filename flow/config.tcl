# Layout settings for ora_top

# Design and inputs
set design ora_top
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
# Scan shift constraints, whose hold at the fast corner every stage from the clock tree on repairs beside the
# functional constraints (flow/modes.tcl)
set shift_sdc_file [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) :
  "$root_dir/constraints/ora_top.shift.sdc"}]
# Power-grid database that global placement starts from: the build's own, or the base's for a speed grade
set pdn_db [expr {[info exists ::env(FLOW_PDN_DB)] && $::env(FLOW_PDN_DB) ne "" ? $::env(FLOW_PDN_DB) :
  "$build_dir/pdn/ora_top.odb"}]

# Kit views, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Take the platform's technology and cell LEF, as sign-off does, so that via rule names agree
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# Timing corners: slow for setup, fast for hold, by Liberty file suffix
set corners {slow fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set cell_corner(typ) typ_1p20V_25C
set macro_corner(typ) typ_1p20V_25C
set view_corners {slow typ fast}
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner(slow).lib
set macro_masters {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
# Take a macro's LEF from the platform where it has one, else from the kit
proc macro_lef {master} {
  global platform_dir kit
  set local $platform_dir/lef/$master.lef
  if {[file exists $local]} {
    return $local
  }
  return $kit/sg13g2_sram/lef/$master.lef
}
set site CoreSite
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Cells that layout must not add
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_dfrbp* sg13g2_fill* sg13g2_decap*
}

# Floorplan
set die_aspect 1.4
set core_inset 35.0
set utilization 0.56

# Outline fixed at RTL freeze: 411 rows of 4,590 sites give a 2,273.2 x 1,623.58 um die (1.4001:1)
# whose core holds the frozen scan-inserted netlist at 55.8% starting utilization
set core_rows 411
set core_sites 4590
set macro_halo 20.0
set min_bank_gap 20.0
set min_pin_edge_gap 40.0
set pixel_channel_bottom 820.0
set pixel_channel_top 920.0
set mouth_depth 40.0

# Scan twins of the plain flops
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}

# Pin sides by port pattern
set pins_west {pix_* clk_cam rst_cam_n}
set pins_east {mv_*}
set pins_north {clk_core rst_core_n clk_ring rst_ring_n seq_* ring_* scan_*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Routing layers and tracks
set signal_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Lowest layer of detailed routes: Metal1 holds only the vias onto the cells' pins. With the rows full of
# decoupling cells, whose supply fingers cross Metal1, routes there gave the router 16,939 faults in its first pass
# against 339 from Metal2 up, at the same wire length (base, release 1.3 trial); and a Metal1 route of the grade's
# first build had run beside its own pin, which sign-off's routing check misread as a spacing error.
set detail_route_bottom_layer Metal2

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 120
set clock_max_skew 0.3
set hold_margin 0.1
set routed_hold_margin 0.03

# Row fill: the kit's decoupling cells (7 and 4 sites wide) in the free sites before each detailed route, where they
# fit and no wire runs, and fill cells in the rest (flow/fill.tcl). The filler takes the widest cell that fits, so the
# 8-site fill cell would take the place of the 7-site decoupling cell, and the 4-site one ties with the other:
# both are left out.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Antenna repair: margin below the ratios in percent, and rounds on detailed routes
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 4

# Global routing capacity kept back by layer
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Power grid
set rail_width 0.44
set strap_metal5_width 2.2
set macro_strap_pitch 12.0
set strap_top_width 2.2
set strap_top_pitch 75.6
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5

# Scan chains by clock
set scan_chains {clk_core 8 clk_cam 1 clk_ring 1}

# Placement
set place_density 0.60
set place_seed 1

# Cells that keep one free site on each side
# The router reaches the output pin of a turned sg13g2_or2_1 with Metal1 that ends 0.1 um past the cell edge, too
# close to the next cell's Metal1.
set padded_masters {sg13g2_or2_1}

# Speed grades
# The base (110 MHz, release 1.0) sets no grade. The 130 MHz grade (FLOW_GRADE=130) takes the base's netlist,
# floorplan, pins and power grid and lays out the rest at its own core period; each setting below that differs
# from the base says why.
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
# Macro clock pins: "mean" hangs each on a nearby leaf whose arrival lies nearest the registers' mean; "read" hangs
# each read port's clock pin on a tree net that reaches it a lead ahead of the earliest register that captures its
# read data, and a port with no read data by the mean rule.
set macro_clock_rule mean
set macro_read_lead 0.0
set macro_read_lead_min 0.0
if {$grade eq "130"} {
  # The core period of the grade, which every stage's constraints then take
  set ::core_period 7.6923
  # The SRAM read binds: a read path is the macro's clock-to-output (6.96 ns at the slow corner for the two-port
  # macros) captured straight into a register, and the base hung the read clocks up to 0.13 ns later than the
  # capturing registers. The input side of every macro has over 3.4 ns of setup slack at 7.6923 ns and gains hold
  # from an earlier macro clock, so the read clocks are hung 0.2 ns ahead of their capturing registers, which gives
  # the read paths about the margin of the next path classes (release-1.0 base at 7.6923 ns: row-step loop +0.26,
  # other logic +0.30 ns).
  set macro_clock_rule read
  set macro_read_lead 0.2
  # Bounds of each lead. From below, 0.15 ns at the slow corner, so that the read paths keep most of the planned
  # margin. From above, the lead at which the read paths' hold at the fast corner would fall to the hold margin,
  # since an earlier macro clock brings its read data out earlier. The input side's hold does not bound the lead
  # from above: an earlier macro clock gives the input side more hold and less setup, and its setup slack
  # (over 3.5 ns) lies far beyond.
  set macro_read_lead_min 0.15
} elseif {$grade ne ""} {
  error "config: no speed grade $grade; the grades are the base (none) and 130"
}

# Assignment-size derivative
# The base and its speed grade are the 48-site design. The 64-site derivative (FLOW_VARIANT=n64) lays out its own
# netlist in its own outline by the same rules; each setting below that differs from the base says why.
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : ""}]
if {$variant eq "n64"} {
  # Outline fixed before the first route: 421 rows of 4,700 sites give a 2,326.00 x 1,661.38 um die (1.4000:1)
  # whose core holds the derivative's scan-inserted netlist at 55.9% starting utilization
  set core_rows 421
  set core_sites 4700
  # Pins keep the base's edges, order, layers and sizes, each at its base distance along the edge from the die's
  # lower left corner, read from the base's floorplan
  set pin_order_def $::env(FLOW_PIN_ORDER_DEF)
} elseif {$variant ne ""} {
  error "config: no variant $variant; the variants are the base (none) and n64"
}
if {$variant ne "" && $grade ne ""} {
  error "config: the speed grade $grade is a grade of the base, not of the variant $variant"
}
