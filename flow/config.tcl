# Layout settings for ora_top

# Design and inputs
set design ora_top
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)

# Kit views, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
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

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.3
set hold_margin 0.1

# Fill cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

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
