// Camera front end unit testbench

`timescale 1ns/1ps

module frontend_tb;
  import ora_pkg::*;

  localparam real CAM_PERIOD = 11.7647;
  localparam real CORE_PERIOD = 9.0909;
  localparam real CAM_RESET_MIN = 48.0;
  localparam real CORE_RESET_MIN = 160.0;
  localparam int  DONE_LIMIT = 400000;

  // Clocks, with periods that a test may change
  real  cam_period = CAM_PERIOD;
  real  core_period = CORE_PERIOD;
  real  cam_phase = 2.7;
  logic clk_cam = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    int seed_value;
    if ($value$plusargs("seed=%d", seed_value)) begin
      cam_phase = 0.5 + real'(seed_value % 17) * 0.61;
    end
    #(cam_phase);
    forever begin
      #(cam_period / 2.0);
      clk_cam = !clk_cam;
    end
  end

  always begin
    #(core_period / 2.0);
    clk_core = !clk_core;
  end

  longint cam_edges = 0;
  longint core_edges = 0;

  always @(posedge clk_cam) begin
    cam_edges <= cam_edges + 1;
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  // Reset pins and their synchronizers, as the top builds them
  logic rst_cam_pin = 1'b0;
  logic rst_core_pin = 1'b0;
  logic rst_cam_n;
  logic rst_core_n;
  logic rst_cam_in_core_n;
  logic rst_core_in_cam_n;
  logic rst_core_tables_n;
  logic scan_en = 1'b0;

  ora_reset_sync u_cam_reset (
    .clk       (clk_cam),
    .rst_n_in  (rst_cam_pin),
    .scan_mode (1'b0),
    .rst_n_out (rst_cam_n)
  );

  ora_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_pin),
    .scan_mode (1'b0),
    .rst_n_out (rst_core_n)
  );

  // Wire delay of the camera reset to the core side, up to one core period in the reset tests
  real  cam_reset_skew = 0.0;
  logic rst_cam_pin_core = 1'b0;

  always @(rst_cam_pin) begin
    rst_cam_pin_core <= #(cam_reset_skew) rst_cam_pin;
  end

  ora_sync u_cam_in_core (
    .clk   (clk_core),
    .rst_n (rst_core_tables_n),
    .d     (rst_cam_pin_core),
    .q     (rst_cam_in_core_n)
  );

  ora_sync u_core_in_tables (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_pin),
    .q     (rst_core_tables_n)
  );

  ora_sync u_core_in_cam (
    .clk   (clk_cam),
    .rst_n (rst_cam_n),
    .d     (rst_core_pin),
    .q     (rst_core_in_cam_n)
  );

  // Camera pins
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic [47:0] pix_data = 48'd0;

  // Unit interfaces
  logic        beat_valid;
  logic        beat_sof;
  logic        beat_eol;
  logic        beat_drop_before;
  logic [47:0] beat_data;
  logic [15:0] drop_count;
  logic        pixel_ready;
  logic        img_arm = 1'b0;
  logic        img_done;
  logic [2:0]  img_status;
  logic [11:0] cfg_x0 = 12'd0;
  logic [11:0] cfg_y0 = 12'd0;
  logic [5:0]  cfg_pitch_x = 6'd16;
  logic [5:0]  cfg_pitch_y = 6'd8;
  logic [1:0]  cfg_roi_width_m1 = 2'd1;
  logic [1:0]  cfg_roi_height_m1 = 2'd1;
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
  logic        tbl_req = 1'b0;
  logic        tbl_we = 1'b0;
  logic        tbl_sel = 1'b0;
  logic [8:0]  tbl_addr = 9'd0;
  logic [31:0] tbl_wdata = 32'd0;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic [4:0]  compactor_rd_row = 5'd0;
  logic [31:0] compactor_rd_data;
  logic [4:0]  register_rd_row = 5'd0;
  logic [31:0] register_rd_data;

  // Units under test
  ora_pixel_buffer u_buffer (
    .clk_cam           (clk_cam),
    .rst_cam_n         (rst_cam_n),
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
    .cfg_x0            (cfg_x0),
    .cfg_y0            (cfg_y0),
    .cfg_pitch_x       (cfg_pitch_x),
    .cfg_pitch_y       (cfg_pitch_y),
    .cfg_roi_width_m1  (cfg_roi_width_m1),
    .cfg_roi_height_m1 (cfg_roi_height_m1),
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

  ora_site_table u_table (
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

  ora_occupancy_map u_map (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .occ_clear   (occ_clear),
    .occ_we      (occ_we),
    .occ_site    (occ_site),
    .occ_bit     (occ_bit),
    .compactor_rd_row  (compactor_rd_row),
    .compactor_rd_data (compactor_rd_data),
    .register_rd_row  (register_rd_row),
    .register_rd_data (register_rd_data)
  );

  // Checks
  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("FAIL %t %s", $realtime, what);
      end
    end
  endtask

  // Input pins of both site-table macros
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [31:0] din;
    logic        dly;
    logic [31:0] bm;
    logic        bist_clk;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] bist_bm;
  } macro_pins_t;

  string       macro_names [2] = '{"THRESHOLD", "SUM"};
  logic        macro_clocks [2];
  macro_pins_t macro_pins [2];
  int          macro_rises [2] = '{0, 0};
  int          macro_changes [2] = '{0, 0};

  assign macro_clocks[0] = u_table.u_thresholds.u_macro.A_CLK;
  assign macro_pins[0] = {u_table.u_thresholds.u_macro.A_MEN, u_table.u_thresholds.u_macro.A_WEN,
                          u_table.u_thresholds.u_macro.A_REN, u_table.u_thresholds.u_macro.A_ADDR,
                          u_table.u_thresholds.u_macro.A_DIN, u_table.u_thresholds.u_macro.A_DLY,
                          u_table.u_thresholds.u_macro.A_BM, u_table.u_thresholds.u_macro.A_BIST_CLK,
                          u_table.u_thresholds.u_macro.A_BIST_EN, u_table.u_thresholds.u_macro.A_BIST_MEN,
                          u_table.u_thresholds.u_macro.A_BIST_WEN, u_table.u_thresholds.u_macro.A_BIST_REN,
                          u_table.u_thresholds.u_macro.A_BIST_ADDR, u_table.u_thresholds.u_macro.A_BIST_DIN,
                          u_table.u_thresholds.u_macro.A_BIST_BM};
  assign macro_clocks[1] = u_table.u_sums.u_macro.A_CLK;
  assign macro_pins[1] = {u_table.u_sums.u_macro.A_MEN, u_table.u_sums.u_macro.A_WEN,
                          u_table.u_sums.u_macro.A_REN, u_table.u_sums.u_macro.A_ADDR,
                          u_table.u_sums.u_macro.A_DIN, u_table.u_sums.u_macro.A_DLY,
                          u_table.u_sums.u_macro.A_BM, u_table.u_sums.u_macro.A_BIST_CLK,
                          u_table.u_sums.u_macro.A_BIST_EN, u_table.u_sums.u_macro.A_BIST_MEN,
                          u_table.u_sums.u_macro.A_BIST_WEN, u_table.u_sums.u_macro.A_BIST_REN,
                          u_table.u_sums.u_macro.A_BIST_ADDR, u_table.u_sums.u_macro.A_BIST_DIN,
                          u_table.u_sums.u_macro.A_BIST_BM};

  // Name the pins that differ, with their old and new values
  function automatic string changed_pins(input macro_pins_t old_pins, input macro_pins_t new_pins);
    string names;
    names = "";
    if ({old_pins.men, old_pins.wen, old_pins.ren} !== {new_pins.men, new_pins.wen, new_pins.ren}) begin
      names = $sformatf("%s A_MEN/A_WEN/A_REN %b->%b", names, {old_pins.men, old_pins.wen, old_pins.ren},
                        {new_pins.men, new_pins.wen, new_pins.ren});
    end
    if (old_pins.addr !== new_pins.addr) begin
      names = $sformatf("%s A_ADDR %h->%h", names, old_pins.addr, new_pins.addr);
    end
    if (old_pins.din !== new_pins.din) begin
      names = $sformatf("%s A_DIN %h->%h", names, old_pins.din, new_pins.din);
    end
    if (old_pins.dly !== new_pins.dly) begin
      names = $sformatf("%s A_DLY %b->%b", names, old_pins.dly, new_pins.dly);
    end
    if (old_pins.bm !== new_pins.bm) begin
      names = $sformatf("%s A_BM %h->%h", names, old_pins.bm, new_pins.bm);
    end
    if ({old_pins.bist_clk, old_pins.bist_en, old_pins.bist_men, old_pins.bist_wen, old_pins.bist_ren} !==
        {new_pins.bist_clk, new_pins.bist_en, new_pins.bist_men, new_pins.bist_wen, new_pins.bist_ren}) begin
      names = $sformatf("%s A_BIST_CLK/EN/MEN/WEN/REN %b->%b", names,
                        {old_pins.bist_clk, old_pins.bist_en, old_pins.bist_men, old_pins.bist_wen,
                         old_pins.bist_ren},
                        {new_pins.bist_clk, new_pins.bist_en, new_pins.bist_men, new_pins.bist_wen,
                         new_pins.bist_ren});
    end
    if (old_pins.bist_addr !== new_pins.bist_addr) begin
      names = $sformatf("%s A_BIST_ADDR %h->%h", names, old_pins.bist_addr, new_pins.bist_addr);
    end
    if (old_pins.bist_din !== new_pins.bist_din) begin
      names = $sformatf("%s A_BIST_DIN %h->%h", names, old_pins.bist_din, new_pins.bist_din);
    end
    if (old_pins.bist_bm !== new_pins.bist_bm) begin
      names = $sformatf("%s A_BIST_BM %h->%h", names, old_pins.bist_bm, new_pins.bist_bm);
    end
    return names;
  endfunction

  // Fail any input change of a site-table macro away from a rising edge of its A_CLK. A change
  // and the edge that causes it can come in either order within one time step, so a change is
  // judged only once its time step is over.
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro_pins
    bit          clock_seen = 1'b0;
    realtime     last_rise = 0.0;
    bit          suspect = 1'b0;
    realtime     suspect_time = 0.0;
    string       suspect_pins = "";
    macro_pins_t previous;

    // Record the edge, and clear a change that came before it in the same time step
    always @(posedge macro_clocks[macro]) begin
      last_rise = $realtime;
      clock_seen = 1'b1;
      macro_rises[macro]++;
      if (suspect && suspect_time == $realtime) begin
        suspect = 1'b0;
      end
    end

    // Note a change away from the last edge
    always @(macro_pins[macro]) begin
      if (clock_seen) begin
        macro_changes[macro]++;
        if ($realtime != last_rise) begin
          if (!suspect) begin
            suspect = 1'b1;
            suspect_time = $realtime;
            suspect_pins = "";
          end
          suspect_pins = {suspect_pins, changed_pins(previous, macro_pins[macro])};
        end
      end
      previous = macro_pins[macro];
    end

    // Judge a change once its time step is over
    initial begin
      forever begin
        wait (suspect);
        #0.001;
        if (suspect) begin
          check(1'b0, $sformatf("%s macro pins:%s at %0.3f ns, %0.3f ns after a rising edge of A_CLK",
                                macro_names[macro], suspect_pins, suspect_time, suspect_time - last_rise));
          suspect = 1'b0;
        end
      end
    end
  end

  // Frame description
  typedef struct {
    int x0;
    int y0;
    int pitch_x;
    int pitch_y;
    int roi_w;
    int roi_h;
  } geometry_t;

  typedef struct {
    int width;
    int height;
    int seed;
    int mode;
    int short_line;
    int short_width;
    int gap_percent;
    bit narrow_gaps;
  } frame_t;

  function automatic int pitch_x_of(input geometry_t g);
    return (g.pitch_x < 4) ? 4 : g.pitch_x;
  endfunction

  function automatic int pitch_y_of(input geometry_t g);
    return (g.pitch_y < g.roi_h) ? g.roi_h : g.pitch_y;
  endfunction

  function automatic int last_column_of(input geometry_t g);
    return g.x0 + 31 * pitch_x_of(g) + g.roi_w - 1;
  endfunction

  function automatic int last_line_of(input geometry_t g);
    return g.y0 + 31 * pitch_y_of(g) + g.roi_h - 1;
  endfunction

  function automatic bit region_line(input geometry_t g, input int y);
    int offset;
    if (y < g.y0 || y > last_line_of(g)) begin
      return 1'b0;
    end
    offset = (y - g.y0) % pitch_y_of(g);
    return offset < g.roi_h;
  endfunction

  // Smallest frame that holds every region
  function automatic frame_t frame_for(input geometry_t g, input int seed);
    frame_t f;
    f.width = last_column_of(g) / 4 + 1;
    f.height = last_line_of(g) + 1;
    f.seed = seed;
    f.mode = 0;
    f.short_line = -1;
    f.short_width = 0;
    f.gap_percent = 0;
    f.narrow_gaps = 1'b0;
    return f;
  endfunction

  function automatic logic [11:0] pixel_value(input frame_t f, input int x, input int y);
    int unsigned hash;
    if (f.mode == 1) begin
      return 12'hfff;
    end
    hash = (x * 32'h9e3779b1) ^ (y * 32'h85ebca77) ^ (f.seed * 32'hc2b2ae3d);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[11:0];
  endfunction

  function automatic int line_width(input frame_t f, input geometry_t g, input int y);
    if (y == f.short_line) begin
      return f.short_width;
    end
    if (f.narrow_gaps && !region_line(g, y)) begin
      return 1 + y % 3;
    end
    return f.width;
  endfunction

  // Reference sums and map
  int          thresholds [1024];
  int          expected_sums [1024];
  logic [31:0] expected_rows [32];

  task automatic compute_expected(input frame_t f, input geometry_t g);
    for (int row = 0; row < 32; row++) begin
      expected_rows[row] = 32'd0;
    end
    for (int site = 0; site < 1024; site++) begin
      int row;
      int column;
      int total;
      row = site / 32;
      column = site % 32;
      total = 0;
      for (int y = g.y0 + row * pitch_y_of(g); y < g.y0 + row * pitch_y_of(g) + g.roi_h; y++) begin
        for (int x = g.x0 + column * pitch_x_of(g); x < g.x0 + column * pitch_x_of(g) + g.roi_w; x++) begin
          total += int'(pixel_value(f, x, y));
        end
      end
      expected_sums[site] = total;
      expected_rows[row][column] = (total >= thresholds[site]);
    end
  endtask

  // Camera driver, recording each beat with the clk_cam edge that samples it
  typedef struct {
    logic        sof;
    logic        eol;
    logic [47:0] data;
    longint      edge_number;
  } sent_t;

  sent_t sent [$];

  task automatic camera_beat(input logic sof, input logic eol, input logic [47:0] data, input int gap_percent);
    sent_t beat;
    while (gap_percent > 0 && int'($urandom % 100) < gap_percent) begin
      @(negedge clk_cam);
      pix_valid = 1'b0;
    end
    @(negedge clk_cam);
    pix_valid = 1'b1;
    pix_sof = sof;
    pix_eol = eol;
    pix_data = data;
    beat.sof = sof;
    beat.eol = eol;
    beat.data = data;
    beat.edge_number = cam_edges + 1;
    sent.push_back(beat);
  endtask

  task automatic camera_idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_cam);
      pix_valid = 1'b0;
      pix_sof = 1'b0;
      pix_eol = 1'b0;
    end
  endtask

  task automatic send_frame(input frame_t f, input geometry_t g);
    for (int y = 0; y < f.height; y++) begin
      int width;
      width = line_width(f, g, y);
      for (int beat = 0; beat < width; beat++) begin
        logic [47:0] data;
        for (int pixel = 0; pixel < 4; pixel++) begin
          data[pixel * 12 +: 12] = pixel_value(f, 4 * beat + pixel, y);
        end
        camera_beat(y == 0 && beat == 0, beat == width - 1, data, f.gap_percent);
      end
    end
    camera_idle(1);
  endtask

  // Numbered beats for buffer checks
  function automatic logic [47:0] numbered_data(input int number);
    return {16'(number * 7 + 3), 32'(number)};
  endfunction

  function automatic logic numbered_sof(input int number);
    return (number % 37) == 0;
  endfunction

  function automatic logic numbered_eol(input int number);
    return (number % 5) == 4;
  endfunction

  int next_number = 0;

  task automatic send_numbered(input int count, input int gap_percent);
    for (int index = 0; index < count; index++) begin
      camera_beat(numbered_sof(next_number), numbered_eol(next_number), numbered_data(next_number), gap_percent);
      next_number++;
    end
    camera_idle(1);
  endtask

  // Buffer output monitor, with an epoch counted at each pixel-side clear
  typedef struct {
    logic        sof;
    logic        eol;
    logic        drop_before;
    logic [47:0] data;
    int          epoch;
  } received_t;

  received_t received [$];
  int        epoch = 0;
  logic      clear_seen = 1'b0;

  always @(negedge clk_core) begin
    received_t beat;
    if (beat_valid === 1'b1) begin
      beat.sof = beat_sof;
      beat.eol = beat_eol;
      beat.drop_before = beat_drop_before;
      beat.data = beat_data;
      beat.epoch = epoch;
      received.push_back(beat);
    end
    if ((rst_core_tables_n === 1'b0 || rst_cam_in_core_n === 1'b0) && !clear_seen) begin
      epoch = epoch + 1;
    end
    clear_seen = (rst_core_tables_n === 1'b0 || rst_cam_in_core_n === 1'b0);
  end

  // Imager completions
  int         done_count = 0;
  logic [2:0] done_status = IMG_OK;
  longint     done_edge = 0;

  always @(negedge clk_core) begin
    if (img_done === 1'b1) begin
      done_count = done_count + 1;
      done_status = img_status;
      done_edge = core_edges;
    end
  end

  // Ring side of the site table
  task automatic table_request(input bit write, input bit sums, input int address, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    tbl_req = 1'b1;
    tbl_we = write;
    tbl_sel = sums;
    tbl_addr = 9'(address);
    tbl_wdata = wdata;
    do begin
      @(negedge clk_core);
    end while (tbl_ack !== 1'b1);
    rdata = tbl_rdata;
    tbl_req = 1'b0;
  endtask

  task automatic table_access(input bit write, input bit sums, input int address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge clk_core);
    table_request(write, sums, address, wdata, rdata);
  endtask

  task automatic write_thresholds();
    logic [31:0] unused;
    for (int word = 0; word < 512; word++) begin
      table_access(1'b1, 1'b0, word, {16'(thresholds[2 * word + 1]), 16'(thresholds[2 * word])}, unused);
    end
  endtask

  task automatic random_thresholds(input geometry_t g);
    int full_scale;
    full_scale = 4095 * g.roi_w * g.roi_h;
    for (int site = 0; site < 1024; site++) begin
      thresholds[site] = int'($urandom % (full_scale + 2));
    end
  endtask

  task automatic set_geometry(input geometry_t g);
    @(negedge clk_core);
    cfg_x0 = 12'(g.x0);
    cfg_y0 = 12'(g.y0);
    cfg_pitch_x = 6'(g.pitch_x);
    cfg_pitch_y = 6'(g.pitch_y);
    cfg_roi_width_m1 = 2'(g.roi_w - 1);
    cfg_roi_height_m1 = 2'(g.roi_h - 1);
  endtask

  task automatic arm();
    @(negedge clk_core);
    img_arm = 1'b1;
    @(negedge clk_core);
    img_arm = 1'b0;
  endtask

  task automatic wait_done(input int count_before, input string what);
    int cycles;
    cycles = 0;
    while (done_count == count_before && cycles < DONE_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    check(done_count == count_before + 1, $sformatf("%s: img_done seen once", what));
  endtask

  task automatic core_idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Compare the map through both read ports and every SUM word
  task automatic check_results(input string what);
    int map_errors;
    int sum_errors;
    logic [31:0] word_value;
    map_errors = 0;
    sum_errors = 0;
    for (int row = 0; row < 32; row++) begin
      @(negedge clk_core);
      register_rd_row = 5'(row);
      compactor_rd_row = 5'(31 - row);
      #0.1;
      if (register_rd_data !== expected_rows[row] || compactor_rd_data !== expected_rows[31 - row]) begin
        map_errors++;
        if (map_errors <= 3) begin
          $display("  map row %0d: %h expected %h", row, register_rd_data, expected_rows[row]);
        end
      end
    end
    check(map_errors == 0, $sformatf("%s: occupancy map matches the reference", what));
    for (int word = 0; word < 512; word++) begin
      table_access(1'b0, 1'b1, word, 32'd0, word_value);
      if (word_value !== {16'(expected_sums[2 * word + 1]), 16'(expected_sums[2 * word])}) begin
        sum_errors++;
        if (sum_errors <= 3) begin
          $display("  SUM word %0d: %h expected %h", word, word_value,
                   {16'(expected_sums[2 * word + 1]), 16'(expected_sums[2 * word])});
        end
      end
    end
    check(sum_errors == 0, $sformatf("%s: every SUM word matches the reference", what));
  endtask

  // Run one armed frame and check its results
  task automatic image_frame(input geometry_t g, input frame_t f, input string what);
    int done_before;
    compute_expected(f, g);
    set_geometry(g);
    done_before = done_count;
    arm();
    core_idle(2);
    send_frame(f, g);
    wait_done(done_before, what);
    check(done_status == IMG_OK, $sformatf("%s: status ok (got %0d)", what, done_status));
    check_results(what);
  endtask

  task automatic power_on();
    rst_cam_pin = 1'b0;
    rst_core_pin = 1'b0;
    #(CORE_RESET_MIN + 20.0);
    rst_cam_pin = 1'b1;
    rst_core_pin = 1'b1;
    wait (pixel_ready === 1'b1);
    core_idle(4);
    check(drop_count === 16'd0 && beat_valid === 1'b0 && img_done === 1'b0 && tbl_ack === 1'b0 && occ_we === 1'b0,
          "power-on: outputs at their reset values");
    for (int row = 0; row < 32; row++) begin
      @(negedge clk_core);
      register_rd_row = 5'(row);
      #0.1;
      check(register_rd_data === 32'd0, $sformatf("power-on: map row %0d is 0", row));
    end
  endtask

  // Check a numbered stream that had no drop and no reset
  task automatic check_exact_stream(input int first, input string what);
    int mismatches;
    mismatches = 0;
    check(received.size() == next_number - first,
          $sformatf("%s: %0d beats out of %0d", what, received.size(), next_number - first));
    foreach (received[index]) begin
      int number;
      number = first + index;
      if (received[index].data !== numbered_data(number) || received[index].sof !== numbered_sof(number) ||
          received[index].eol !== numbered_eol(number) || received[index].drop_before !== 1'b0) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: every beat in order and unchanged", what));
    check(drop_count == 16'd0, $sformatf("%s: DROP_COUNT is 0", what));
  endtask

  // Check a numbered stream with drops: increasing numbers, drop_before on every gap
  task automatic check_dropped_stream(input int first, input int expected_count, input string what);
    int previous;
    int mismatches;
    int dropped;
    previous = first - 1;
    mismatches = 0;
    foreach (received[index]) begin
      int number;
      number = int'(received[index].data[31:0]);
      if (number <= previous || received[index].data !== numbered_data(number) ||
          received[index].sof !== numbered_sof(number) || received[index].eol !== numbered_eol(number) ||
          received[index].drop_before !== (number != previous + 1)) begin
        mismatches++;
      end
      previous = number;
    end
    dropped = (next_number - first) - received.size();
    check(mismatches == 0, $sformatf("%s: beats in order, drop_before on each gap", what));
    check(dropped > 0, $sformatf("%s: beats were dropped (%0d)", what, dropped));
    check(int'(drop_count) == expected_count,
          $sformatf("%s: DROP_COUNT %0d, expected %0d", what, drop_count, expected_count));
  endtask

  // Streams through the buffer
  task automatic test_stream();
    int first;
    $display("stream: numbered beats at 85 and 110 MHz, then with equal clocks");
    first = next_number;
    received.delete();
    send_numbered(3000, 30);
    send_numbered(3000, 0);
    core_idle(40);
    check_exact_stream(first, "stream 85/110");

    cam_period = CORE_PERIOD;
    core_idle(10);
    first = next_number;
    received.delete();
    send_numbered(4000, 0);
    core_idle(40);
    check_exact_stream(first, "stream 110/110");

    cam_period = CAM_PERIOD;
    core_period = 14.0;
    core_idle(10);
    first = next_number;
    received.delete();
    send_numbered(1000, 40);
    core_idle(80);
    check_exact_stream(first, "stream 85/71");
    core_period = CORE_PERIOD;
    core_idle(10);
  endtask

  // Overflow, drop count and its saturation
  task automatic test_overflow();
    int first;
    $display("overflow: core slower than the camera");
    core_period = 25.0;
    core_idle(4);
    first = next_number;
    received.delete();
    send_numbered(20000, 0);
    core_idle(700);
    check_dropped_stream(first, (next_number - first) - received.size(), "overflow");

    $display("overflow: drop count saturates");
    core_period = 900.0;
    core_idle(2);
    send_numbered(70000, 0);
    core_period = CORE_PERIOD;
    core_idle(700);
    check(drop_count == 16'hffff, $sformatf("saturation: DROP_COUNT %0d", drop_count));

    $display("overflow: either pixel-side reset clears the count");
    rst_cam_pin = 1'b0;
    #(CAM_RESET_MIN);
    rst_cam_pin = 1'b1;
    core_idle(8);
    check(drop_count == 16'd0, "camera reset clears DROP_COUNT");
    core_period = 30.0;
    core_idle(2);
    send_numbered(3000, 0);
    core_period = CORE_PERIOD;
    core_idle(700);
    check(drop_count != 16'd0, "drops counted again");
    rst_core_pin = 1'b0;
    #(CORE_RESET_MIN);
    rst_core_pin = 1'b1;
    wait (pixel_ready === 1'b1);
    core_idle(8);
    check(drop_count == 16'd0, "core reset clears DROP_COUNT");
  endtask

  // One reset of given kind and length in the middle of a numbered stream
  function automatic longint edge_of(input int number);
    return sent[sent.size() - (next_number - number)].edge_number;
  endfunction

  task automatic reset_in_stream(input int kind, input real length_ns, input bit paused, input int iteration);
    int     first;
    int     epoch_before;
    real    offset_ns;
    longint assert_edge;
    longint release_edge;
    int     prefix_end;
    int     first_after;
    int     last_after;
    int     mismatches;
    int     required;
    longint earliest;
    string  what;
    what = $sformatf("reset %0d (%s, %0.1f ns, %s)", iteration,
                     kind == 0 ? "camera" : kind == 1 ? "core" : kind == 2 ? "both" : "both, close releases",
                     length_ns, paused ? "buffer empty" : "mid-stream");
    first = next_number;
    received.delete();
    epoch_before = epoch;
    offset_ns = 300.0 + real'($urandom % 40000) / 100.0;
    fork
      begin
        if (paused) begin
          send_numbered(80, 0);
          camera_idle(60);
          send_numbered(80, 0);
        end else begin
          send_numbered(160, 0);
        end
      end
      begin
        // With the camera paused, the buffer is empty when the reset comes
        if (paused) begin
          wait (next_number - first >= 80);
          offset_ns = 100.0 + real'($urandom % 20000) / 100.0;
        end
        #(offset_ns);
        assert_edge = cam_edges;
        if (kind != 1) begin
          rst_cam_pin = 1'b0;
        end
        if (kind != 0) begin
          rst_core_pin = 1'b0;
        end
        if (kind == 2) begin
          #(real'($urandom % 4000) / 100.0);
          rst_cam_pin = 1'b1;
        end
        #(length_ns);
        rst_cam_pin = 1'b1;
        if (kind == 3) begin
          #(real'($urandom % 3000) / 100.0);
        end
        rst_core_pin = 1'b1;
        release_edge = cam_edges;
      end
    join
    core_idle(60);

    // Beats read before the clear are a prefix of those sampled before the reset
    prefix_end = first - 1;
    first_after = -1;
    last_after = -1;
    mismatches = 0;
    foreach (received[index]) begin
      int number;
      number = int'(received[index].data[31:0]);
      if (number < first || number >= next_number || received[index].data !== numbered_data(number) ||
          received[index].sof !== numbered_sof(number) || received[index].eol !== numbered_eol(number) ||
          received[index].drop_before !== 1'b0) begin
        mismatches++;
      end else if (received[index].epoch == epoch_before) begin
        if (number != prefix_end + 1 || edge_of(number) > assert_edge) begin
          mismatches++;
        end
        prefix_end = number;
      end else if (first_after < 0) begin
        first_after = number;
        last_after = number;
      end else begin
        if (number != last_after + 1) begin
          mismatches++;
        end
        last_after = number;
      end
    end
    check(mismatches == 0, {what, ": no stale, repeated or changed beat"});
    // Beats from the fourth edge after the last release must all be stored, and none before
    // the third. Close releases may keep a beat that the core reset no longer held at the pins.
    required = next_number;
    for (int number = next_number - 1; number >= first && edge_of(number) >= release_edge + 4; number--) begin
      required = number;
    end
    earliest = release_edge + ((kind == 3) ? 1 : 3);
    check(first_after >= 0 && first_after <= required && edge_of(first_after) >= earliest,
          $sformatf("%s: first stored beat at edge %0d after the last release", what,
                    first_after >= 0 ? edge_of(first_after) - release_edge : -1));
    check(last_after == next_number - 1, {what, ": every later beat comes out"});
    check(drop_count == 16'd0, {what, ": DROP_COUNT is 0"});
  endtask

  task automatic test_resets();
    $display("resets: each pixel-side reset alone and both, at the minimum length, at random phases");
    for (int iteration = 0; iteration < 40; iteration++) begin
      int  kind;
      real length_ns;
      kind = iteration % 4;
      length_ns = (kind == 0) ? CAM_RESET_MIN : CORE_RESET_MIN;
      cam_reset_skew = real'($urandom % 900) / 100.0;
      if (iteration >= 20) begin
        length_ns = length_ns + real'($urandom % 5000) / 100.0;
      end
      reset_in_stream(kind, length_ns, (iteration / 4) % 2 == 1, iteration);
    end
    cam_reset_skew = 0.0;
  endtask

  // Resets in the middle of an armed frame
  task automatic test_frame_resets();
    geometry_t g;
    frame_t    f;
    int        done_before;
    g = '{x0: 4, y0: 2, pitch_x: 8, pitch_y: 4, roi_w: 2, roi_h: 2};
    f = frame_for(g, 11);
    random_thresholds(g);
    write_thresholds();

    $display("frame resets: camera reset in mid-frame ends the run with frame_reset");
    set_geometry(g);
    done_before = done_count;
    arm();
    fork
      send_frame(f, g);
      begin
        #(real'(f.width * 40) * CAM_PERIOD);
        rst_cam_pin = 1'b0;
        #(CAM_RESET_MIN);
        rst_cam_pin = 1'b1;
      end
    join
    wait_done(done_before, "camera reset");
    check(done_status == IMG_RESET, $sformatf("camera reset: status frame_reset (got %0d)", done_status));
    check(drop_count == 16'd0, "camera reset: DROP_COUNT is 0");
    image_frame(g, frame_for(g, 12), "frame after a camera reset");

    $display("frame resets: camera reset while armed and waiting keeps the run waiting");
    compute_expected(frame_for(g, 13), g);
    done_before = done_count;
    arm();
    rst_cam_pin = 1'b0;
    #(CAM_RESET_MIN);
    rst_cam_pin = 1'b1;
    core_idle(20);
    check(done_count == done_before, "waiting run not ended by a camera reset");
    send_frame(frame_for(g, 13), g);
    wait_done(done_before, "frame after a reset while waiting");
    check(done_status == IMG_OK, "waiting run takes the next frame");
    check_results("frame after a reset while waiting");

    $display("frame resets: core reset in mid-frame ends the run without img_done");
    done_before = done_count;
    arm();
    fork
      send_frame(frame_for(g, 14), g);
      begin
        #(real'(f.width * 60) * CAM_PERIOD);
        rst_core_pin = 1'b0;
        #(CORE_RESET_MIN / 2.0);
        check(pixel_ready === 1'b0, "core reset: pixel_ready low during the reset");
        #(CORE_RESET_MIN / 2.0);
        rst_core_pin = 1'b1;
      end
    join
    begin
      logic [31:0] word_value;
      wait (rst_core_n === 1'b1);
      table_request(1'b0, 1'b0, 5, 32'd0, word_value);
      check(word_value == {16'(thresholds[11]), 16'(thresholds[10])},
            "core reset: table read in the first cycle after the reset returns the threshold");
    end
    core_idle(100);
    check(done_count == done_before, "core reset: no img_done");
    check(pixel_ready === 1'b1, "core reset: pixel_ready after the release");
    for (int row = 0; row < 32; row++) begin
      @(negedge clk_core);
      register_rd_row = 5'(row);
      #0.1;
      check(register_rd_data == 32'd0, $sformatf("core reset: map row %0d cleared", row));
    end
    image_frame(g, frame_for(g, 15), "frame after a core reset");

    $display("frame resets: arming in mid-frame skips that frame");
    compute_expected(frame_for(g, 17), g);
    done_before = done_count;
    fork
      begin
        send_frame(frame_for(g, 16), g);
        send_frame(frame_for(g, 17), g);
      end
      begin
        #(real'(f.width * 30) * CAM_PERIOD);
        arm();
      end
    join
    wait_done(done_before, "frame after arming in mid-frame");
    check(done_status == IMG_OK, "arming in mid-frame: next frame taken");
    check_results("arming in mid-frame");
  endtask

  // Stop the core clock while a burst fills the empty buffer, so that exactly count beats drop
  task automatic drop_beats(input int count, input string what);
    core_period = 40000.0;
    @(posedge clk_core);
    send_numbered(512 + count, 0);
    core_period = CORE_PERIOD;
    core_idle(12);
    check(int'(drop_count) == count, $sformatf("%s: DROP_COUNT %0d, expected %0d", what, drop_count, count));
  endtask

  // One camera reset in mid-stream while DROP_COUNT holds count
  task automatic drop_reset(input int count, input real offset_ns, input real length_ns, input int iteration);
    string  what;
    bit     fell;
    bit     released;
    longint fall_edge;
    int     clear_edge;
    int     wrong;
    int     first_value;
    int     first_edge;
    what = $sformatf("drop reset %0d (count %0d, skew %0.2f ns, %0.2f ns)", iteration, count, cam_reset_skew,
                     length_ns);
    fell = 1'b0;
    released = 1'b0;
    fall_edge = 0;
    clear_edge = -1;
    wrong = 0;
    first_value = -1;
    first_edge = 0;
    received.delete();
    fork
      send_numbered(300, 0);
      begin
        #(offset_ns);
        fall_edge = core_edges;
        fell = 1'b1;
        rst_cam_pin = 1'b0;
        #(length_ns);
        check(drop_count === 16'd0, {what, ": DROP_COUNT reads 0 before rst_cam_n rises"});
        rst_cam_pin = 1'b1;
        released = 1'b1;
      end
      begin
        bit cleared;
        bit seen;
        bit allowed;
        int after;
        cleared = 1'b0;
        seen = 1'b0;
        after = 0;
        // Sample after every core edge, from before the reset to 40 edges after the release.
        // The old count may stay until the clear, then only 0 is allowed, and 0 is required
        // from the edge at which the unit samples the core copy of the reset low.
        while (after < 40) begin
          @(negedge clk_core);
          if (drop_count === 16'd0) begin
            allowed = fell;
          end else begin
            allowed = drop_count === 16'(count) && !cleared && !seen;
          end
          if (!allowed) begin
            wrong++;
            if (first_value < 0) begin
              first_value = int'(drop_count);
              first_edge = fell ? int'(core_edges - fall_edge) : 0;
            end
          end
          cleared = cleared | (drop_count === 16'd0);
          if (rst_cam_in_core_n === 1'b0 && !seen) begin
            seen = 1'b1;
            clear_edge = int'(core_edges - fall_edge) + 1;
          end
          if (released) begin
            after++;
          end
        end
      end
    join
    $display("drop resets: reset %0d, count %0d (Gray %b), skew %0.2f ns, %0.2f ns low, core side clears at edge %0d",
             iteration, count, 16'(count) ^ (16'(count) >> 1), cam_reset_skew, length_ns, clear_edge);
    check(wrong == 0, $sformatf("%s: DROP_COUNT only %0d, then 0 (%0d wrong, first %0d at core edge %0d after the fall)",
                                what, count, wrong, first_value, first_edge));
  endtask

  // Camera resets while DROP_COUNT holds a count with several set bits in its Gray code
  task automatic test_drop_resets();
    int count;
    $display("drop resets: camera resets over a drop count, with the core copy of the reset one edge late");
    count = 10;
    drop_beats(count, "drop resets: before the first reset");
    for (int iteration = 0; iteration < 8; iteration++) begin
      real offset_ns;
      real length_ns;

      // Delay the core copy of the reset by just under one core period
      cam_reset_skew = CORE_PERIOD - ((iteration % 2 == 0) ? 0.01 : real'(1 + $urandom % 50) / 100.0);
      length_ns = (iteration < 4) ? CAM_RESET_MIN : CAM_RESET_MIN + real'($urandom % 4000) / 100.0;
      offset_ns = 100.0 + real'($urandom % 100000) / 100.0;
      drop_reset(count, offset_ns, length_ns, iteration);
      core_idle(60);

      // Count again from 0, to a value with at least three set bits in its Gray code
      do begin
        count = 5 + int'($urandom % 90);
      end while ($countones(16'(count) ^ (16'(count) >> 1)) < 3);
      drop_beats(count, $sformatf("drop resets: counting after reset %0d", iteration));
    end
    cam_reset_skew = 0.0;
  endtask

  // Region geometries, including values that act as their limits
  task automatic test_regions();
    geometry_t geometries [7];
    geometries[0] = '{x0: 0, y0: 0, pitch_x: 16, pitch_y: 8, roi_w: 2, roi_h: 2};
    geometries[1] = '{x0: 1, y0: 3, pitch_x: 4, pitch_y: 4, roi_w: 4, roi_h: 4};
    geometries[2] = '{x0: 7, y0: 1, pitch_x: 2, pitch_y: 0, roi_w: 1, roi_h: 1};
    geometries[3] = '{x0: 6, y0: 5, pitch_x: 5, pitch_y: 2, roi_w: 3, roi_h: 3};
    geometries[4] = '{x0: 1001, y0: 37, pitch_x: 63, pitch_y: 5, roi_w: 4, roi_h: 2};
    geometries[5] = '{x0: 2, y0: 0, pitch_x: 7, pitch_y: 1, roi_w: 4, roi_h: 1};
    geometries[6] = '{x0: 3, y0: 2, pitch_x: 9, pitch_y: 6, roi_w: 4, roi_h: 3};
    foreach (geometries[index]) begin
      frame_t f;
      $display("regions: geometry %0d", index);
      f = frame_for(geometries[index], 100 + index);
      f.gap_percent = (index % 2) * 20;
      f.narrow_gaps = (index % 3) == 1;
      f.height = f.height + index;
      f.width = f.width + (index % 2);
      random_thresholds(geometries[index]);
      write_thresholds();
      image_frame(geometries[index], f, $sformatf("geometry %0d", index));
    end

    $display("regions: 4 x 4 full-scale regions against 65,520");
    begin
      geometry_t g;
      frame_t f;
      g = '{x0: 5, y0: 1, pitch_x: 6, pitch_y: 4, roi_w: 4, roi_h: 4};
      f = frame_for(g, 1);
      f.mode = 1;
      for (int site = 0; site < 1024; site++) begin
        thresholds[site] = (site % 2 == 0) ? 65520 : 65521 + site % 14;
      end
      write_thresholds();
      image_frame(g, f, "full scale");
      check(expected_sums[0] == 65520, "full scale: reference sum is 65,520");
    end
  endtask

  // Broken frames
  task automatic test_errors();
    geometry_t g;
    frame_t    f;
    int        done_before;
    g = '{x0: 3, y0: 1, pitch_x: 5, pitch_y: 3, roi_w: 2, roi_h: 2};
    random_thresholds(g);
    write_thresholds();
    set_geometry(g);

    $display("errors: short frame");
    f = frame_for(g, 21);
    f.height = last_line_of(g) - 2;
    done_before = done_count;
    arm();
    core_idle(2);
    send_frame(f, g);
    send_frame(frame_for(g, 22), g);
    wait_done(done_before, "short frame");
    check(done_status == IMG_SHORT_FRAME, $sformatf("short frame: status (got %0d)", done_status));

    $display("errors: short region line");
    f = frame_for(g, 23);
    f.short_line = g.y0 + 20 * pitch_y_of(g) + 1;
    f.short_width = last_column_of(g) / 4;
    done_before = done_count;
    arm();
    core_idle(2);
    send_frame(f, g);
    wait_done(done_before, "short line");
    check(done_status == IMG_SHORT_LINE, $sformatf("short line: status (got %0d)", done_status));

    $display("errors: a short line outside the regions is not an error");
    f = frame_for(g, 24);
    f.short_line = g.y0 + 20 * pitch_y_of(g) + 2;
    f.short_width = 1;
    image_frame(g, f, "short line between regions");

    $display("errors: dropped beat in the armed frame");
    f = frame_for(g, 25);
    done_before = done_count;
    arm();
    core_idle(2);
    core_period = 40.0;
    send_frame(f, g);
    wait_done(done_before, "drop");
    core_period = CORE_PERIOD;
    check(done_status == IMG_DROP, $sformatf("drop: status frame_drop (got %0d)", done_status));
    check(drop_count != 16'd0, "drop: DROP_COUNT counts");
    core_idle(600);
    image_frame(g, frame_for(g, 26), "frame after drops");
  endtask

  // Same-word rules of the site table
  task automatic test_table();
    geometry_t   g;
    frame_t      f;
    int          done_before;
    int          sum_hits;
    int          threshold_hits;
    logic [31:0] word_value;
    g = '{x0: 2, y0: 1, pitch_x: 8, pitch_y: 3, roi_w: 3, roi_h: 2};
    f = frame_for(g, 31);
    random_thresholds(g);
    write_thresholds();
    compute_expected(f, g);
    set_geometry(g);
    sum_hits = 0;
    threshold_hits = 0;

    $display("table: ring reads and writes meeting imager accesses on the same word");
    done_before = done_count;
    arm();
    core_idle(2);
    fork
      send_frame(f, g);
      begin
        // Present the request while the site waits in stage 3, so that it is pending in the cycle
        // of the imager's SUM write and threshold read of the same word
        while (done_count == done_before) begin
          @(negedge clk_core);
          if (u_imager.s3_done === 1'b1 && tbl_req == 1'b0) begin
            int site;
            int word;
            site = int'(u_imager.s3_site);
            word = site / 2;
            if (($urandom % 2) == 0) begin
              table_request(1'b0, 1'b1, word, 32'd0, word_value);
              check((site % 2 == 0 ? word_value[15:0] : word_value[31:16]) == 16'(expected_sums[site]),
                    $sformatf("table: SUM read meeting the write of site %0d returns the new sum", site));
              sum_hits++;
            end else begin
              int new_threshold;
              new_threshold = (expected_sums[site] >= thresholds[site]) ? 65535 : 0;
              if (site % 2 == 0) begin
                table_request(1'b1, 1'b0, word, {16'(thresholds[site + 1]), 16'(new_threshold)}, word_value);
              end else begin
                table_request(1'b1, 1'b0, word, {16'(new_threshold), 16'(thresholds[site - 1])}, word_value);
              end
              threshold_hits++;
              thresholds[site] = new_threshold;
            end
          end
        end
      end
    join
    wait_done(done_before, "table");
    check(sum_hits > 10 && threshold_hits > 10,
          $sformatf("table: %0d SUM and %0d threshold meetings", sum_hits, threshold_hits));
    check_results("table, map from the thresholds read at completion");
    for (int word = 0; word < 512; word++) begin
      table_access(1'b0, 1'b0, word, 32'd0, word_value);
      check(word_value == {16'(thresholds[2 * word + 1]), 16'(thresholds[2 * word])},
            $sformatf("table: threshold word %0d after the ring writes", word));
    end
  endtask

  // Sums read back after the last core reset
  int previous_sums [1024];

  // One core reset between core edges while the imager completes a site in every cycle, with or
  // without a threshold write waiting on the table port, then every THRESHOLD and SUM word read back
  task automatic table_reset(input geometry_t g, input bit waiting, input int iteration);
    frame_t      f;
    string       what;
    int          done_before;
    int          target;
    int          hold_cycles;
    int          busy_cycles;
    bit          served;
    real         fraction;
    real         length_ns;
    real         fall_offset;
    int          word;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] waiting_value;
    logic [31:0] word_value;
    int          read_sums [1024];
    int          threshold_errors;
    int          sum_errors;
    int          taken;
    what = $sformatf("table reset %0d (no table request)", iteration);
    if (waiting) begin
      what = $sformatf("table reset %0d (threshold write waiting)", iteration);
    end

    // Write new thresholds, so that the last table access is a write
    random_thresholds(g);
    write_thresholds();
    f = frame_for(g, 60 + iteration);
    compute_expected(f, g);

    target = 100 + int'($urandom % 800);
    hold_cycles = 2 + int'($urandom % 8);
    fraction = 0.3 + real'($urandom % 101) / 1000.0;
    length_ns = (iteration < 2) ? CORE_RESET_MIN : CORE_RESET_MIN + real'($urandom % 4000) / 100.0;
    word = int'($urandom % 512);
    old_word = {16'(thresholds[2 * word + 1]), 16'(thresholds[2 * word])};
    new_word = old_word ^ (32'h0001_0001 | $urandom);
    busy_cycles = 0;
    served = 1'b0;
    fall_offset = 0.0;
    waiting_value = 32'd0;
    done_before = done_count;
    arm();
    core_idle(2);
    fork
      send_frame(f, g);
      begin
        int completed;

        // Wait until the chosen number of sites is complete
        completed = 0;
        while (completed < target) begin
          @(negedge clk_core);
          if (sum_write === 1'b1) begin
            completed++;
          end
        end

        // Hold a threshold write on the table port while the imager takes the tables
        if (waiting) begin
          tbl_req = 1'b1;
          tbl_we = 1'b1;
          tbl_sel = 1'b0;
          tbl_addr = 9'(word);
          tbl_wdata = new_word;
          for (int cycle = 0; cycle < hold_cycles; cycle++) begin
            @(negedge clk_core);
            if (thr_read === 1'b1) begin
              busy_cycles++;
            end
            if (tbl_ack === 1'b1) begin
              served = 1'b1;
              tbl_req = 1'b0;
            end
          end
        end

        // Drop the core reset between core edges, and the table request with it as ora_regs does
        @(posedge clk_core);
        #(fraction * core_period);
        fall_offset = fraction * core_period;
        rst_core_pin = 1'b0;
        tbl_req = 1'b0;
        #(length_ns);
        rst_core_pin = 1'b1;

        // Read every THRESHOLD and SUM word, the first in the first cycle after the reset
        wait (rst_core_n === 1'b1);
        threshold_errors = 0;
        for (int index = 0; index < 1024; index++) begin
          if (index == 0) begin
            table_request(1'b0, 1'b0, 0, 32'd0, word_value);
          end else begin
            table_access(1'b0, index >= 512, index % 512, 32'd0, word_value);
          end
          if (index >= 512) begin
            read_sums[2 * (index - 512)] = int'(word_value[15:0]);
            read_sums[2 * (index - 512) + 1] = int'(word_value[31:16]);
          end else if (waiting && index == word) begin
            waiting_value = word_value;
          end else if (word_value !== {16'(thresholds[2 * index + 1]), 16'(thresholds[2 * index])}) begin
            threshold_errors++;
            if (threshold_errors <= 3) begin
              $display("  THRESHOLD word %0d: %h expected %h", index, word_value,
                       {16'(thresholds[2 * index + 1]), 16'(thresholds[2 * index])});
            end
          end
        end
      end
    join
    core_idle(20);
    check(done_count == done_before, {what, ": no img_done"});
    check(threshold_errors == 0, {what, ": every THRESHOLD word unchanged"});
    if (waiting) begin
      check(busy_cycles == hold_cycles && !served,
            $sformatf("%s: write waits while the imager takes the tables (%0d of %0d cycles, acknowledged %0d)",
                      what, busy_cycles, hold_cycles, served));
      check(waiting_value === old_word || waiting_value === new_word,
            $sformatf("%s: waiting word %0d holds %h, old %h or new %h", what, word, waiting_value, old_word,
                      new_word));
    end

    // Find the first sites in completion order that took this frame's sums, and check the last sums after them
    taken = 0;
    while (taken < 1024 && read_sums[taken] == expected_sums[taken]) begin
      taken++;
    end
    sum_errors = 0;
    for (int site = taken; site < 1024; site++) begin
      if (read_sums[site] != previous_sums[site]) begin
        sum_errors++;
        if (sum_errors <= 3) begin
          $display("  SUM of site %0d: %0d, last %0d, this frame %0d", site, read_sums[site], previous_sums[site],
                   expected_sums[site]);
        end
      end
    end
    if (waiting) begin
      $display("table resets: reset %0d fell %0.3f ns after a core edge, %0d sites took this frame's sum, %0s",
               iteration, fall_offset, taken,
               (waiting_value === new_word) ? "the waiting write landed" : "the waiting write was dropped");
    end else begin
      $display("table resets: reset %0d fell %0.3f ns after a core edge, %0d sites took this frame's sum",
               iteration, fall_offset, taken);
    end
    check(sum_errors == 0, {what, ": each sum the last or this frame's, this frame's on a prefix of the sites"});
    check(taken >= target && taken < 1024,
          $sformatf("%s: reset came while sites completed (%0d sites, %0d before the reset)", what, taken, target));
    previous_sums = read_sums;
    if (waiting) begin
      thresholds[2 * word] = int'(waiting_value[15:0]);
      thresholds[2 * word + 1] = int'(waiting_value[31:16]);
    end
  endtask

  // Core resets while the imager takes the site tables in nearly every cycle
  task automatic test_table_resets();
    geometry_t g;
    frame_t    f;
    g = '{x0: 0, y0: 0, pitch_x: 4, pitch_y: 1, roi_w: 1, roi_h: 1};
    f = frame_for(g, 51);
    check(f.width == 32 && f.height == 32, "table resets: 32 lines of 32 beats, one site in each beat");
    cam_period = CORE_PERIOD;
    core_idle(20);

    $display("table resets: a whole frame, so that every SUM is known");
    random_thresholds(g);
    write_thresholds();
    image_frame(g, f, "table resets, first frame");
    previous_sums = expected_sums;

    $display("table resets: core resets between core edges in mid-frame");
    for (int iteration = 0; iteration < 4; iteration++) begin
      table_reset(g, iteration % 2 == 1, iteration);
    end
    cam_period = CAM_PERIOD;
    core_idle(20);
  endtask

  // Ingest rate with equal clocks on a 512 x 256 frame
  task automatic test_ingest();
    geometry_t g;
    frame_t    f;
    int        done_before;
    real       first_time;
    real       cycles;
    real       rate;
    g = '{x0: 8, y0: 6, pitch_x: 16, pitch_y: 8, roi_w: 2, roi_h: 2};
    f = frame_for(g, 41);
    f.width = 128;
    f.height = 256;
    check(last_line_of(g) == 255, "ingest: last region line is the frame's last line");
    random_thresholds(g);
    write_thresholds();
    compute_expected(f, g);
    cam_period = CORE_PERIOD;
    core_idle(20);
    set_geometry(g);
    done_before = done_count;
    arm();
    core_idle(4);
    first_time = 0.0;
    fork
      send_frame(f, g);
      begin
        wait (pix_valid === 1'b1);
        @(posedge clk_cam);
        first_time = $realtime;
      end
    join
    wait_done(done_before, "ingest");
    cycles = ($realtime - first_time) / CORE_PERIOD;
    rate = 131072.0 / cycles;
    $display("ingest: %0.1f core cycles from the first beat to img_done, %0.4f pixels per cycle", cycles, rate);
    check(done_status == IMG_OK, "ingest: status ok");
    check(rate >= 3.99, $sformatf("ingest: %0.4f pixels per cycle is at least 3.99", rate));
    check_results("ingest");
    cam_period = CAM_PERIOD;
    core_idle(20);
  endtask

  // Frames and results from the reference model
  logic [63:0] model_beats [65536];
  logic [31:0] expected [1057];

  task automatic test_model();
    string       directory;
    int          case_count;
    logic [31:0] header [16];
    if (!$value$plusargs("model_dir=%s", directory)) begin
      check(1'b0, "model: +model_dir given");
      return;
    end
    case_count = 0;
    for (int index = 0; index < 8; index++) begin
      string name;
      int    fd;
      int    done_before;
      int    beat_count;
      int    map_errors;
      int    sum_errors;
      logic [31:0] word_value;
      geometry_t g;
      name = $sformatf("%s/case%0d", directory, index);
      fd = $fopen({name, ".head"}, "r");
      if (fd == 0) begin
        break;
      end
      $fclose(fd);
      case_count++;
      $readmemh({name, ".head"}, header);
      beat_count = int'(header[7]);
      $readmemh({name, ".beats"}, model_beats, 0, beat_count - 1);
      $readmemh({name, ".thr"}, thresholds);
      $readmemh({name, ".expect"}, expected);
      g = '{x0: int'(header[1]), y0: int'(header[2]), pitch_x: int'(header[3]), pitch_y: int'(header[4]),
            roi_w: int'(header[5]), roi_h: int'(header[6])};
      $display("model: case %0d, %0d beats, expected status %0d", index, beat_count, expected[1056]);
      write_thresholds();
      set_geometry(g);
      done_before = done_count;
      arm();
      core_idle(2);
      for (int beat = 0; beat < beat_count; beat++) begin
        camera_beat(model_beats[beat][49], model_beats[beat][48], model_beats[beat][47:0], 0);
      end
      camera_idle(1);
      wait_done(done_before, $sformatf("model case %0d", index));
      check(done_status == 3'(expected[1056]),
            $sformatf("model case %0d: status %0d, model says %0d", index, done_status, expected[1056]));
      if (expected[1056] == 0) begin
        for (int site = 0; site < 1024; site++) begin
          expected_sums[site] = int'(expected[site]);
        end
        for (int row = 0; row < 32; row++) begin
          expected_rows[row] = expected[1024 + row];
        end
        check_results($sformatf("model case %0d", index));
      end
    end
    check(case_count > 0, "model: cases found");
  endtask

  initial begin
    string test_name;
    int    seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $timeformat(-9, 1, " ns", 0);
    $display("front end unit bench, test %s", test_name);
    power_on();
    if (test_name == "all" || test_name == "stream") begin
      test_stream();
    end
    if (test_name == "all" || test_name == "overflow") begin
      test_overflow();
    end
    if (test_name == "all" || test_name == "resets") begin
      test_resets();
    end
    if (test_name == "all" || test_name == "frame_resets") begin
      test_frame_resets();
    end
    if (test_name == "all" || test_name == "drop_resets") begin
      test_drop_resets();
    end
    if (test_name == "all" || test_name == "regions") begin
      test_regions();
    end
    if (test_name == "all" || test_name == "errors") begin
      test_errors();
    end
    if (test_name == "all" || test_name == "table") begin
      test_table();
    end
    if (test_name == "all" || test_name == "table_resets") begin
      test_table_resets();
    end
    if (test_name == "all" || test_name == "ingest") begin
      test_ingest();
    end
    if (test_name == "model") begin
      test_model();
    end

    // Let the pin checker judge the last time step
    #1.0;
    $display("site-table pins: %0d THRESHOLD and %0d SUM input changes over %0d rising edges of A_CLK",
             macro_changes[0], macro_changes[1], macro_rises[0]);
    check(macro_rises[0] > 0 && macro_rises[1] > 0, "site-table pins: both macro clocks seen by the pin checker");
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
