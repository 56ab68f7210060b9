// Occupancy imager and rearrangement assigner

// Assignment size of the build; the 64-site derivative's design file defines it
`ifndef ORA_ASSIGN_SIZE
`define ORA_ASSIGN_SIZE 48
`endif

module ora_top
  import ora_pkg::*;
#(
  parameter int ASSIGN_SIZE = `ORA_ASSIGN_SIZE
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cam,
  input  logic        rst_cam_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic [47:0] pix_data,

  output logic        mv_valid,
  output logic [31:0] mv_data,
  input  logic        mv_ready,

  input  logic        seq_start,
  output logic        seq_busy,
  output logic        seq_done,

  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Resets
  logic rst_core_sync_n;
  logic rst_cam_sync_n;
  logic rst_ring_sync_n;
  logic cam_in_core_sync_n;
  logic core_in_cam_sync_n;
  logic core_in_ring_sync_n;
  logic ring_in_core_sync_n;
  logic rst_cam_in_core_n;
  logic rst_core_in_cam_n;
  logic rst_core_in_ring_n;
  logic rst_ring_in_core_n;
  logic core_in_tables_sync_n;
  logic rst_core_tables_n;

  // Ring crossing
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_rdata;

  // Configuration and run status
  logic        config_full_run;
  ora_config_t config_registers;
  ora_config_t run_config;
  logic        run_start;
  logic        run_end;
  logic [7:1]  run_flags;
  logic [6:0]  result_n_src;
  logic [6:0]  result_n_tgt;
  logic [6:0]  result_pairs;
  logic        result_rows_are_sources;

  // Pixel beats
  logic        beat_valid;
  logic        beat_sof;
  logic        beat_eol;
  logic        beat_drop_before;
  logic [47:0] beat_data;
  logic [15:0] drop_count;
  logic        pixel_ready;

  // Imager
  logic        img_arm;
  logic        img_done;
  logic [2:0]  img_status;
  logic        thr_read;
  logic [8:0]  thr_addr;
  logic [31:0] thr_data;
  logic        sum_write;
  logic [9:0]  sum_site;
  logic [15:0] sum_value;
  logic        occ_clear;
  logic        occ_we;
  logic [9:0]  occ_site;
  logic        occ_bit;

  // Register access to the tables and maps
  logic        tbl_req;
  logic        tbl_we;
  logic        tbl_sel;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        tmap_we;
  logic [4:0]  tmap_row;
  logic [31:0] tmap_wdata;
  logic [4:0]  tmap_reg_rd_row;
  logic [31:0] tmap_reg_rd_data;
  logic [4:0]  occ_reg_rd_row;
  logic [31:0] occ_reg_rd_data;

  // Compaction
  logic                      cmp_start;
  logic                      cmp_done;
  logic [4:0]                occ_cmp_rd_row;
  logic [31:0]               occ_cmp_rd_data;
  logic [4:0]                tmap_cmp_rd_row;
  logic [31:0]               tmap_cmp_rd_data;
  logic [ASSIGN_SIZE*10-1:0] row_coord;
  logic [ASSIGN_SIZE*10-1:0] col_coord;
  logic [6:0]                n_rows;
  logic [6:0]                n_cols;
  logic                      rows_are_sources;
  logic [6:0]                n_src;
  logic [6:0]                n_tgt;
  logic                      src_overflow;
  logic                      tgt_overflow;

  // Solve and emission
  logic       slv_start;
  logic       slv_done;
  logic       em_start;
  logic       em_done;
  logic       pair_valid;
  logic [5:0] pair_row;
  logic [5:0] pair_col;
  logic       pair_last;
  logic       pair_ready;

  // Synchronize each reset in its own domain
  ora_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  ora_reset_sync u_cam_reset (
    .clk       (clk_cam),
    .rst_n_in  (rst_cam_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_cam_sync_n)
  );

  ora_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_ring_sync_n)
  );

  // Copy each foreign reset into the domains that it clears
  ora_sync #(.RESET_VALUE(1'b0)) u_cam_in_core (
    .clk   (clk_core),
    .rst_n (rst_core_tables_n),
    .d     (rst_cam_n),
    .q     (cam_in_core_sync_n)
  );

  ora_sync #(.RESET_VALUE(1'b0)) u_core_in_cam (
    .clk   (clk_cam),
    .rst_n (rst_cam_sync_n),
    .d     (rst_core_n),
    .q     (core_in_cam_sync_n)
  );

  // Left out of the ring reset, so that the copy is valid when the ring node
  // leaves reset; the ring reset's minimum length fills both stages first
  ora_sync #(.RESET_VALUE(1'b0)) u_core_in_ring (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_in_ring_sync_n)
  );

  ora_sync #(.RESET_VALUE(1'b0)) u_ring_in_core (
    .clk   (clk_core),
    .rst_n (rst_core_tables_n),
    .d     (rst_ring_n),
    .q     (ring_in_core_sync_n)
  );

  // The site tables' SRAMs keep their words through every reset. The registers at their
  // pins take this copy as a synchronous clear, and the logic that feeds them takes it as
  // its reset, so the core reset reaches all of them in step with clk_core. An access that
  // has started then finishes, and none is formed from a partly cleared state.
  ora_sync #(.RESET_VALUE(1'b0)) u_core_in_tables (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_in_tables_sync_n)
  );

  // Take the reset ports directly in scan
  assign rst_core_tables_n = scan_mode ? rst_core_n : core_in_tables_sync_n;
  assign rst_cam_in_core_n = scan_mode ? rst_cam_n : cam_in_core_sync_n;
  assign rst_core_in_cam_n = scan_mode ? rst_core_n : core_in_cam_sync_n;
  assign rst_core_in_ring_n = scan_mode ? rst_core_n : core_in_ring_sync_n;
  assign rst_ring_in_core_n = scan_mode ? rst_ring_n : ring_in_core_sync_n;

  // Register ring
  ora_ring_node #(
    .RING_NODE_ID (RING_NODE_ID_DEFAULT)
  ) u_ring_node (
    .clk             (clk_ring),
    .rst_n           (rst_ring_sync_n),
    .core_active     (rst_core_in_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sop     (ring_in_sop),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sop    (ring_out_sop),
    .ring_out_data   (ring_out_data),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  ora_regs #(
    .ASSIGN_SIZE (ASSIGN_SIZE)
  ) u_regs (
    .clk                     (clk_core),
    .rst_n                   (rst_core_tables_n),
    .ring_active             (rst_ring_in_core_n),
    .request_toggle          (request_toggle),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_wdata           (request_wdata),
    .response_toggle         (response_toggle),
    .response_error          (response_error),
    .response_rdata          (response_rdata),
    .config_full_run         (config_full_run),
    .config_registers        (config_registers),
    .seq_busy                (seq_busy),
    .run_start               (run_start),
    .run_end                 (run_end),
    .run_flags               (run_flags),
    .result_n_src            (result_n_src),
    .result_n_tgt            (result_n_tgt),
    .result_pairs            (result_pairs),
    .result_rows_are_sources (result_rows_are_sources),
    .drop_count              (drop_count),
    .tmap_we                 (tmap_we),
    .tmap_row                (tmap_row),
    .tmap_wdata              (tmap_wdata),
    .tmap_rd_row             (tmap_reg_rd_row),
    .tmap_rd_data            (tmap_reg_rd_data),
    .occ_rd_row              (occ_reg_rd_row),
    .occ_rd_data             (occ_reg_rd_data),
    .tbl_req                 (tbl_req),
    .tbl_we                  (tbl_we),
    .tbl_sel                 (tbl_sel),
    .tbl_addr                (tbl_addr),
    .tbl_wdata               (tbl_wdata),
    .tbl_ack                 (tbl_ack),
    .tbl_rdata               (tbl_rdata)
  );

  // Run sequencing
  ora_control u_control (
    .clk                     (clk_core),
    .rst_n                   (rst_core_sync_n),
    .pixel_ready             (pixel_ready),
    .seq_start               (seq_start),
    .seq_busy                (seq_busy),
    .seq_done                (seq_done),
    .config_full_run         (config_full_run),
    .config_registers        (config_registers),
    .run_config              (run_config),
    .img_arm                 (img_arm),
    .img_done                (img_done),
    .img_status              (img_status),
    .cmp_start               (cmp_start),
    .cmp_done                (cmp_done),
    .n_rows                  (n_rows),
    .rows_are_sources        (rows_are_sources),
    .n_src                   (n_src),
    .n_tgt                   (n_tgt),
    .src_overflow            (src_overflow),
    .tgt_overflow            (tgt_overflow),
    .slv_start               (slv_start),
    .slv_done                (slv_done),
    .em_start                (em_start),
    .em_done                 (em_done),
    .run_start               (run_start),
    .run_end                 (run_end),
    .run_flags               (run_flags),
    .result_n_src            (result_n_src),
    .result_n_tgt            (result_n_tgt),
    .result_pairs            (result_pairs),
    .result_rows_are_sources (result_rows_are_sources)
  );

  // Pixel path
  ora_pixel_buffer u_pixel_buffer (
    .clk_cam           (clk_cam),
    .rst_cam_n         (rst_cam_sync_n),
    .rst_core_in_cam_n (rst_core_in_cam_n),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_eol           (pix_eol),
    .pix_data          (pix_data),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_tables_n),
    .rst_cam_in_core_n (rst_cam_in_core_n),
    .beat_valid        (beat_valid),
    .beat_sof          (beat_sof),
    .beat_eol          (beat_eol),
    .beat_drop_before  (beat_drop_before),
    .beat_data         (beat_data),
    .drop_count        (drop_count),
    .pixel_ready       (pixel_ready)
  );

  ora_imager u_imager (
    .clk               (clk_core),
    .rst_n             (rst_core_tables_n),
    .rst_cam_in_core_n (rst_cam_in_core_n),
    .table_clear_n     (rst_core_tables_n),
    .scan_en           (scan_en),
    .img_arm           (img_arm),
    .img_done          (img_done),
    .img_status        (img_status),
    .cfg_x0            (run_config.origin_x),
    .cfg_y0            (run_config.origin_y),
    .cfg_pitch_x       (run_config.pitch_x),
    .cfg_pitch_y       (run_config.pitch_y),
    .cfg_roi_width_m1  (run_config.roi_width_m1),
    .cfg_roi_height_m1 (run_config.roi_height_m1),
    .beat_valid        (beat_valid),
    .beat_sof          (beat_sof),
    .beat_eol          (beat_eol),
    .beat_drop_before  (beat_drop_before),
    .beat_data         (beat_data),
    .thr_read          (thr_read),
    .thr_addr          (thr_addr),
    .thr_data          (thr_data),
    .sum_write         (sum_write),
    .sum_site          (sum_site),
    .sum_value         (sum_value),
    .occ_clear         (occ_clear),
    .occ_we            (occ_we),
    .occ_site          (occ_site),
    .occ_bit           (occ_bit)
  );

  ora_site_table u_site_table (
    .clk       (clk_core),
    .clear_n   (rst_core_tables_n),
    .thr_read  (thr_read),
    .thr_addr  (thr_addr),
    .thr_data  (thr_data),
    .sum_write (sum_write),
    .sum_site  (sum_site),
    .sum_value (sum_value),
    .tbl_req   (tbl_req),
    .tbl_we    (tbl_we),
    .tbl_sel   (tbl_sel),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (tbl_ack),
    .tbl_rdata (tbl_rdata)
  );

  // Maps
  ora_occupancy_map u_occupancy_map (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .occ_clear   (occ_clear),
    .occ_we      (occ_we),
    .occ_site    (occ_site),
    .occ_bit     (occ_bit),
    .compactor_rd_row  (occ_cmp_rd_row),
    .compactor_rd_data (occ_cmp_rd_data),
    .register_rd_row   (occ_reg_rd_row),
    .register_rd_data  (occ_reg_rd_data)
  );

  ora_target_map u_target_map (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .write_enable      (tmap_we),
    .write_row         (tmap_row),
    .write_data        (tmap_wdata),
    .compactor_rd_row  (tmap_cmp_rd_row),
    .compactor_rd_data (tmap_cmp_rd_data),
    .register_rd_row   (tmap_reg_rd_row),
    .register_rd_data  (tmap_reg_rd_data)
  );

  // Assignment
  ora_compactor #(
    .ASSIGN_SIZE (ASSIGN_SIZE)
  ) u_compactor (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .cmp_start        (cmp_start),
    .cmp_done         (cmp_done),
    .window_row_min   (run_config.row_min),
    .window_row_max   (run_config.row_max),
    .window_col_min   (run_config.col_min),
    .window_col_max   (run_config.col_max),
    .occ_rd_row       (occ_cmp_rd_row),
    .occ_rd_data      (occ_cmp_rd_data),
    .tmap_rd_row      (tmap_cmp_rd_row),
    .tmap_rd_data     (tmap_cmp_rd_data),
    .row_coord        (row_coord),
    .col_coord        (col_coord),
    .n_rows           (n_rows),
    .n_cols           (n_cols),
    .rows_are_sources (rows_are_sources),
    .n_src            (n_src),
    .n_tgt            (n_tgt),
    .src_overflow     (src_overflow),
    .tgt_overflow     (tgt_overflow)
  );

  ora_solver #(
    .ASSIGN_SIZE (ASSIGN_SIZE)
  ) u_solver (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_en    (scan_en),
    .slv_start  (slv_start),
    .slv_done   (slv_done),
    .row_coord  (row_coord),
    .col_coord  (col_coord),
    .n_rows     (n_rows),
    .n_cols     (n_cols),
    .pair_valid (pair_valid),
    .pair_row   (pair_row),
    .pair_col   (pair_col),
    .pair_last  (pair_last),
    .pair_ready (pair_ready)
  );

  ora_move_emitter #(
    .ASSIGN_SIZE (ASSIGN_SIZE)
  ) u_move_emitter (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .em_start         (em_start),
    .em_done          (em_done),
    .row_coord        (row_coord),
    .col_coord        (col_coord),
    .n_rows           (n_rows),
    .rows_are_sources (rows_are_sources),
    .pair_valid       (pair_valid),
    .pair_row         (pair_row),
    .pair_col         (pair_col),
    .pair_last        (pair_last),
    .pair_ready       (pair_ready),
    .mv_valid         (mv_valid),
    .mv_data          (mv_data),
    .mv_ready         (mv_ready)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 10'd0;

endmodule
