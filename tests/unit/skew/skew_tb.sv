// Core reset skew testbench

module skew_tb;

  // Interface registers and ring codes
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_GRID_ORIGIN = 16'h0005;
  localparam logic [15:0] ADDR_GRID_PITCH = 16'h0006;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h1000;
  localparam logic [15:0] ADDR_SUM = 16'h1200;
  localparam logic [31:0] ID_VALUE = 32'h0A5A_3001;
  localparam logic [3:0] NODE_ID = 4'h1;
  localparam logic [3:0] COMMAND_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_READ = 4'h2;
  localparam logic [3:0] COMMAND_FETCH = 4'h3;
  localparam logic [7:0] ACCEPTED = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] REFUSED_RESET = 8'h03;
  localparam logic [7:0] NO_ACCESS = 8'h04;
  localparam logic [7:0] PENDING = 8'h05;
  localparam logic [7:0] DONE = 8'h06;
  localparam logic [7:0] ERROR = 8'h07;
  localparam int WORDS = 512;
  localparam int SITES = 1024;

  // Reset length and model margins in ps
  localparam longint CORE_RESET_MIN = 160000;
  localparam longint EDGE_CLEARANCE = 20;
  localparam longint PORT_DELAY = 50;
  localparam longint INPUT_DELAY = 100;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_dut_n = 1'b0;
  logic rst_cleared_n = 1'b0;
  logic rst_cam_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // Inputs shared by both instances
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic [47:0] pix_data = 48'd0;
  logic        seq_start = 1'b0;
  logic        mv_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [15:0] ring_in_data = 16'd0;

  // Outputs under test
  logic        mv_valid;
  logic [31:0] mv_data;
  logic        seq_busy;
  logic        seq_done;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [15:0] ring_out_data;
  logic [9:0]  scan_out;

  // Reference outputs, left unread
  logic        cleared_mv_valid;
  logic [31:0] cleared_mv_data;
  logic        cleared_seq_busy;
  logic        cleared_seq_done;
  logic        cleared_ring_out_valid;
  logic        cleared_ring_out_sop;
  logic [15:0] cleared_ring_out_data;
  logic [9:0]  cleared_scan_out;

  ora_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_dut_n),
    .clk_cam        (clk_cam),
    .rst_cam_n      (rst_cam_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_data       (pix_data),
    .mv_valid       (mv_valid),
    .mv_data        (mv_data),
    .mv_ready       (mv_ready),
    .seq_start      (seq_start),
    .seq_busy       (seq_busy),
    .seq_done       (seq_done),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  ora_top cleared (
    .clk_core       (clk_core),
    .rst_core_n     (rst_cleared_n),
    .clk_cam        (clk_cam),
    .rst_cam_n      (rst_cam_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_data       (pix_data),
    .mv_valid       (cleared_mv_valid),
    .mv_data        (cleared_mv_data),
    .mv_ready       (mv_ready),
    .seq_start      (seq_start),
    .seq_busy       (cleared_seq_busy),
    .seq_done       (cleared_seq_done),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (cleared_ring_out_valid),
    .ring_out_sop   (cleared_ring_out_sop),
    .ring_out_data  (cleared_ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (cleared_scan_out)
  );

  `include "skew_registers.svh"

  // Run settings
  string  scenario = "sums";
  int     seed = 1;
  int     core_mhz = 85;
  int     offset = 0;
  string  access = "write";
  bit     corrupt = 1'b0;
  int     watchdog_us = 4000;
  int     fetch_gap = 5;

  // Verdict
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (condition) begin
      $display("PASS: %s", what);
    end else begin
      failures++;
      $display("FAIL: %s", what);
    end
  endfunction

  function automatic void finish();
    $display("run: ended at %0.1f us", real'(now()) / 1.0e6);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS (%0d checks)", checks);
    end else begin
      $display("BENCH FAIL (%0d of %0d checks failed)", failures, checks);
    end
    $finish;
  endfunction

  function automatic void stop(input string why);
    check(1'b0, why);
    finish();
  endfunction

  // Put every clock edge on a fixed grid, so that the bench can compute edge times ahead.
  longint core_origin;
  longint camera_origin;
  longint ring_origin;
  real    core_half;
  real    camera_half;
  real    ring_half;
  bit     clocks_ready = 1'b0;

  // Read the time through a variable, because the simulator's cast of the expression dropped the fraction.
  function automatic longint now();
    real time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic longint edge_time(input longint origin, input real half, input longint index);
    return origin + longint'($floor(real'(index) * half + 0.5));
  endfunction

  function automatic longint first_edge_from(input longint origin, input real half, input longint at);
    longint index = longint'($floor(real'(at - origin) / half)) - 1;
    while (edge_time(origin, half, index) < at) begin
      index++;
    end
    return index;
  endfunction

  // Even edges rise
  function automatic longint core_rise(input longint number);
    return edge_time(core_origin, core_half, 2 * number);
  endfunction

  function automatic longint first_core_rise_after(input longint at);
    longint index = first_edge_from(core_origin, core_half, at + 1);
    return (index + 1) / 2;
  endfunction

  function automatic bit edge_between(input longint low, input longint high);
    longint index;
    index = first_edge_from(core_origin, core_half, low);
    if (edge_time(core_origin, core_half, index) <= high) return 1'b1;
    index = first_edge_from(camera_origin, camera_half, low);
    if (edge_time(camera_origin, camera_half, index) <= high) return 1'b1;
    index = first_edge_from(ring_origin, ring_half, low);
    if (edge_time(ring_origin, ring_half, index) <= high) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_until(input longint at, input string what);
    if (at < now()) begin
      stop($sformatf("%s at %0d ps has already passed (now %0d ps)", what, at, now()));
    end
    #(real'(at - now()) / 1000.0);
  endtask

  initial begin
    longint index = 0;
    wait (clocks_ready);
    forever begin
      wait_until(edge_time(core_origin, core_half, index), "core clock edge");
      clk_core = !index[0];
      index++;
    end
  end

  initial begin
    longint index = 0;
    wait (clocks_ready);
    forever begin
      wait_until(edge_time(camera_origin, camera_half, index), "camera clock edge");
      clk_cam = !index[0];
      index++;
    end
  end

  initial begin
    longint index = 0;
    wait (clocks_ready);
    forever begin
      wait_until(edge_time(ring_origin, ring_half, index), "ring clock edge");
      clk_ring = !index[0];
      index++;
    end
  end

  // Keep camera and ring edges clear of core rising edges
  task automatic start_clocks();
    bit clear;
    core_half = 1.0e6 / real'(core_mhz) / 2.0;
    camera_half = 1.0e6 / 85.0 / 2.0;
    ring_half = 1.0e6 / 25.0 / 2.0;
    core_origin = 2000;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      camera_origin = 2000 + longint'($urandom_range(23000));
      ring_origin = 2000 + longint'($urandom_range(79000));
      clear = 1'b1;
      for (longint number = 1; number < 200 && clear; number++) begin
        longint rise = core_rise(number);
        longint index = first_edge_from(camera_origin, camera_half, rise - 60);
        if (edge_time(camera_origin, camera_half, index) <= rise + 2 * INPUT_DELAY) clear = 1'b0;
        index = first_edge_from(ring_origin, ring_half, rise - 60);
        if (edge_time(ring_origin, ring_half, index) <= rise + 2 * INPUT_DELAY) clear = 1'b0;
      end
      if (clear) break;
    end
    if (!clear) stop("no clock phases keep the other clocks clear of the core edges");
    $display("clocks: core %0d MHz, camera 85 MHz from %0d ps, ring 25 MHz from %0d ps", core_mhz, camera_origin,
             ring_origin);
    clocks_ready = 1'b1;
  endtask

  // Reset arrival model
  bit     trial_started = 1'b0;
  bit     trial_done = 1'b0;
  longint trial_edge = -100;

  // The simulator inlines every call of a generated routine, so each one is called from one place only.
  bit count_wanted = 1'b0;
  int differing_count;

  always @(posedge count_wanted) begin
    differing_count = differing_bits();
    count_wanted = 1'b0;
  end

  task automatic count_differences(output int count);
    count_wanted = 1'b1;
    wait (!count_wanted);
    count = differing_count;
  endtask

  task automatic drop_core_reset(input longint edge_number);
    longint edge_at = core_rise(edge_number);
    longint previous = core_rise(edge_number - 1);
    longint fall;
    int differing;
    int remaining;
    int drivers;

    // Pick a fall clear of every clock edge
    do begin
      fall = previous + 2 * EDGE_CLEARANCE + longint'($urandom_range(int'(edge_at - previous - 4 * EDGE_CLEARANCE)));
    end while (edge_between(fall - EDGE_CLEARANCE, fall + 2 * EDGE_CLEARANCE));
    trial_edge = edge_number;

    wait_until(fall - EDGE_CLEARANCE / 2, "state comparison");
    count_differences(differing);
    check(differing == 0, $sformatf("both instances hold the same state before the fall (%0d bits differ)", differing));

    // Clear the reference, then half its cleared bits here
    wait_until(fall, "reset fall");
    trial_started = 1'b1;
    rst_cleared_n = 1'b0;
    wait_until(fall + 5, "copy before the edge");
    count_differences(differing);
    $display("reset: rst_core_n falls at %0.3f ns, %0.3f ns before core edge %0d; %0d register bits cleared",
             real'(fall) / 1000.0, real'(edge_at - fall) / 1000.0, edge_number, differing);
    print_differences(12);
    choose_before_edge();
    drivers = copy_drivers_before_edge();

    // Write the chosen values after the drivers' clears have acted. A copied reset driver clears its whole fan-out at
    // once in simulation, where the tree would deliver it register by register.
    #0.005;
    write_chosen();
    count_differences(remaining);
    $display("reset: %0d of them cleared before the edge, %0d in drivers of clocks or clears", differing - remaining,
             drivers);

    // Drop the port just after the edge
    wait_until(edge_at + PORT_DELAY, "port fall");
    rst_dut_n = 1'b0;
    wait_until(edge_at + INPUT_DELAY, "copy after the edge");
    count_differences(differing);
    copy_after_edge();
    count_differences(remaining);
    $display("reset: after the edge %0d register bits differ, %0d of them taken as if their inputs saw the clear",
             differing, differing - remaining);
    trial_done = 1'b1;
    release_core_reset();
  endtask

  task automatic release_core_reset();
    longint release_at;
    do begin
      release_at = core_rise(trial_edge) + PORT_DELAY + CORE_RESET_MIN + 40000 + longint'($urandom_range(80000));
    end while (edge_between(release_at - EDGE_CLEARANCE, release_at + EDGE_CLEARANCE));
    wait_until(release_at, "reset release");
    rst_dut_n = 1'b1;
    $display("reset: rst_core_n rises at %0.3f ns after %0.1f ns low", real'(release_at) / 1000.0,
             real'(release_at - core_rise(trial_edge) - PORT_DELAY) / 1000.0);
  endtask

  // Trace table writes near the fall
  bit trace_tables = 1'b0;

  always @(posedge clk_core) begin
    longint number;
    number = first_core_rise_after(now() - 1000);
    if (trace_tables && number >= trial_edge - 3 && number <= trial_edge + 6) begin
      if (dut.u_site_table.u_thresholds.en && dut.u_site_table.u_thresholds.we) begin
        $display("table: core edge %0d: THRESHOLD word 0x%03h written with %08h", number,
                 dut.u_site_table.u_thresholds.addr, dut.u_site_table.u_thresholds.wdata);
      end
      if (dut.u_site_table.u_sums.en && dut.u_site_table.u_sums.we) begin
        $display("table: core edge %0d: SUM word 0x%03h written with %08h under mask %08h", number,
                 dut.u_site_table.u_sums.addr, dut.u_site_table.u_sums.wdata, dut.u_site_table.u_sums.wmask);
      end
    end
  end

  // Ring packets at falling edges
  task automatic ring_packet(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] reply_data);
    logic [15:0] flits [4];
    logic [15:0] replies [4];
    flits[0] = {command, NODE_ID, 8'h00};
    flits[1] = address;
    flits[2] = data[31:16];
    flits[3] = data[15:0];
    for (int slot = 0; slot <= 4; slot++) begin
      @(negedge clk_ring);
      if (slot > 0) begin
        if (ring_out_valid !== 1'b1 || ring_out_sop !== (slot == 1)) begin
          stop($sformatf("flit %0d of a packet did not come out of the ring node", slot - 1));
        end
        replies[slot - 1] = ring_out_data;
      end
      ring_in_valid = (slot < 4);
      ring_in_sop = (slot == 0);
      ring_in_data = (slot < 4) ? flits[slot] : 16'd0;
    end
    if (replies[0][15:8] !== flits[0][15:8]) begin
      stop($sformatf("the ring node changed the head flit %04h to %04h", flits[0], replies[0]));
    end
    status = replies[0][7:0];
    reply_data = {replies[2], replies[3]};
  endtask

  // Request, then fetch until the access ends
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input bit retry_refused, output logic [7:0] status, output logic [31:0] read_data);
    logic [31:0] ignored;
    int attempts = 0;
    forever begin
      ring_packet(write ? COMMAND_WRITE : COMMAND_READ, address, data, status, ignored);
      if (status == ACCEPTED) break;
      attempts++;
      if (attempts > 200) stop($sformatf("access to 0x%04h refused %0d times", address, attempts));
      if (status == REFUSED_RESET && retry_refused) continue;
      if (status == BUSY) begin
        $display("ring: a stale access was outstanding, fetching it first");
        do ring_packet(COMMAND_FETCH, 16'd0, 32'd0, status, ignored); while (status == PENDING);
        continue;
      end
      return;
    end

    // Wait for the access to reach the core and return
    repeat (fetch_gap) @(negedge clk_ring);
    for (int fetch = 0; fetch < 5000; fetch++) begin
      ring_packet(COMMAND_FETCH, 16'd0, 32'd0, status, read_data);
      if (status != PENDING) return;
    end
    stop($sformatf("access to 0x%04h still pending after 5000 fetches", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] ignored;
    ring_access(1'b1, address, data, 1'b1, status, ignored);
    if (status != DONE) stop($sformatf("write of %08h to 0x%04h ended with status %02h", data, address, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    ring_access(1'b0, address, 32'd0, 1'b1, status, data);
    if (status != DONE) stop($sformatf("read of 0x%04h ended with status %02h", address, status));
  endtask

  // Sequencer
  task automatic start_run();
    int waited = 0;
    @(negedge clk_core);
    while (seq_busy !== 1'b0) begin
      @(negedge clk_core);
      if (++waited > 100000) stop("seq_busy stayed high before a run");
    end
    seq_start = 1'b1;
    @(negedge clk_core);
    seq_start = 1'b0;
    if (seq_busy !== 1'b1) stop("seq_busy did not rise after seq_start");
    repeat (4) @(negedge clk_core);
  endtask

  task automatic wait_run_done(input string what);
    int waited = 0;
    while (seq_done !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > 400000) stop($sformatf("%s: no seq_done", what));
    end
    @(negedge clk_core);
  endtask

  // Ready when seq_busy is 0 and an access returns ACCEPTED
  task automatic wait_ready(input string when);
    logic [31:0] value;
    int waited = 0;
    @(negedge clk_core);
    while (seq_busy !== 1'b0) begin
      @(negedge clk_core);
      if (++waited > 100000) stop($sformatf("seq_busy stayed high %s", when));
    end
    read_register(ADDR_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h %s", value, when));
  endtask

  task automatic bring_up();
    rst_dut_n = 1'b0;
    rst_cleared_n = 1'b0;
    rst_cam_n = 1'b0;
    rst_ring_n = 1'b0;
    #(200.0 + real'($urandom_range(100)));
    fork
      begin
        #(real'($urandom_range(50000)) / 1000.0);
        rst_dut_n = 1'b1;
        rst_cleared_n = 1'b1;
      end
      begin
        #(real'($urandom_range(50000)) / 1000.0);
        rst_cam_n = 1'b1;
      end
      begin
        #(real'($urandom_range(50000)) / 1000.0);
        rst_ring_n = 1'b1;
      end
    join

    // Wait for the ring node to pass flits
    repeat (4) @(posedge clk_ring);
    wait_ready("after power-up");
  endtask

  // Make the two frames differ at every pixel and never hold 0, so that each sum names its run.
  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned h = (a * 32'h9E37_79B1) ^ (b * 32'h85EB_CA77) ^ (c * 32'hC2B2_AE3D);
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  function automatic logic [11:0] pixel(input int frame, input int line, input int column);
    int unsigned first = mix(seed, line, column) % 4095 + 1;
    if (frame == 1) return 12'(first);
    return 12'((first + mix(seed + 7, line, column) % 4094) % 4095 + 1);
  endfunction

  // Grid geometry
  int origin_x = 0;
  int origin_y = 0;
  int pitch_x = 4;
  int pitch_y = 1;
  int roi_width = 1;
  int roi_height = 1;
  int frame_lines;
  int line_beats;

  function automatic logic [15:0] region_sum(input int frame, input int site);
    int row = site / 32;
    int column = site % 32;
    logic [15:0] sum = 16'd0;
    for (int dy = 0; dy < roi_height; dy++) begin
      for (int dx = 0; dx < roi_width; dx++) begin
        sum += 16'(pixel(frame, origin_y + row * pitch_y + dy, origin_x + column * pitch_x + dx));
      end
    end
    return sum;
  endfunction

  task automatic configure_grid();
    frame_lines = origin_y + 31 * pitch_y + roi_height;
    line_beats = (origin_x + 31 * pitch_x + roi_width + 3) / 4;
    write_register(ADDR_GRID_ORIGIN, {4'd0, 12'(origin_y), 4'd0, 12'(origin_x)});
    write_register(ADDR_GRID_PITCH, {12'd0, 2'(roi_height - 1), 2'(roi_width - 1), 2'd0, 6'(pitch_y), 2'd0,
                                     6'(pitch_x)});
    write_register(ADDR_CONTROL, 32'd0);
    $display("grid: origin (%0d, %0d), pitch %0d x %0d, region %0d x %0d, frames of %0d lines of %0d beats", origin_x,
             origin_y, pitch_x, pitch_y, roi_width, roi_height, frame_lines, line_beats);
  endtask

  // Frames from a known camera edge
  longint frame_first_beat;
  longint frame_last_beat;

  longint frame_first_index;

  function automatic void plan_frame();
    frame_first_index = first_edge_from(camera_origin, camera_half, now() + 1);
    if (!frame_first_index[0]) frame_first_index++;
    frame_first_beat = beat_time(0);
    frame_last_beat = beat_time(frame_lines * line_beats - 1);
  endfunction

  function automatic longint beat_time(input int beat);
    return edge_time(camera_origin, camera_half, frame_first_index + 2 * beat);
  endfunction

  task automatic send_frame(input int frame);
    for (int line = 0; line < frame_lines; line++) begin
      for (int beat = 0; beat < line_beats; beat++) begin
        @(negedge clk_cam);
        pix_valid = 1'b1;
        pix_sof = (line == 0 && beat == 0);
        pix_eol = (beat == line_beats - 1);
        for (int lane = 0; lane < 4; lane++) begin
          pix_data[lane * 12 +: 12] = pixel(frame, line, 4 * beat + lane);
        end
      end
    end
    @(negedge clk_cam);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
  endtask

  // Allowed table contents
  logic [31:0] threshold_expected [WORDS];
  logic [31:0] threshold_alternative [WORDS];
  bit          threshold_either [WORDS];
  logic [15:0] run_one_sum [SITES];
  logic [15:0] run_two_sum [SITES];

  task automatic write_thresholds();
    for (int word = 0; word < WORDS; word++) begin
      threshold_expected[word] = $urandom();
      threshold_either[word] = 1'b0;
      write_register(ADDR_THRESHOLD + 16'(word), threshold_expected[word]);
    end
    $display("thresholds: all %0d words written", WORDS);
  endtask

  // Image-only run over a whole frame
  task automatic first_run();
    logic [31:0] value;
    int word;
    int wrong = 0;
    for (int site = 0; site < SITES; site++) begin
      run_one_sum[site] = region_sum(1, site);
      run_two_sum[site] = region_sum(2, site);
    end
    start_run();
    plan_frame();
    send_frame(1);
    wait_run_done("run 1");
    read_register(ADDR_STATUS, value);
    check(value[1] == 1'b0, $sformatf("run 1 ended without error (STATUS %08h)", value));
    for (int sample = 0; sample < 8; sample++) begin
      word = (sample == 0) ? WORDS - 1 : int'($urandom_range(WORDS - 1));
      read_register(ADDR_SUM + 16'(word), value);
      if (value !== {run_one_sum[2 * word + 1], run_one_sum[2 * word]}) begin
        wrong++;
        $display("run 1: SUM word 0x%04h reads %08h, expected %04h%04h", ADDR_SUM + 16'(word), value,
                 run_one_sum[2 * word + 1], run_one_sum[2 * word]);
      end
    end
    check(wrong == 0, "run 1 left its sums in eight sampled SUM words");
  endtask

  // Drop the reset while sites complete
  task automatic second_run_with_reset();
    longint first_edge;
    longint last_edge;
    start_run();
    plan_frame();
    first_edge = first_core_rise_after(frame_first_beat) + 6;
    last_edge = first_core_rise_after(frame_last_beat) + 14;
    trial_edge = first_edge + longint'($urandom_range(int'(last_edge - first_edge)));
    $display("run 2: frame from %0.3f ns to %0.3f ns, reset before core edge %0d", real'(frame_first_beat) / 1000.0,
             real'(frame_last_beat) / 1000.0, trial_edge);
    fork
      send_frame(2);
      drop_core_reset(trial_edge);
    join
  endtask

  // Read every word back
  logic [31:0] threshold_read [WORDS];
  logic [31:0] sum_read [WORDS];

  task automatic read_back();
    trace_tables = 1'b0;
    wait_ready("after the reset");
    for (int word = 0; word < WORDS; word++) begin
      read_register(ADDR_THRESHOLD + 16'(word), threshold_read[word]);
    end
    for (int word = 0; word < WORDS; word++) begin
      read_register(ADDR_SUM + 16'(word), sum_read[word]);
    end
    $display("read back: %0d THRESHOLD and %0d SUM words", WORDS, WORDS);
  endtask

  function automatic void check_thresholds();
    int wrong = 0;
    for (int word = 0; word < WORDS; word++) begin
      bit allowed = (threshold_read[word] === threshold_expected[word]) ||
                    (threshold_either[word] && threshold_read[word] === threshold_alternative[word]);
      if (!allowed) begin
        wrong++;
        if (wrong <= 8) begin
          $display("FAIL: THRESHOLD word 0x%04h reads %08h, expected %08h%s", ADDR_THRESHOLD + 16'(word),
                   threshold_read[word], threshold_expected[word],
                   threshold_either[word] ? $sformatf(" or %08h", threshold_alternative[word]) : "");
        end
      end
    end
    check(wrong == 0, $sformatf("%0d of %0d THRESHOLD words hold a value that was written to them", WORDS - wrong,
                                WORDS));
  endfunction

  // Check sums against both runs
  function automatic void check_sums();
    int wrong = 0;
    int last_new = -1;
    int first_old = SITES;
    for (int site = 0; site < SITES; site++) begin
      logic [15:0] value = sum_read[site / 2][16 * (site % 2) +: 16];
      bit is_new = (value === run_two_sum[site]);
      bit is_old = (value === run_one_sum[site]);
      if (!is_new && !is_old) begin
        wrong++;
        if (wrong <= 8) begin
          $display("FAIL: site (%0d, %0d), SUM word 0x%04h bits %0d:%0d, reads %04h, run 1 sum %04h, run 2 sum %04h",
                   site / 32, site % 32, ADDR_SUM + 16'(site / 2), 16 * (site % 2) + 15, 16 * (site % 2), value,
                   run_one_sum[site], run_two_sum[site]);
        end
      end else if (is_new && !is_old) begin
        last_new = site;
      end else if (is_old && !is_new && first_old == SITES) begin
        first_old = site;
      end
    end
    check(wrong == 0, $sformatf("%0d of %0d SUM half words hold a sum of run 1 or run 2", SITES - wrong, SITES));
    check(last_new < first_old, $sformatf("run 2's sums form a prefix in completion order (last new site %0d, first old site %0d)",
                                          last_new, first_old));
    $display("sums: run 2 reached %0d sites before the reset", last_new + 1);
  endfunction

  // Spoil one word of each table
  task automatic spoil_tables();
    int word = int'($urandom_range(WORDS - 1));
    int other = (word + 1 + int'($urandom_range(WORDS - 2))) % WORDS;
    write_register(ADDR_THRESHOLD + 16'(word), threshold_expected[word] ^ 32'h0000_0100);
    dut.u_site_table.u_sums.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[other][31:16] = 16'd0;
    $display("self-test: THRESHOLD word 0x%04h written with a wrong value, SUM word 0x%04h bits 31:16 cleared",
             ADDR_THRESHOLD + 16'(word), ADDR_SUM + 16'(other));
  endtask

  task automatic finish_trial();
    if (corrupt) begin
      wait_ready("before the self-test");
      spoil_tables();
    end
    read_back();
    check_thresholds();
    check_sums();
  endtask

  // Reset during a dense frame
  task automatic run_sums();
    configure_grid();
    write_thresholds();
    first_run();
    trace_tables = 1'b1;
    second_run_with_reset();
    finish_trial();
  endtask

  // Start packets on one phase of the 200 ns pattern that all three clocks repeat, so that an access reaches the
  // core at the same edge each time.
  task automatic align_ring();
    longint index = first_edge_from(ring_origin, ring_half, now() + 1000);
    while (index % 10 != 1) index++;
    wait_until(edge_time(ring_origin, ring_half, index) - 1000, "ring alignment");
  endtask

  // Find the table request's edge
  task automatic find_request_edge(input longint start, output longint edge_number);
    edge_number = first_core_rise_after(start);
    forever begin
      wait_until(core_rise(edge_number) + 10, "table request watch");
      if (dut.u_regs.tbl_req === 1'b1) return;
      edge_number++;
      if (core_rise(edge_number) > start + 10000000) stop("no table request within 10 us of the access");
    end
  endtask

  task automatic second_access(input int word, input bit write, input logic [31:0] data, input bit retry_refused,
                               output logic [7:0] status, output logic [31:0] read_data, output longint start);
    align_ring();
    start = now() + 1000;
    ring_access(write, ADDR_THRESHOLD + 16'(word), data, retry_refused, status, read_data);
  endtask

  // Reset during a table hand-over
  task automatic run_thresholds();
    int word_a;
    int word_b;
    bit write_b = (access == "write");
    logic [31:0] value;
    logic [31:0] read_data;
    logic [7:0] status;
    longint start;
    longint request_edge;
    longint latency [2];
    bit seen_before;
    bit seen_at;

    configure_grid();
    write_thresholds();
    first_run();
    word_a = int'($urandom_range(WORDS - 1));
    word_b = (word_a + 1 + int'($urandom_range(WORDS - 2))) % WORDS;
    $display("thresholds: word A 0x%04h written, then a %s of word B 0x%04h, reset at offset %0d",
             ADDR_THRESHOLD + 16'(word_a), access, ADDR_THRESHOLD + 16'(word_b), offset);

    // Time the hand-over twice on the same clock phase
    for (int rehearsal = 0; rehearsal < 2; rehearsal++) begin
      threshold_expected[word_a] = $urandom();
      write_register(ADDR_THRESHOLD + 16'(word_a), threshold_expected[word_a]);
      value = $urandom();
      fork
        begin
          second_access(word_b, write_b, value, 1'b1, status, read_data, start);
        end
        begin
          align_ring();
          find_request_edge(now() + 1000, request_edge);
        end
      join
      latency[rehearsal] = request_edge - first_core_rise_after(start);
      if (status != DONE) stop($sformatf("rehearsal access to word B ended with status %02h", status));
      if (write_b) begin
        threshold_expected[word_b] = value;
      end else if (read_data !== threshold_expected[word_b]) begin
        stop($sformatf("rehearsal read of word B returned %08h, expected %08h", read_data, threshold_expected[word_b]));
      end
    end
    check(latency[0] == latency[1], $sformatf("the table request follows the access start by %0d and %0d core edges",
                                             latency[0], latency[1]));

    // Run the trial
    threshold_expected[word_a] = $urandom();
    write_register(ADDR_THRESHOLD + 16'(word_a), threshold_expected[word_a]);
    value = $urandom();
    trace_tables = 1'b1;
    fork
      begin
        second_access(word_b, write_b, value, 1'b0, status, read_data, start);
      end
      begin
        longint begin_at;
        align_ring();
        begin_at = now() + 1000;
        request_edge = first_core_rise_after(begin_at) + latency[0];
        $display("thresholds: table request expected at core edge %0d, hand-over at edge %0d", request_edge,
                 request_edge + 1);
        fork
          drop_core_reset(request_edge + 1 + offset);
          begin
            wait_until(core_rise(request_edge - 1) + 10, "request watch");
            seen_before = (dut.u_regs.tbl_req === 1'b1);
            wait_until(core_rise(request_edge) + 10, "request watch");
            seen_at = (dut.u_regs.tbl_req === 1'b1);
          end
        join
      end
    join
    if (offset >= 0) begin
      check(!seen_before && seen_at, $sformatf("the table request rose at the predicted core edge %0d", request_edge));
    end else begin
      $display("thresholds: table request %s at core edge %0d", seen_at ? "seen" : "not seen", request_edge);
    end
    $display("thresholds: the %s of word B ended with status %02h", access, status);
    check(status == DONE || status == ERROR || status == REFUSED_RESET,
          $sformatf("the access cut by the reset ended with DONE, ERROR or REFUSED_RESET (%02h)", status));
    if (write_b && status == ERROR) begin
      threshold_either[word_b] = 1'b1;
      threshold_alternative[word_b] = value;
    end else if (write_b && status == DONE) begin
      threshold_expected[word_b] = value;
    end else if (!write_b && status == DONE) begin
      check(read_data === threshold_expected[word_b], $sformatf("the read of word B returned %08h, expected %08h",
                                                                read_data, threshold_expected[word_b]));
    end
    for (int site = 0; site < SITES; site++) begin
      run_two_sum[site] = run_one_sum[site];
    end
    finish_trial();
  endtask

  // Reset during a frame and ring traffic
  int traffic_done_reads = 0;
  int traffic_wrong_reads = 0;
  int traffic_accesses = 0;

  task automatic ring_traffic();
    logic [7:0] status;
    logic [31:0] read_data;
    while (!trial_done) begin
      int word = int'($urandom_range(WORDS - 1));
      bit write = $urandom_range(1);
      logic [31:0] value = $urandom();
      bit ahead_of_reset = !trial_started;
      ring_access(write, ADDR_THRESHOLD + 16'(word), value, 1'b0, status, read_data);
      traffic_accesses++;
      if (status == DONE) begin
        if (write) begin
          threshold_expected[word] = value;
        end else begin
          traffic_done_reads++;
          if (read_data !== threshold_expected[word]) begin
            traffic_wrong_reads++;
            $display("FAIL: ring read of THRESHOLD word 0x%04h returned %08h, expected %08h", ADDR_THRESHOLD + 16'(word),
                     read_data, threshold_expected[word]);
          end
        end
      end else if (ahead_of_reset && !trial_started) begin
        stop($sformatf("ring access to 0x%04h before the reset ended with status %02h", ADDR_THRESHOLD + 16'(word),
                       status));
      end else if (status == ERROR && write) begin
        threshold_either[word] = 1'b1;
        threshold_alternative[word] = value;
      end else if (status != ERROR && status != REFUSED_RESET) begin
        check(1'b0, $sformatf("access cut by the reset ended with status %02h", status));
      end
      if (status != DONE) begin
        $display("traffic: %s of 0x%04h ended with status %02h", write ? "write" : "read", ADDR_THRESHOLD + 16'(word),
                 status);
      end
      repeat ($urandom_range(3)) @(negedge clk_ring);
    end
  endtask

  task automatic run_mixed();
    longint first_edge;
    longint last_edge;
    int row;
    int line;
    origin_x = $urandom_range(7);
    origin_y = $urandom_range(3);
    pitch_x = 4 + $urandom_range(2);
    roi_width = 1 + $urandom_range(3);
    roi_height = 1 + $urandom_range(3);
    pitch_y = roi_height + $urandom_range(1);
    configure_grid();
    write_thresholds();
    first_run();
    trace_tables = 1'b1;
    start_run();
    plan_frame();

    // Aim at the line on which a random site row completes
    row = $urandom_range(31);
    line = origin_y + row * pitch_y + roi_height - 1;
    first_edge = first_core_rise_after(beat_time(line * line_beats + origin_x / 4)) + 6;
    last_edge = first_core_rise_after(beat_time(line * line_beats + line_beats - 1)) + 14;
    trial_edge = first_edge + longint'($urandom_range(int'(last_edge - first_edge)));
    $display("run 2: frame from %0.3f ns to %0.3f ns, reset before core edge %0d as site row %0d completes, ring traffic meanwhile",
             real'(frame_first_beat) / 1000.0, real'(frame_last_beat) / 1000.0, trial_edge, row);
    fork
      send_frame(2);
      drop_core_reset(trial_edge);
      ring_traffic();
    join
    check(traffic_wrong_reads == 0, $sformatf("%0d of %0d completed ring reads returned the written value",
                                              traffic_done_reads - traffic_wrong_reads, traffic_done_reads));
    $display("traffic: %0d accesses during the frame", traffic_accesses);
    finish_trial();
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(real'(watchdog_us) * 1000.0);
    stop($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
  end

  // Run the scenario
  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_mhz=%d", core_mhz));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("access=%s", access));
    void'($value$plusargs("fetch_gap=%d", fetch_gap));
    corrupt = $test$plusargs("corrupt");
    $display("run: scenario %s, seed %0d, core clock %0d MHz%s", scenario, seed, core_mhz,
             corrupt ? ", with spoiled tables" : "");
    $display("model: %0d registers of %0d bits", REGISTER_COUNT, REGISTER_BITS);
    start_clocks();
    bring_up();
    case (scenario)
      "sums": run_sums();
      "thresholds": run_thresholds();
      "mixed": run_mixed();
      default: stop($sformatf("unknown scenario %s", scenario));
    endcase
    finish();
  end

endmodule
