// Ring reset against a waiting register access

`timescale 1ns/1ps

module ring_tb;

  // Ring packets
  localparam logic [3:0] NODE_ID = 4'h1;
  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ = 4'h2;
  localparam logic [3:0] CMD_FETCH = 4'h3;
  localparam logic [7:0] ACCEPTED = 8'h01;
  localparam logic [7:0] REFUSED_RESET = 8'h03;
  localparam logic [7:0] NO_ACCESS = 8'h04;
  localparam logic [7:0] PENDING = 8'h05;
  localparam logic [7:0] DONE = 8'h06;

  // Registers and their reset values
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_RESULT = 16'h0003;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_GRID_ORIGIN = 16'h0005;
  localparam logic [15:0] ADDR_GRID_PITCH = 16'h0006;
  localparam logic [15:0] ADDR_WINDOW = 16'h0007;
  localparam logic [15:0] ADDR_TARGET_MAP = 16'h0100;
  localparam logic [15:0] ADDR_OCC_MAP = 16'h0200;
  localparam logic [15:0] ADDR_THRESHOLD_A = 16'h1081;
  localparam logic [15:0] ADDR_THRESHOLD_B = 16'h11C1;
  localparam logic [31:0] ID_VALUE = 32'h0A5A_3001;
  localparam logic [31:0] STATUS_AFTER_CORE_RESET = 32'h0000_0001;
  localparam logic [31:0] GRID_PITCH_RESET = 32'h0005_0810;
  localparam logic [31:0] WINDOW_RESET = 32'h1F00_1F00;
  localparam logic [31:0] THRESHOLD_A = 32'h59E8_C318;
  localparam logic [31:0] THRESHOLD_B = 32'hDFF1_BA37;

  // Clocks and reset lengths
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.0;
  localparam real CAMERA_PERIOD = 11.7647;
  localparam real CAMERA_PHASE = 2.9;
  localparam real BRING_UP_LOW = 230.0;
  localparam real RING_RESET_MINIMUM = 160.0;
  localparam real WATCHDOG = 200000.0;

  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cam_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic [47:0] pix_data = '0;
  logic mv_valid;
  logic [31:0] mv_data;
  logic mv_ready = 1'b1;
  logic seq_start = 1'b0;
  logic seq_busy;
  logic seq_done;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [15:0] ring_out_data;
  logic [9:0] scan_out;

  ora_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cam(clk_cam),
    .rst_cam_n(rst_cam_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_data(pix_data),
    .mv_valid(mv_valid),
    .mv_data(mv_data),
    .mv_ready(mv_ready),
    .seq_start(seq_start),
    .seq_busy(seq_busy),
    .seq_done(seq_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // Run settings
  string target;
  real core_mhz;
  int edge_ps;
  int fall_ps;
  int fall_periods;
  real hold_ns;
  real core_period = 0.0;
  realtime core_origin = 0.0;

  // Verdict
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit pass, input string what);
    checks++;
    if (pass) begin
      $display("[%0.3f ns] ok: %s", $realtime, what);
    end else begin
      failures++;
      $display("[%0.3f ns] FAIL: %s", $realtime, what);
    end
  endfunction

  // Times in whole picoseconds, the simulation's precision
  function automatic longint ps(input realtime t);
    return longint'(t * 1000.0);
  endfunction

  function automatic realtime from_ps(input longint picoseconds);
    return picoseconds / 1000.0;
  endfunction

  // Put every rising core edge on a grid of whole periods from core_origin. Moving the origin stretches one low phase
  // and never shortens one, so the core never sees a short cycle.
  function automatic realtime next_core_edge(input realtime earliest);
    real periods;
    periods = $ceil((earliest - core_origin - from_ps(10)) / core_period);
    return core_origin + periods * core_period;
  endfunction

  initial begin : core_clock
    wait (core_period > 0.0);
    forever begin
      #(next_core_edge($realtime + core_period / 2.0) - $realtime);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin : camera_clock
    #(CAMERA_PHASE);
    forever begin
      clk_cam = 1'b1;
      #(CAMERA_PERIOD / 2.0);
      clk_cam = 1'b0;
      #(CAMERA_PERIOD / 2.0);
    end
  end

  // Edge and reset times
  realtime core_edges [$];
  bit core_recording = 1'b0;
  realtime fall_time = -1.0;

  always @(posedge clk_core) begin
    if (core_recording) begin
      core_edges.push_back($realtime);
    end
  end

  always @(negedge rst_ring_n) begin
    fall_time = $realtime;
  end

  // Outputs that a ring reset must leave alone or hold at 0
  bit watching = 1'b0;
  int core_port_faults = 0;
  int reset_samples = 0;
  int reset_output_faults = 0;

  always @(negedge clk_core) begin
    if (watching && {seq_busy, seq_done, mv_valid} !== 3'b000) begin
      core_port_faults++;
    end
  end

  always @(negedge clk_ring) begin
    if (watching && rst_ring_n === 1'b0) begin
      reset_samples++;
      if ({ring_out_valid, ring_out_sop, ring_out_data} !== 18'd0) begin
        reset_output_faults++;
      end
    end
  end

  // Ring flits
  logic [15:0] replies [4];
  logic reply_valid [4];
  logic reply_sop [4];

  task automatic drive_flit(input bit sop, input logic [15:0] flit);
    ring_in_valid = 1'b1;
    ring_in_sop = sop;
    ring_in_data = flit;
  endtask

  task automatic drive_idle();
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  task automatic take_reply(input int flit);
    replies[flit] = ring_out_data;
    reply_valid[flit] = ring_out_valid;
    reply_sop[flit] = ring_out_sop;
  endtask

  // Send four flits from the next falling edge, and take each one as the node forwards it a cycle later
  task automatic send_packet(input logic [15:0] flit0, input logic [15:0] flit1, input logic [15:0] flit2,
                             input logic [15:0] flit3);
    logic [15:0] flits [4];
    flits[0] = flit0;
    flits[1] = flit1;
    flits[2] = flit2;
    flits[3] = flit3;
    for (int k = 0; k <= 4; k++) begin
      @(negedge clk_ring);
      if (k > 0) begin
        take_reply(k - 1);
      end
      if (k < 4) begin
        drive_flit(k == 0, flits[k]);
      end else begin
        drive_idle();
      end
    end
  endtask

  function automatic bit packet_returned();
    return reply_valid[0] === 1'b1 && reply_sop[0] === 1'b1 && reply_valid[1] === 1'b1 && reply_sop[1] === 1'b0
      && reply_valid[2] === 1'b1 && reply_sop[2] === 1'b0 && reply_valid[3] === 1'b1 && reply_sop[3] === 1'b0;
  endfunction

  // Request one access, and fetch a write or read that returns ACCEPTED until DONE or ERROR
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] request_status, output logic [7:0] fetch_status,
                        output logic [31:0] result);
    send_packet({write ? CMD_WRITE : CMD_READ, NODE_ID, 8'h00}, address, data[31:16], data[15:0]);
    request_status = packet_returned() ? replies[0][7:0] : 8'hFF;
    fetch_status = 8'h00;
    result = 32'hXXXX_XXXX;
    if (request_status != ACCEPTED) begin
      return;
    end
    for (int tries = 0; tries < 50; tries++) begin
      send_packet({CMD_FETCH, NODE_ID, 8'h00}, 16'h0000, 16'h0000, 16'h0000);
      fetch_status = packet_returned() ? replies[0][7:0] : 8'hFF;
      if (fetch_status != PENDING) begin
        break;
      end
    end
    if (replies[1] !== address) begin
      fetch_status = 8'hFE;
    end
    result = {replies[2], replies[3]};
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input string name);
    logic [7:0] request_status;
    logic [7:0] fetch_status;
    logic [31:0] result;
    access(1'b1, address, data, request_status, fetch_status, result);
    check(request_status == ACCEPTED && fetch_status == DONE,
          $sformatf("write %s (%04h) = %08h: request %02h, fetch %02h", name, address, data, request_status,
                    fetch_status));
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [7:0] request_status;
    logic [7:0] fetch_status;
    logic [31:0] result;
    access(1'b0, address, 32'd0, request_status, fetch_status, result);
    check(request_status == ACCEPTED && fetch_status == DONE && result === expected,
          $sformatf("%s (%04h) reads %08h, required %08h: request %02h, fetch %02h", name, address, result,
                    expected, request_status, fetch_status));
  endtask

  // Hold all resets low with the clocks running, release them, and wait until the node accepts accesses
  task automatic bring_up();
    logic [7:0] request_status;
    logic [7:0] fetch_status;
    logic [31:0] result;
    int tries;
    $display("[%0.3f ns] bringing the block up", $realtime);
    #(BRING_UP_LOW);
    rst_cam_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // Wait for seq_busy to fall
    for (int cycles = 0; cycles < 200 && seq_busy !== 1'b0; cycles++) begin
      @(posedge clk_core);
    end
    check(seq_busy === 1'b0, "seq_busy falls after the release");

    // Read ID until the node accepts
    tries = 0;
    request_status = REFUSED_RESET;
    while (request_status != ACCEPTED && tries < 10) begin
      access(1'b0, ADDR_ID, 32'd0, request_status, fetch_status, result);
      tries++;
    end
    check(request_status == ACCEPTED && fetch_status == DONE && result === ID_VALUE,
          $sformatf("ID reads %08h after %0d requests, required %08h", result, tries, ID_VALUE));
    watching = 1'b1;
  endtask

  // Send a read that waits in the crossing while the ring reset falls just before the head of the next packet
  task automatic reset_under_waiting_read(input logic [15:0] address, input logic [31:0] data,
                                          input logic [15:0] lost_address, input logic [31:0] lost_data);
    realtime first_flit;
    realtime r0_planned;
    realtime r1_planned;
    realtime fall_planned;
    realtime r0;
    realtime r1;
    realtime placed;
    logic [7:0] read_status;
    realtime after_r0 [$];
    bit order;

    // Plan the ring edges of the read's fourth flit (r0) and of the write's head (r1)
    @(negedge clk_ring);
    first_flit = $realtime + RING_PERIOD;
    r0_planned = first_flit + 3.0 * RING_PERIOD + RING_PERIOD / 2.0;
    r1_planned = r0_planned + RING_PERIOD;
    fall_planned = from_ps(ps(r1_planned) + fall_ps + ps(fall_periods * core_period));

    // Move the core grid so that it has an edge at r1 + edge_ps. Between 75 and 100 MHz three core periods are
    // shorter than a ring period and four are longer, so that edge is the fourth after r0, the one at which the core
    // takes the read, and with the defaults it comes 44 ps after the reset falls.
    core_origin = from_ps(ps(r1_planned) + edge_ps);
    core_edges.delete();
    core_recording = 1'b1;

    // Schedule the ring reset
    fork
      begin
        #(fall_planned - $realtime);
        rst_ring_n = 1'b0;
        #(hold_ns);
        rst_ring_n = 1'b1;
      end
    join_none
    $display("[%0.3f ns] reading %04h with %08h in flits 2 and 3; r0 at %0d ps, r1 at %0d ps, ring reset at %0d ps",
             $realtime, address, data, ps(r0_planned), ps(r1_planned), ps(fall_planned));

    // Send the read
    @(negedge clk_ring);
    drive_flit(1'b1, {CMD_READ, NODE_ID, 8'h00});
    @(negedge clk_ring);
    take_reply(0);
    read_status = reply_valid[0] === 1'b1 && reply_sop[0] === 1'b1 ? replies[0][7:0] : 8'hFF;
    drive_flit(1'b0, address);
    @(negedge clk_ring);
    drive_flit(1'b0, data[31:16]);
    @(negedge clk_ring);
    drive_flit(1'b0, data[15:0]);
    @(posedge clk_ring);
    r0 = $realtime;

    // Put the head of a write to this node on the ring for r1. The reset must lose the whole packet.
    @(negedge clk_ring);
    drive_flit(1'b1, {CMD_WRITE, NODE_ID, 8'h00});
    @(posedge clk_ring);
    r1 = $realtime;
    @(negedge clk_ring);
    drive_flit(1'b0, lost_address);
    @(negedge clk_ring);
    drive_flit(1'b0, lost_data[31:16]);
    @(negedge clk_ring);
    drive_flit(1'b0, lost_data[15:0]);
    @(negedge clk_ring);
    drive_idle();

    // Check that the edges fell as planned
    wait (rst_ring_n === 1'b1);
    core_recording = 1'b0;
    foreach (core_edges[i]) begin
      if (core_edges[i] > r0 && after_r0.size() < 4) begin
        after_r0.push_back(core_edges[i]);
      end
    end
    check(read_status == ACCEPTED, $sformatf("the waiting read returns ACCEPTED (status %02h)", read_status));
    check(ps(r0) == ps(r0_planned) && ps(r1) == ps(r1_planned),
          $sformatf("r0 at %0d ps and r1 at %0d ps as planned", ps(r0), ps(r1)));
    check(ps(fall_time) == ps(fall_planned) && fall_time < r1,
          $sformatf("rst_ring_n falls at %0d ps, %0d ps before r1", ps(fall_time), ps(r1) - ps(fall_time)));
    if (after_r0.size() == 4) begin
      $display("[%0.3f ns] core edges after r0 at %0d, %0d, %0d and %0d ps", $realtime, ps(after_r0[0]),
               ps(after_r0[1]), ps(after_r0[2]), ps(after_r0[3]));
      placed = after_r0[3];
      order = ps(placed) == ps(r1) + edge_ps;
    end else begin
      placed = 0.0;
      order = 1'b0;
    end
    check(order, $sformatf("the fourth core edge after r0 is at %0d ps, %0d ps after r1 and %0d ps after the fall",
                           ps(placed), ps(placed) - ps(r1), ps(placed) - ps(fall_time)));
    check(reset_samples >= 4 && reset_output_faults == 0,
          $sformatf("ring_out_* held at 0 in %0d of %0d ring cycles of the reset", reset_samples - reset_output_faults,
                    reset_samples));
  endtask

`ifdef LATE_SYNC
  // The model's first stages resolve late at the first core edge after the fall exactly when it is inside the window
  task automatic check_late_resolution();
    realtime first;
    bit expected;
    bit seen;
    string outcome;
    first = 0.0;
    foreach (core_edges[i]) begin
      if (first == 0.0 && core_edges[i] >= fall_time) begin
        first = core_edges[i];
      end
    end
    expected = first > 0.0 && ps(first) - ps(fall_time) < ora_sync_model::window_ps;
    seen = 1'b0;
    foreach (ora_sync_model::late_edges[i]) begin
      if (ps(ora_sync_model::late_edges[i]) == ps(first)) begin
        seen = 1'b1;
      end
    end
    outcome = seen ? "resolves late" : "resolves on time";
    check(first > 0.0 && seen == expected,
          $sformatf("a core synchronizer %0s at the first core edge after the fall, %0d ps after it (window %0d ps)",
                    outcome, ps(first) - ps(fall_time), ora_sync_model::window_ps));
  endtask
