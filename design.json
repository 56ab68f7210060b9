{
  "top": "ora_top",
  "files": [
    "rtl/ora_pkg.sv",
    "rtl/ora_sync.sv",
    "rtl/ora_reset_sync.sv",
    "rtl/ora_clock_gate.sv",
    "rtl/ora_sram_2p_512x32.sv",
    "rtl/ora_sram_1p_512x32.sv",
    "rtl/ora_sram_1p_512x16.sv",
    "rtl/ora_sram_1p_64x64.sv",
    "rtl/ora_sram_1p_256x32.sv",
    "rtl/ora_pixel_buffer.sv",
    "rtl/ora_imager.sv",
    "rtl/ora_site_table.sv",
    "rtl/ora_occupancy_map.sv",
    "rtl/ora_target_map.sv",
    "rtl/ora_compactor.sv",
    "rtl/ora_cost_bank.sv",
    "rtl/ora_solver_lane.sv",
    "rtl/ora_solver.sv",
    "rtl/ora_move_emitter.sv",
    "rtl/ora_ring_node.sv",
    "rtl/ora_regs.sv",
    "rtl/ora_control.sv",
    "rtl/ora_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.0909, "target_ns": 9.0909},
    {"port": "clk_cam", "period_ns": 11.7647, "target_ns": 11.7647},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cam_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ora_tb",
    "files": ["tb/ora_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst_solve",
      "+test=ingest",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=run_ends",
      "+test=masking",
      "+test=frame_errors",
      "+test=regions",
      "+test=ties",
      "+test=ring",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ora_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/ora_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