`endif

  // Leave the reset, then the node must hold no access
  task automatic after_reset();
    logic [7:0] fetch_status;
    repeat (4) @(posedge clk_ring);
    $display("[%0.3f ns] ring reset released, fetching", $realtime);
    send_packet({CMD_FETCH, NODE_ID, 8'h00}, 16'h0000, 16'h0000, 16'h0000);
    fetch_status = packet_returned() ? replies[0][7:0] : 8'hFF;
    check(fetch_status == NO_ACCESS, $sformatf("the first fetch after the reset returns %02h, required NO_ACCESS",
                                               fetch_status));
  endtask

  // Read back every register that this run can judge
  task automatic read_back();
    $display("[%0.3f ns] reading back", $realtime);
    read_register(ADDR_THRESHOLD_A, THRESHOLD_A, "THRESHOLD");
    read_register(ADDR_THRESHOLD_B, THRESHOLD_B, "THRESHOLD");
    read_register(ADDR_WINDOW, WINDOW_RESET, "WINDOW");
    read_register(ADDR_ID, ID_VALUE, "ID");
    read_register(ADDR_CONTROL, 32'd0, "CONTROL");
    read_register(ADDR_STATUS, STATUS_AFTER_CORE_RESET, "STATUS");
    read_register(ADDR_RESULT, 32'd0, "RESULT");
    read_register(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT");
    read_register(ADDR_GRID_ORIGIN, 32'd0, "GRID_ORIGIN");
    read_register(ADDR_GRID_PITCH, GRID_PITCH_RESET, "GRID_PITCH");
    read_register(ADDR_TARGET_MAP, 32'd0, "TARGET_MAP row 0");
    read_register(ADDR_OCC_MAP, 32'd0, "OCC_MAP row 0");
  endtask

  task automatic finish(input string why);
    if (why != "") begin
      check(1'b0, why);
    end
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS, %0d checks", checks);
    end else begin
      $display("BENCH FAIL, %0d of %0d checks failed", failures, checks);
    end
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG);
    finish($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG));
  end

  initial begin : main
    logic [15:0] address;
    logic [31:0] data;
    logic [15:0] lost_address;
    logic [31:0] lost_data;

    // Read the run's settings
    if (!$value$plusargs("target=%s", target)) begin
      target = "threshold";
    end
    if (!$value$plusargs("core_mhz=%f", core_mhz)) begin
      core_mhz = 85.0;
    end
    if (!$value$plusargs("edge_ps=%d", edge_ps)) begin
      edge_ps = 40;
    end
    if (!$value$plusargs("fall_ps=%d", fall_ps)) begin
      fall_ps = -4;
    end
    if (!$value$plusargs("fall_periods=%d", fall_periods)) begin
      fall_periods = 0;
    end
    if (!$value$plusargs("hold_ns=%f", hold_ns)) begin
      hold_ns = 210.0;
    end
    core_period = 1000.0 / core_mhz;
    $display("target %s, core period %0.4f ns, core edge placed at r1 + %0d ps", target, core_period, edge_ps);
    $display("ring reset at r1 + %0d ps + %0d core periods, low for %0.1f ns", fall_ps, fall_periods, hold_ns);

    // Pick the waiting read and the write that the reset must lose
    if (target == "threshold") begin
      address = ADDR_THRESHOLD_A;
      data = 32'hC2D0_ECD1;
      lost_address = ADDR_THRESHOLD_B;
      lost_data = 32'h2468_ACE1;
    end else if (target == "window") begin
      address = ADDR_WINDOW;
      data = 32'hEA05_7C03;
      lost_address = ADDR_GRID_ORIGIN;
      lost_data = 32'h0ABC_0DEF;
    end else begin
      finish($sformatf("unknown target %s", target));
      wait (1'b0);
    end
    if (hold_ns < RING_RESET_MINIMUM) begin
      finish($sformatf("a ring reset of %0.1f ns is shorter than the minimum", hold_ns));
      wait (1'b0);
    end

    bring_up();

    // Load both THRESHOLD words and see them stored
    $display("[%0.3f ns] loading THRESHOLD", $realtime);
    write_register(ADDR_THRESHOLD_A, THRESHOLD_A, "THRESHOLD");
    write_register(ADDR_THRESHOLD_B, THRESHOLD_B, "THRESHOLD");
    read_register(ADDR_THRESHOLD_A, THRESHOLD_A, "THRESHOLD");
    read_register(ADDR_THRESHOLD_B, THRESHOLD_B, "THRESHOLD");
    read_register(ADDR_WINDOW, WINDOW_RESET, "WINDOW");

    reset_under_waiting_read(address, data, lost_address, lost_data);
`ifdef LATE_SYNC
    check_late_resolution();
`endif
    after_reset();
    read_back();
    check(core_port_faults == 0, $sformatf("seq_busy, seq_done and mv_valid stay 0 (%0d faults)", core_port_faults));
    finish("");
  end

endmodule
