// Control plane unit testbench

`timescale 1ns/1ps

module control_tb;
  import ora_pkg::*;

  localparam real CORE_PERIOD = 9.0909;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_MIN = 160.0;
  localparam logic [3:0] NODE = RING_NODE_ID_DEFAULT;
  localparam logic [3:0] OTHER_NODE = 4'h7;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  // Start the ring clock at a phase taken from the seed
  initial begin
    int  phase_seed;
    real phase_ns;
    phase_ns = 3.0;
    if ($value$plusargs("seed=%d", phase_seed)) begin
      phase_ns = 0.5 + real'((phase_seed * 1337) % 3900) / 100.0;
    end
    #(phase_ns);
    forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
  end

  logic rst_core_sync_n;
  logic rst_ring_sync_n;
  logic core_active_sync;
  logic ring_active_sync;
  logic core_active;
  logic ring_active;

  // Ring pins
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [15:0] ring_in_data = 16'h0000;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [15:0] ring_out_data;

  // Sequencer pins
  logic seq_start = 1'b0;
  logic seq_busy;
  logic seq_done;

  // Crossing between the node and the registers
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_rdata;

  logic        config_full_run;
  ora_config_t config_registers;
  ora_config_t run_config;

  // Unit interfaces served by the bench
  logic        pixel_ready = 1'b0;
  logic        img_arm;
  logic        img_done = 1'b0;
  logic [2:0]  img_status = IMG_OK;
  logic        cmp_start;
  logic        cmp_done = 1'b0;
  logic [6:0]  n_rows = 7'd0;
  logic [6:0]  n_src = 7'd0;
  logic [6:0]  n_tgt = 7'd0;
  logic        rows_are_sources = 1'b0;
  logic        src_overflow = 1'b0;
  logic        tgt_overflow = 1'b0;
  logic        slv_start;
  logic        slv_done = 1'b0;
  logic        em_start;
  logic        em_done = 1'b0;
  logic        run_start;
  logic        run_end;
  logic [7:1]  run_flags;
  logic [6:0]  result_n_src;
  logic [6:0]  result_n_tgt;
  logic [6:0]  result_pairs;
  logic        result_rows_are_sources;
  logic [15:0] drop_count = 16'h0000;
  logic        tmap_we;
  logic [4:0]  tmap_row;
  logic [31:0] tmap_wdata;
  logic [4:0]  tmap_rd_row;
  logic [31:0] tmap_rd_data;
  logic [4:0]  compactor_rd_row = 5'd0;
  logic [31:0] compactor_rd_data;
  logic [4:0]  occ_rd_row;
  logic [31:0] occ_rd_data;
  logic        tbl_req;
  logic        tbl_we;
  logic        tbl_sel;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack = 1'b0;
  logic [31:0] tbl_rdata = 32'h0;

  // Resets as ora_top builds them
  ora_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  ora_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_ring_sync_n)
  );

  ora_sync u_core_in_ring (
    .clk   (clk_ring),
    .rst_n (rst_ring_sync_n),
    .d     (rst_core_n),
    .q     (core_active_sync)
  );

  ora_sync u_ring_in_core (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rst_ring_n),
    .q     (ring_active_sync)
  );

  assign core_active = scan_mode ? rst_core_n : core_active_sync;
  assign ring_active = scan_mode ? rst_ring_n : ring_active_sync;

  // Units under test
  ora_ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (rst_ring_sync_n),
    .core_active     (core_active),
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
    .ASSIGN_SIZE (64)
  ) u_regs (
    .clk                     (clk_core),
    .rst_n                   (rst_core_sync_n),
    .ring_active             (ring_active),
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
    .tmap_rd_row             (tmap_rd_row),
    .tmap_rd_data            (tmap_rd_data),
    .occ_rd_row              (occ_rd_row),
    .occ_rd_data             (occ_rd_data),
    .tbl_req                 (tbl_req),
    .tbl_we                  (tbl_we),
    .tbl_sel                 (tbl_sel),
    .tbl_addr                (tbl_addr),
    .tbl_wdata               (tbl_wdata),
    .tbl_ack                 (tbl_ack),
    .tbl_rdata               (tbl_rdata)
  );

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

  ora_target_map u_target_map (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .write_enable      (tmap_we),
    .write_row         (tmap_row),
    .write_data        (tmap_wdata),
    .compactor_rd_row  (compactor_rd_row),
    .compactor_rd_data (compactor_rd_data),
    .register_rd_row   (tmap_rd_row),
    .register_rd_data  (tmap_rd_data)
  );

  // Bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Occupancy map rows
  logic [31:0] occ_rows [32];
  assign occ_rd_data = occ_rows[occ_rd_row];

  // Site table with a programmable answer delay
  logic [31:0] thr_words [512];
  logic [31:0] sum_words [512];
  int          table_delay = 1;
  int          table_count = 0;
  bit          table_serving = 1'b0;
  bit          table_cooldown = 1'b0;
  int          table_writes = 0;
  int          table_accesses = 0;
  logic        held_we;
  logic        held_sel;
  logic [8:0]  held_addr;
  logic [31:0] held_wdata;

  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      tbl_ack <= 1'b0;
      table_serving <= 1'b0;
      table_cooldown <= 1'b0;
    end else begin
      tbl_ack <= 1'b0;
      if (table_serving) begin
        if (tbl_req !== 1'b1 || tbl_we !== held_we || tbl_sel !== held_sel || tbl_addr !== held_addr || tbl_wdata !== held_wdata) begin
          errors++;
          $display("FAIL at %0t: table request changed before its acknowledge", $time);
        end
        if (table_count == 0) begin
          tbl_ack <= 1'b1;
          table_serving <= 1'b0;
          table_cooldown <= 1'b1;
          table_accesses++;
          if (held_we) begin
            table_writes++;
            if (held_sel) begin
              sum_words[held_addr] <= held_wdata;
            end else begin
              thr_words[held_addr] <= held_wdata;
            end
            tbl_rdata <= 32'hDEAD_BEEF;
          end else begin
            tbl_rdata <= held_sel ? sum_words[held_addr] : thr_words[held_addr];
          end
        end else begin
          table_count <= table_count - 1;
        end
      end else if (table_cooldown) begin
        table_cooldown <= 1'b0;
      end else if (tbl_req) begin
        table_serving <= 1'b1;
        table_count <= table_delay;
        held_we <= tbl_we;
        held_sel <= tbl_sel;
        held_addr <= tbl_addr;
        held_wdata <= tbl_wdata;
      end
    end
  end

  // Imager, compactor, solver and emitter handshakes
  int          imager_delay = 30;
  logic [2:0]  imager_result = IMG_OK;
  int          compactor_delay = 5;
  logic [6:0]  compactor_rows = 7'd3;
  logic [6:0]  compactor_cols = 7'd5;
  bit          compactor_rows_are_sources = 1'b1;
  bit          compactor_src_overflow = 1'b0;
  bit          compactor_tgt_overflow = 1'b0;
  int          solver_delay = 40;
  int          emitter_delay = 45;
  logic [31:0] compactor_snapshot [32];
  ora_config_t armed_config;
  logic        armed_full_run;
  int          arm_count = 0;
  int          compaction_count = 0;
  int          assign_count = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      #1;
      if (img_arm === 1'b1) begin
        arm_count++;
        armed_config = run_config;
        armed_full_run = u_control.run_full;
        fork
          begin : imager_run
            repeat (imager_delay - 1) @(posedge clk_core);
            #1;
            img_status = imager_result;
            img_done = 1'b1;
            @(posedge clk_core);
            #1;
            img_done = 1'b0;
          end
        join_none
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #1;
      if (cmp_start === 1'b1) begin
        compaction_count++;
        fork
          begin : compactor_run
            for (int row = 0; row < 32; row++) begin
              compactor_rd_row = 5'(row);
              #1;
              compactor_snapshot[row] = compactor_rd_data;
              @(posedge clk_core);
              #1;
            end
            repeat (compactor_delay) @(posedge clk_core);
            #1;
            n_rows = compactor_rows;
            rows_are_sources = compactor_rows_are_sources;
            n_src = compactor_rows_are_sources ? compactor_rows : compactor_cols;
            n_tgt = compactor_rows_are_sources ? compactor_cols : compactor_rows;
            src_overflow = compactor_src_overflow;
            tgt_overflow = compactor_tgt_overflow;
            cmp_done = 1'b1;
            @(posedge clk_core);
            #1;
            cmp_done = 1'b0;
          end
        join_none
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #1;
      if (slv_start === 1'b1) begin
        assign_count++;
        fork
          begin : solver_run
            repeat (solver_delay) @(posedge clk_core);
            #1;
            slv_done = 1'b1;
            @(posedge clk_core);
            #1;
            slv_done = 1'b0;
          end
          begin : emitter_run
            repeat (emitter_delay) @(posedge clk_core);
            #1;
            em_done = 1'b1;
            @(posedge clk_core);
            #1;
            em_done = 1'b0;
          end
        join_none
      end
    end
  end

  // Check the sequencer handshake in every cycle
  bit accepted_last = 1'b0;
  bit done_last = 1'b0;
  int start_count = 0;
  int done_count = 0;

  always @(posedge clk_core) begin
    if (rst_core_sync_n) begin
      if (accepted_last && !seq_busy) begin
        errors++;
        $display("FAIL at %0t: seq_busy did not rise after an accepted seq_start", $time);
      end
      if (done_last && seq_busy) begin
        errors++;
        $display("FAIL at %0t: seq_busy did not fall after seq_done", $time);
      end
      if (done_last && seq_done) begin
        errors++;
        $display("FAIL at %0t: seq_done longer than one cycle", $time);
      end
      if (seq_done && !seq_busy) begin
        errors++;
        $display("FAIL at %0t: seq_done while seq_busy is low", $time);
      end
      accepted_last <= seq_start && !seq_busy;
      done_last <= seq_done;
      if (seq_start && !seq_busy) begin
        start_count++;
      end
      if (seq_done) begin
        done_count++;
      end
    end else begin
      accepted_last <= 1'b0;
      done_last <= 1'b0;
      if (seq_busy !== 1'b1 || seq_done !== 1'b0) begin
        errors++;
        $display("FAIL at %0t: seq_busy low or seq_done high during a core reset", $time);
      end
    end
  end

  // Check that every flit is registered exactly once
  logic        last_in_valid = 1'b0;
  logic        last_in_sop = 1'b0;
  bit          ring_was_running = 1'b0;
  logic [15:0] out_flits [$];
  bit          out_sops [$];

  always @(posedge clk_ring) begin
    if (ring_was_running && rst_ring_sync_n) begin
      if (ring_out_valid !== last_in_valid || ring_out_sop !== last_in_sop) begin
        errors++;
        $display("FAIL at %0t: ring output is not the input of the cycle before", $time);
      end
    end
    if (ring_out_valid === 1'b1) begin
      out_flits.push_back(ring_out_data);
      out_sops.push_back(ring_out_sop);
    end
    last_in_valid <= ring_in_valid;
    last_in_sop <= ring_in_sop;
    ring_was_running <= rst_ring_sync_n;
  end

  // Count accesses on both sides of the crossing
  int ring_launches = 0;
  int core_accesses = 0;

  always @(posedge clk_ring) begin
    if (rst_ring_sync_n && u_ring_node.last_capture && core_active) begin
      ring_launches++;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_sync_n && u_regs.new_request) begin
      core_accesses++;
    end
  end

  // Ring driver, whose checks stand down while a ring reset may cut packets
  bit tolerate_cuts = 1'b0;

  task automatic check_ring(input bit condition, input string what);
    if (!tolerate_cuts) begin
      check(condition, what);
    end
  endtask

  task automatic core_tick();
    @(posedge clk_core);
    #1;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_sop = 1'b0;
      ring_in_data = 16'($urandom);
    end
  endtask

  // Drive on the falling edge so that a packet can start in the first cycle after a release
  task automatic ring_packet(input logic [15:0] flits [4], input int gap, output logic [15:0] result [4]);
    out_flits.delete();
    out_sops.delete();
    for (int index = 0; index < 4; index++) begin
      if (index > 0) begin
        ring_idle(gap);
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sop = (index == 0);
      ring_in_data = flits[index];
    end
    ring_idle(3);
    check_ring(out_flits.size() == 4, $sformatf("packet left the node as %0d flits", out_flits.size()));
    for (int index = 0; index < 4; index++) begin
      result[index] = (index < out_flits.size()) ? out_flits[index] : 16'hXXXX;
      if (index < out_sops.size()) begin
        check_ring(out_sops[index] == (index == 0), "sop marks only the first output flit");
      end
    end
  endtask

  task automatic ring_command(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                              output logic [7:0] status, output logic [15:0] result [4]);
    logic [15:0] flits [4];
    flits[0] = {command, NODE, 8'h00};
    flits[1] = address;
    flits[2] = data[31:16];
    flits[3] = data[15:0];
    ring_packet(flits, 0, result);
    status = result[0][7:0];
    check_ring(result[0][15:8] == flits[0][15:8], "command and node id pass unchanged");
    if (command != RING_FETCH || (status != RING_DONE && status != RING_ERROR)) begin
      check_ring(result[1] == flits[1] && result[2] == flits[2] && result[3] == flits[3], "flits 1 to 3 pass unchanged");
    end
  endtask

  // Fetch until the access is no longer pending
  task automatic ring_fetch_result(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [15:0] result [4];
    int polls = 0;
    status = RING_PENDING;
    while (status == RING_PENDING && polls < 400) begin
      ring_command(RING_FETCH, 16'h0000, 32'h0, status, result);
      polls++;
    end
    check(status != RING_PENDING, "fetch stopped returning PENDING");
    data = {result[2], result[3]};
    if (status == RING_DONE || status == RING_ERROR) begin
      check_ring(result[1] == address, $sformatf("fetch returns address %h for %h", result[1], address));
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [7:0] status, output logic [31:0] rdata);
    logic [15:0] result [4];
    ring_command(write ? RING_WRITE : RING_READ, address, wdata, status, result);
    if (status == RING_ACCEPTED) begin
      ring_fetch_result(address, status, rdata);
    end else begin
      rdata = 32'h0;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] data;
    ring_access(1'b0, address, 32'h0, status, data);
    check(status == RING_DONE, $sformatf("%s: read of %h ends %h", what, address, status));
    check(data == expected, $sformatf("%s: read of %h gives %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] expected,
                              input string what);
    logic [7:0]  status;
    logic [31:0] rdata;
    ring_access(1'b1, address, data, status, rdata);
    check(status == expected, $sformatf("%s: write of %h ends %h, expected %h", what, address, status, expected));
    check(rdata == 32'h0, $sformatf("%s: write returns data %h", what, rdata));
  endtask

  task automatic expect_read_error(input logic [15:0] address, input string what);
    logic [7:0]  status;
    logic [31:0] data;
    ring_access(1'b0, address, 32'h0, status, data);
    check(status == RING_ERROR, $sformatf("%s: read of %h ends %h", what, address, status));
    check(data == 32'h0, $sformatf("%s: error returns data %h", what, data));
  endtask

  // Sequencer driver
  task automatic seq_pulse();
    @(posedge clk_core);
    #1;
    seq_start = 1'b1;
    @(posedge clk_core);
    #1;
    seq_start = 1'b0;
  endtask

  task automatic wait_done(input int limit, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < limit && !seen; cycle++) begin
      core_tick();
      seen = (seq_done === 1'b1);
    end
  endtask

  // Reset drivers
  task automatic reset_core(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_ring(input real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  task automatic release_pixels_after(input int cycles);
    fork
      begin : pixel_flush
        repeat (cycles) @(posedge clk_core);
        #1;
        pixel_ready = 1'b1;
      end
    join_none
  endtask

  task automatic wait_core_ready();
    int cycles = 0;
    while ((core_active !== 1'b1 || seq_busy !== 1'b0) && cycles < 5000) begin
      @(posedge clk_core);
      cycles++;
    end
    check(core_active === 1'b1 && seq_busy === 1'b0, "core is back after its reset");
  endtask

  task automatic wait_ring_ready();
    int cycles = 0;
    while ((rst_ring_sync_n !== 1'b1 || core_active !== 1'b1) && cycles < 100) begin
      @(posedge clk_ring);
      cycles++;
    end
    check(rst_ring_sync_n === 1'b1 && core_active === 1'b1, "ring node is back after its reset");
  endtask

  // Power-on reset of every domain
  task automatic power_on();
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    pixel_ready = 1'b0;
    #(RESET_MIN);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    release_pixels_after(6);
    wait_core_ready();
    wait_ring_ready();
  endtask

  function automatic logic [31:0] id_word();
    return {16'h0A5A, 8'd64, 8'h01};
  endfunction

  // Register map
  task automatic test_registers();
    logic [7:0]  status;
    logic [15:0] result [4];
    logic [15:0] unmapped [9] = '{16'h0008, 16'h00FF, 16'h0120, 16'h01FF, 16'h0220, 16'h0FFF, 16'h1400, 16'h8000, 16'hFFFF};
    int          delays [4] = '{0, 1, 3, 17};
    $display("registers: reset values");
    expect_read(ADDR_ID, id_word(), "ID");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL reset");
    expect_read(ADDR_STATUS, 32'h1, "STATUS after power-on");
    expect_read(ADDR_RESULT, 32'h0, "RESULT reset");
    expect_read(ADDR_GRID_ORIGIN, 32'h0, "GRID_ORIGIN reset");
    expect_read(ADDR_GRID_PITCH, 32'h0005_0810, "GRID_PITCH reset");
    expect_read(ADDR_WINDOW, 32'h1F00_1F00, "WINDOW reset");

    $display("registers: writable fields");
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFF, RING_DONE, "CONTROL");
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL keeps bit 0");
    expect_write(ADDR_GRID_ORIGIN, 32'hFFFF_FFFF, RING_DONE, "GRID_ORIGIN");
    expect_read(ADDR_GRID_ORIGIN, 32'h0FFF_0FFF, "GRID_ORIGIN fields");
    expect_write(ADDR_GRID_PITCH, 32'hFFFF_FFFF, RING_DONE, "GRID_PITCH");
    expect_read(ADDR_GRID_PITCH, 32'h000F_3F3F, "GRID_PITCH fields");
    expect_write(ADDR_WINDOW, 32'hFFFF_FFFF, RING_DONE, "WINDOW");
    expect_read(ADDR_WINDOW, 32'h1F1F_1F1F, "WINDOW fields");
    expect_write(ADDR_GRID_ORIGIN, 32'h0123_0456, RING_DONE, "GRID_ORIGIN value");
    expect_write(ADDR_GRID_PITCH, 32'h000B_1A2C, RING_DONE, "GRID_PITCH value");
    expect_write(ADDR_WINDOW, 32'h1503_1102, RING_DONE, "WINDOW value");
    expect_write(ADDR_CONTROL, 32'h0, RING_DONE, "CONTROL value");
    expect_read(ADDR_GRID_ORIGIN, 32'h0123_0456, "GRID_ORIGIN value");
    expect_read(ADDR_GRID_PITCH, 32'h000B_1A2C, "GRID_PITCH value");
    expect_read(ADDR_WINDOW, 32'h1503_1102, "WINDOW value");
    check(config_registers.origin_x == 12'h456 && config_registers.origin_y == 12'h123, "origin fields reach the control");
    check(config_registers.pitch_x == 6'h2C && config_registers.pitch_y == 6'h1A, "pitch fields reach the control");
    check(config_registers.roi_width_m1 == 2'd3 && config_registers.roi_height_m1 == 2'd2, "region fields reach the control");
    check(config_registers.row_min == 5'd2 && config_registers.row_max == 5'd17, "window rows reach the control");
    check(config_registers.col_min == 5'd3 && config_registers.col_max == 5'd21, "window columns reach the control");

    $display("registers: STATUS write-one-to-clear");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFE, RING_DONE, "STATUS other bits");
    expect_read(ADDR_STATUS, 32'h1, "STATUS keeps reset_occurred");
    expect_write(ADDR_STATUS, 32'h1, RING_DONE, "STATUS clear");
    expect_read(ADDR_STATUS, 32'h0, "STATUS cleared");

    $display("registers: read-only and unmapped addresses");
    expect_write(ADDR_ID, 32'h1234_5678, RING_ERROR, "ID is read-only");
    expect_write(ADDR_RESULT, 32'h1, RING_ERROR, "RESULT is read-only");
    expect_write(ADDR_DROP_COUNT, 32'h1, RING_ERROR, "DROP_COUNT is read-only");
    expect_write(ADDR_OCC_MAP + 16'd3, 32'h1, RING_ERROR, "OCC_MAP is read-only");
    expect_write(ADDR_SUM + 16'd9, 32'h1, RING_ERROR, "SUM is read-only");
    expect_read(ADDR_ID, id_word(), "ID unchanged");
    foreach (unmapped[index]) begin
      expect_read_error(unmapped[index], "unmapped");
      expect_write(unmapped[index], 32'h5555_AAAA, RING_ERROR, "unmapped");
    end
    check(table_writes == 0, "refused accesses never reach the site table");

    $display("registers: DROP_COUNT and RESULT sources");
    drop_count = 16'hBEEF;
    expect_read(ADDR_DROP_COUNT, 32'h0000_BEEF, "DROP_COUNT");

    $display("registers: target map rows");
    for (int row = 0; row < 32; row += 7) begin
      expect_write(ADDR_TARGET_MAP + 16'(row), 32'hA5A5_0000 | 32'(row), RING_DONE, "TARGET_MAP");
    end
    for (int row = 0; row < 32; row++) begin
      expect_read(ADDR_TARGET_MAP + 16'(row), (row % 7 == 0) ? (32'hA5A5_0000 | 32'(row)) : 32'h0, "TARGET_MAP");
    end

    $display("registers: occupancy map rows");
    for (int row = 0; row < 32; row++) begin
      occ_rows[row] = $urandom;
    end
    for (int row = 0; row < 32; row += 5) begin
      expect_read(ADDR_OCC_MAP + 16'(row), occ_rows[row], "OCC_MAP");
    end

    $display("registers: site table through the table port");
    for (int word = 0; word < 512; word++) begin
      thr_words[word] = $urandom;
      sum_words[word] = $urandom;
    end
    foreach (delays[index]) begin
      int delay;
      delay = delays[index];
      table_delay = delay;
      expect_write(ADDR_THRESHOLD + 16'(9 + delay), 32'h1111_0000 + 32'(delay), RING_DONE, "THRESHOLD");
      check(thr_words[9 + delay] == 32'h1111_0000 + 32'(delay), "THRESHOLD write reaches the table");
      expect_read(ADDR_THRESHOLD + 16'(9 + delay), 32'h1111_0000 + 32'(delay), "THRESHOLD");
      expect_read(ADDR_THRESHOLD + 16'd511, thr_words[511], "THRESHOLD last word");
      expect_read(ADDR_SUM + 16'(100 + delay), sum_words[100 + delay], "SUM");
      expect_read(ADDR_SUM + 16'd511, sum_words[511], "SUM last word");
    end
    table_delay = 1;

    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_NO_ACCESS, "nothing outstanding after the register test");
    check(core_accesses == ring_launches, "every launched access is served once");
  endtask

  // Ring protocol
  task automatic test_ring();
    logic [3:0]  other_commands [4] = '{4'h0, 4'h4, 4'h9, 4'hF};
    logic [15:0] flits [4];
    logic [15:0] result [4];
    logic [7:0]  status;
    logic [31:0] data;

    $display("ring: packets for other nodes pass unchanged");
    for (int command = 0; command < 16; command++) begin
      flits = '{{4'(command), OTHER_NODE, 8'($urandom)}, 16'($urandom), 16'($urandom), 16'($urandom)};
      ring_packet(flits, command % 3, result);
      check(result == flits, $sformatf("command %0d for node %h passes unchanged", command, OTHER_NODE));
    end

    $display("ring: empty and unknown commands for this node pass unchanged");
    foreach (other_commands[index]) begin
      flits = '{{other_commands[index], NODE, 8'h5C}, 16'h1234, 16'h5678, 16'h9ABC};
      ring_packet(flits, 0, result);
      check(result == flits, "empty or unknown command passes unchanged");
    end

    $display("ring: fetch with nothing outstanding");
    ring_command(RING_FETCH, 16'hAAAA, 32'h5555_5555, status, result);
    check(status == RING_NO_ACCESS, "fetch without an access gives NO_ACCESS");
    check(result[1] == 16'hAAAA && result[2] == 16'h5555, "NO_ACCESS leaves the flits");

    $display("ring: one outstanding access, BUSY and PENDING");
    table_delay = 400;
    ring_command(RING_WRITE, ADDR_THRESHOLD + 16'd33, 32'hCAFE_F00D, status, result);
    check(status == RING_ACCEPTED, "write accepted");
    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_PENDING, "fetch while the table is busy gives PENDING");
    ring_command(RING_READ, ADDR_ID, 32'h0, status, result);
    check(status == RING_BUSY, "second access while one is outstanding gives BUSY");
    ring_command(RING_WRITE, ADDR_CONTROL, 32'h1, status, result);
    check(status == RING_BUSY, "second write while one is outstanding gives BUSY");

    $display("ring: passing packets while an access is pending");
    flits = '{{RING_READ, OTHER_NODE, 8'h00}, 16'h0001, 16'h0002, 16'h0003};
    ring_packet(flits, 1, result);
    check(result == flits, "packet for another node passes while pending");
    ring_fetch_result(ADDR_THRESHOLD + 16'd33, status, data);
    check(status == RING_DONE && data == 32'h0, "pending write completes");
    check(thr_words[33] == 32'hCAFE_F00D, "pending write reached the table");
    table_delay = 1;

    $display("ring: passing packets while a fetch result is held");
    ring_command(RING_READ, ADDR_THRESHOLD + 16'd33, 32'h0, status, result);
    check(status == RING_ACCEPTED, "read accepted");
    ring_idle(40);
    for (int index = 0; index < 3; index++) begin
      flits = '{{RING_FETCH, OTHER_NODE, 8'h00}, 16'($urandom), 16'($urandom), 16'($urandom)};
      ring_packet(flits, index, result);
      check(result == flits, "fetch for another node passes while a result is held");
    end
    ring_command(RING_WRITE, ADDR_CONTROL, 32'h1, status, result);
    check(status == RING_BUSY, "write while a result is held gives BUSY");
    ring_fetch_result(ADDR_THRESHOLD + 16'd33, status, data);
    check(status == RING_DONE && data == 32'hCAFE_F00D, "held read result returned");
    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_NO_ACCESS, "a DONE fetch frees the node");

    $display("ring: flits with gaps");
    flits = '{{RING_WRITE, NODE, 8'h00}, ADDR_GRID_ORIGIN, 16'h0ABC, 16'h0DEF};
    ring_packet(flits, 3, result);
    check(result[0] == {RING_WRITE, NODE, RING_ACCEPTED}, "write with gaps accepted");
    ring_fetch_result(ADDR_GRID_ORIGIN, status, data);
    check(status == RING_DONE, "write with gaps completes");
    expect_read(ADDR_GRID_ORIGIN, 32'h0ABC_0DEF, "write with gaps lands");

    $display("ring: a packet cut short drops its access");
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sop = 1'b1;
    ring_in_data = {RING_WRITE, NODE, 8'h00};
    @(negedge clk_ring);
    ring_in_sop = 1'b0;
    ring_in_data = ADDR_CONTROL;
    ring_idle(2);
    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_NO_ACCESS, "cut packet leaves no access");
    ring_command(RING_READ, ADDR_CONTROL, 32'h0, status, result);
    check(status == RING_ACCEPTED, "node takes an access after a cut packet");
    ring_fetch_result(ADDR_CONTROL, status, data);
    check(status == RING_DONE, "access after a cut packet completes");

    $display("ring: stray flits outside a packet pass unchanged");
    out_flits.delete();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sop = 1'b0;
    ring_in_data = 16'h3155;
    ring_idle(3);
    check(out_flits.size() == 1 && out_flits[0] == 16'h3155, "stray flit passes unchanged");

    $display("ring: back-to-back packets");
    flits = '{{RING_READ, NODE, 8'h00}, ADDR_ID, 16'h0, 16'h0};
    out_flits.delete();
    for (int index = 0; index < 8; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sop = (index % 4 == 0);
      ring_in_data = (index < 4) ? flits[index % 4] : ((index == 4) ? {RING_FETCH, OTHER_NODE, 8'h00} : 16'(index));
    end
    ring_idle(3);
    check(out_flits.size() == 8, "eight flits out");
    check(out_flits[0] == {RING_READ, NODE, RING_ACCEPTED}, "first packet accepted");
    check(out_flits[4] == {RING_FETCH, OTHER_NODE, 8'h00}, "second packet passes");
    ring_fetch_result(ADDR_ID, status, data);
    check(status == RING_DONE && data == id_word(), "back-to-back read completes");
    check(core_accesses == ring_launches, "every launched access is served once");
  endtask

  // Sequencer handshake and run phases
  task automatic test_sequencer();
    logic [2:0]  frame_codes [4] = '{IMG_DROP, IMG_RESET, IMG_SHORT_FRAME, IMG_SHORT_LINE};
    logic [15:0] result [4];
    bit          seen;
    logic [7:0]  status;
    logic [31:0] data;
    int          starts_before;

    $display("sequencer: image-only run");
    expect_write(ADDR_STATUS, 32'hFF, RING_DONE, "clear STATUS");
    expect_write(ADDR_CONTROL, 32'h0, RING_DONE, "image-only");
    expect_write(ADDR_GRID_PITCH, 32'h0009_0C0A, RING_DONE, "pitch for the run");
    imager_result = IMG_OK;
    imager_delay = 30;
    starts_before = arm_count;
    seq_pulse();
    check(seq_busy === 1'b1, "seq_busy high after seq_start");
    wait_done(200, seen);
    check(seen, "image-only run ends with seq_done");
    check(arm_count == starts_before + 1, "imager armed once");
    check(armed_config.pitch_x == 6'h0A && armed_config.pitch_y == 6'h0C, "run takes the configuration");
    check(armed_full_run == 1'b0, "run takes CONTROL");

    $display("sequencer: seq_start in the first idle cycle and while busy");
    core_tick();
    check(seq_busy === 1'b0, "seq_busy low after seq_done");
    seq_start = 1'b1;
    core_tick();
    check(seq_busy === 1'b1, "start accepted in the first idle cycle");
    repeat (5) core_tick();
    seq_start = 1'b0;
    check(arm_count == starts_before + 2, "a held seq_start arms one run");
    wait_done(200, seen);
    check(seen, "second run ends");
    core_tick();
    seq_start = 1'b1;
    core_tick();
    seq_start = 1'b0;
    repeat (10) core_tick();
    seq_pulse();
    seq_pulse();
    wait_done(200, seen);
    check(seen, "third run ends");
    check(arm_count == starts_before + 3, "pulses while busy are ignored");
    repeat (3) core_tick();
    expect_read(ADDR_STATUS, 32'h0, "image-only runs end clean");
    expect_read(ADDR_RESULT, 32'h0, "image-only run has no result");

    $display("sequencer: full run with pairs");
    expect_write(ADDR_CONTROL, 32'h1, RING_DONE, "full run");
    compactor_rows = 7'd3;
    compactor_cols = 7'd5;
    compactor_rows_are_sources = 1'b1;
    compactor_src_overflow = 1'b0;
    compactor_tgt_overflow = 1'b1;
    solver_delay = 40;
    emitter_delay = 45;
    seq_pulse();
    wait_done(400, seen);
    check(seen, "full run ends");
    check(compaction_count > 0 && assign_count > 0, "compaction and assignment ran");
    expect_read(ADDR_RESULT, {8'd0, 1'b1, 7'd3, 1'b0, 7'd5, 1'b0, 7'd3}, "RESULT rows are sources");
    expect_read(ADDR_STATUS, 32'h80, "target overflow reported");

    $display("sequencer: emitter before solver, targets as rows");
    compactor_rows = 7'd4;
    compactor_cols = 7'd64;
    compactor_rows_are_sources = 1'b0;
    compactor_src_overflow = 1'b1;
    compactor_tgt_overflow = 1'b0;
    solver_delay = 60;
    emitter_delay = 20;
    seq_pulse();
    repeat (30 + 3 + 32 + 5 + 2 + 50) core_tick();
    check(seq_busy === 1'b1, "run waits for the solver");
    wait_done(400, seen);
    check(seen, "run ends after both");
    expect_read(ADDR_RESULT, {8'd0, 1'b0, 7'd4, 1'b0, 7'd4, 1'b0, 7'd64}, "RESULT targets as rows");
    expect_read(ADDR_STATUS, 32'h40, "source overflow reported, target overflow cleared at start");
    expect_write(ADDR_STATUS, 32'h40, RING_DONE, "clear source overflow");
    expect_read(ADDR_STATUS, 32'h0, "run bits clear by write");

    $display("sequencer: full run with no pair");
    compactor_rows = 7'd0;
    compactor_cols = 7'd9;
    compactor_rows_are_sources = 1'b1;
    compactor_src_overflow = 1'b0;
    compactor_tgt_overflow = 1'b0;
    begin
      int assigns_before;
      assigns_before = assign_count;
      seq_pulse();
      wait_done(400, seen);
      check(seen, "empty run ends");
      check(assign_count == assigns_before, "empty run skips the solve");
    end
    expect_read(ADDR_RESULT, {8'd0, 1'b1, 7'd0, 1'b0, 7'd9, 1'b0, 7'd0}, "RESULT empty");

    $display("sequencer: frame errors end the run");
    foreach (frame_codes[index]) begin
      logic [2:0] code;
      int         compactions_before;
      code = frame_codes[index];
      imager_result = code;
      compactions_before = compaction_count;
      seq_pulse();
      wait_done(200, seen);
      check(seen, "broken frame ends the run");
      check(compaction_count == compactions_before, "broken frame skips compaction");
      expect_read(ADDR_STATUS, 32'h2 | (32'h2 << code), $sformatf("status for frame code %0d", code));
    end
    imager_result = IMG_OK;

    $display("sequencer: configuration copied at seq_start");
    compactor_rows = 7'd2;
    expect_write(ADDR_WINDOW, 32'h0A05_0C03, RING_DONE, "window for the run");
    imager_delay = 300;
    seq_pulse();
    repeat (4) @(posedge clk_core);
    expect_write(ADDR_WINDOW, 32'h1F00_1F00, RING_DONE, "window during the run");
    expect_write(ADDR_CONTROL, 32'h0, RING_DONE, "control during the run");
    check(run_config.row_min == 5'd3 && run_config.row_max == 5'd12, "run keeps its window rows");
    check(run_config.col_min == 5'd5 && run_config.col_max == 5'd10, "run keeps its window columns");
    check(u_control.run_full == 1'b1, "run keeps its mode");
    begin
      int compactions_before;
      compactions_before = compaction_count;
      wait_done(2000, seen);
      check(seen, "run ends");
      check(compaction_count == compactions_before + 1, "run stays a full run");
    end
    expect_read(ADDR_STATUS, 32'h0, "clean run after broken frames clears the run bits");
    imager_delay = 30;

    $display("sequencer: target map write held while busy");
    expect_write(ADDR_CONTROL, 32'h1, RING_DONE, "full run");
    for (int row = 0; row < 4; row++) begin
      expect_write(ADDR_TARGET_MAP + 16'(row), 32'h0F00_0000 | 32'(row), RING_DONE, "target map before the run");
    end
    imager_delay = 200;
    seq_pulse();
    ring_command(RING_WRITE, ADDR_TARGET_MAP + 16'd2, 32'h7777_7777, status, result);
    check(status == RING_ACCEPTED, "target map write accepted during the run");
    begin
      int pending_polls = 0;
      status = RING_PENDING;
      while (status == RING_PENDING && pending_polls < 400) begin
        ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
        if (status == RING_PENDING) begin
          pending_polls++;
        end
      end
      check(pending_polls > 3, "target map write pending during the run");
      check(status == RING_DONE, "held target map write completes after the run");
    end
    check(compactor_snapshot[2] == 32'h0F00_0002, "compaction sees the map from before the write");
    expect_read(ADDR_TARGET_MAP + 16'd2, 32'h7777_7777, "held write lands after the run");
    imager_delay = 30;
    check(core_accesses == ring_launches, "every launched access is served once");
    check(start_count == done_count, "every accepted start ends with seq_done");
  endtask

  // Core reset alone
  task automatic test_core_reset();
    logic [7:0]  status;
    logic [31:0] data;
    logic [15:0] result [4];
    bit          seen;
    int          done_before;

    $display("core reset: registers return to reset values");
    expect_write(ADDR_GRID_PITCH, 32'h0001_0101, RING_DONE, "pitch before reset");
    expect_write(ADDR_TARGET_MAP + 16'd6, 32'h6666_6666, RING_DONE, "target map before reset");
    expect_write(ADDR_STATUS, 32'h1, RING_DONE, "clear reset_occurred");
    expect_read(ADDR_STATUS, 32'h0, "reset_occurred cleared");

    $display("core reset: abandons an access waiting for the table");
    table_delay = 300;
    ring_command(RING_WRITE, ADDR_THRESHOLD + 16'd5, 32'h5555_0005, status, result);
    check(status == RING_ACCEPTED, "write accepted");
    ring_idle(6);
    check(tbl_req === 1'b1, "table access in flight");
    pixel_ready = 1'b0;
    fork
      reset_core(RESET_MIN);
    join_none
    #1;
    check(seq_busy === 1'b1, "seq_busy high at once on a core reset");
    ring_idle(5);
    check(core_active === 1'b0, "ring sees the core reset");
    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_ERROR, "abandoned access returns ERROR");
    check(result[1] == ADDR_THRESHOLD + 16'd5 && result[2] == 16'h0 && result[3] == 16'h0, "ERROR carries the address");
    table_delay = 1;
    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_NO_ACCESS, "ERROR frees the node");
    release_pixels_after(20);
    wait_core_ready();
    wait_ring_ready();
    expect_read(ADDR_GRID_PITCH, 32'h0005_0810, "pitch back to reset");
    expect_read(ADDR_TARGET_MAP + 16'd6, 32'h0, "target map cleared");
    expect_read(ADDR_STATUS, 32'h1, "reset_occurred after a core reset");

    $display("core reset: refused accesses while the core is in reset");
    pixel_ready = 1'b0;
    rst_core_n = 1'b0;
    ring_idle(4);
    ring_command(RING_WRITE, ADDR_CONTROL, 32'h1, status, result);
    check(status == RING_REFUSED_RESET, "write refused during a core reset");
    ring_command(RING_READ, ADDR_ID, 32'h0, status, result);
    check(status == RING_REFUSED_RESET, "read refused during a core reset");
    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_NO_ACCESS, "refused access leaves nothing outstanding");
    check(seq_busy === 1'b1, "seq_busy high during a core reset");

    $display("core reset: first access after the release");
    rst_core_n = 1'b1;
    do begin
      @(posedge clk_ring);
      #1;
    end while (core_active !== 1'b1);
    out_flits.delete();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sop = 1'b1;
    ring_in_data = {RING_READ, NODE, 8'h00};
    @(negedge clk_ring);
    ring_in_sop = 1'b0;
    ring_in_data = ADDR_CONTROL;
    @(negedge clk_ring);
    ring_in_data = 16'h0;
    @(negedge clk_ring);
    ring_in_data = 16'h0;
    ring_idle(3);
    check(out_flits.size() == 4 && out_flits[0][7:0] == RING_ACCEPTED, "access in the first ring cycle after release accepted");
    ring_fetch_result(ADDR_CONTROL, status, data);
    check(status == RING_DONE && data == 32'h0, "first access after release completes");

    $display("core reset: seq_busy until the pixel flush is done");
    repeat (30) core_tick();
    check(seq_busy === 1'b1, "seq_busy held while the pixel buffer flushes");
    pixel_ready = 1'b1;
    do begin
      core_tick();
    end while (seq_busy !== 1'b0);
    seq_start = 1'b1;
    core_tick();
    seq_start = 1'b0;
    check(seq_busy === 1'b1, "seq_start in the first idle cycle after a core reset accepted");
    wait_done(200, seen);
    check(seen, "first run after a core reset ends");

    $display("core reset: aborts a run without seq_done");
    expect_write(ADDR_CONTROL, 32'h1, RING_DONE, "full run");
    solver_delay = 400;
    seq_pulse();
    do begin
      core_tick();
    end while (slv_start !== 1'b1);
    repeat (10) core_tick();
    done_before = done_count;
    pixel_ready = 1'b0;
    reset_core(RESET_MIN);
    release_pixels_after(8);
    wait_core_ready();
    repeat (500) core_tick();
    check(done_count == done_before, "core reset ends a run without seq_done");
    solver_delay = 40;
    wait_ring_ready();
    expect_read(ADDR_ID, id_word(), "ring works after the abort");
  endtask

  // Ring reset alone
  task automatic test_ring_reset();
    logic [7:0]  status;
    logic [31:0] data;
    logic [15:0] result [4];
    bit          seen;
    int          writes_before;

    $display("ring reset: abandons an access after its table cycle");
    expect_write(ADDR_STATUS, 32'h1, RING_DONE, "clear reset_occurred");
    expect_write(ADDR_GRID_PITCH, 32'h0002_0303, RING_DONE, "pitch before reset");
    table_delay = 120;
    writes_before = table_writes;
    ring_command(RING_WRITE, ADDR_THRESHOLD + 16'd77, 32'h7777_0077, status, result);
    check(status == RING_ACCEPTED, "write accepted");
    ring_idle(5);
    check(tbl_req === 1'b1, "table access in flight");
    reset_ring(RESET_MIN);
    do begin
      @(posedge clk_ring);
      #1;
    end while (rst_ring_sync_n !== 1'b1);
    check(tbl_req === 1'b1, "core side keeps the started table access");
    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_NO_ACCESS, "fetch in the first cycle after a ring reset finds nothing");
    ring_command(RING_READ, ADDR_GRID_PITCH, 32'h0, status, result);
    check(status == RING_ACCEPTED, "new access accepted while the old table cycle finishes");
    ring_fetch_result(ADDR_GRID_PITCH, status, data);
    check(status == RING_DONE && data == 32'h0002_0303, "new access served after the abandoned one");
    check(table_writes == writes_before + 1 && thr_words[77] == 32'h7777_0077, "started table write finished");
    table_delay = 1;
    expect_read(ADDR_STATUS, 32'h0, "ring reset leaves STATUS");

    $display("ring reset: drops a held target map write, run goes on");
    expect_write(ADDR_TARGET_MAP + 16'd9, 32'h0000_0909, RING_DONE, "target map before the run");
    expect_write(ADDR_CONTROL, 32'h1, RING_DONE, "full run");
    expect_write(ADDR_WINDOW, 32'h1E01_1D02, RING_DONE, "window for the run");
    compactor_rows = 7'd2;
    imager_delay = 400;
    seq_pulse();
    ring_command(RING_WRITE, ADDR_TARGET_MAP + 16'd9, 32'h9999_9999, status, result);
    check(status == RING_ACCEPTED, "target map write accepted during the run");
    ring_idle(4);
    reset_ring(RESET_MIN);
    wait_ring_ready();
    ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
    check(status == RING_NO_ACCESS, "held write abandoned");
    check(seq_busy === 1'b1, "run goes on through a ring reset");
    check(run_config.row_max == 5'd29 && run_config.col_min == 5'd1, "run keeps its configuration");
    wait_done(3000, seen);
    check(seen, "run ends after a ring reset");
    check(compactor_snapshot[9] == 32'h0000_0909, "compaction sees the old row");
    expect_read(ADDR_TARGET_MAP + 16'd9, 32'h0000_0909, "abandoned write never lands");
    expect_read(ADDR_WINDOW, 32'h1E01_1D02, "ring reset keeps the registers");
    imager_delay = 30;

    $display("ring reset: in the middle of a passing packet");
    fork
      begin
        logic [15:0] flits [4];
        flits = '{{RING_READ, OTHER_NODE, 8'h00}, 16'h1, 16'h2, 16'h3};
        for (int index = 0; index < 4; index++) begin
          @(negedge clk_ring);
          ring_in_valid = 1'b1;
          ring_in_sop = (index == 0);
          ring_in_data = flits[index];
        end
        ring_idle(1);
      end
      begin
        @(posedge clk_ring);
        @(posedge clk_ring);
        #5;
        reset_ring(RESET_MIN);
      end
    join
    check(ring_out_valid === 1'b0, "ring output idle during its reset");
    wait_ring_ready();
    expect_read(ADDR_ID, id_word(), "ring works after a reset in mid-packet");
    check(core_accesses == ring_launches, "every launched access is served once");
  endtask

  // Resets at their minimum length, alone and together, in every cycle of a transfer
  task automatic test_resets_min();
    logic [7:0]  status;
    logic [31:0] data;
    logic [15:0] result [4];
    int          done_seen;
    int          error_seen;
    int          refused_seen;
    logic [7:0]  transfer_status;
    int          served;
    logic [31:0] previous_value;

    $display("minimum resets: both together");
    pixel_ready = 1'b0;
    fork
      reset_core(RESET_MIN);
      reset_ring(RESET_MIN);
    join
    release_pixels_after(4);
    wait_core_ready();
    wait_ring_ready();
    expect_read(ADDR_ID, id_word(), "ID after both resets");
    expect_read(ADDR_STATUS, 32'h1, "STATUS after both resets");

    for (int kind = 0; kind < 3; kind++) begin
      done_seen = 0;
      error_seen = 0;
      refused_seen = 0;
      case (kind)
        0: $display("minimum resets: core reset in each core cycle of a write");
        1: $display("minimum resets: ring reset in each core cycle of a write");
        default: $display("minimum resets: both resets in each core cycle of a write");
      endcase
      previous_value = 32'h0;
      for (int offset = 0; offset < 64; offset++) begin
        logic [31:0] value;
        value = {16'h0, 4'h0, 12'(offset * 37 + kind)};
        core_accesses = 0;
        ring_launches = 0;
        tolerate_cuts = (kind != 0);
        fork
          begin : transfer
            ring_command(RING_WRITE, ADDR_GRID_ORIGIN, value, status, result);
            if (status == RING_ACCEPTED) begin
              ring_fetch_result(ADDR_GRID_ORIGIN, status, data);
            end
            transfer_status = status;
          end
          begin : hit
            #(100.0 + CORE_PERIOD * offset + 0.37 * offset);
            pixel_ready = (kind == 1);
            if (kind != 1) begin
              fork
                reset_core(RESET_MIN);
              join_none
            end
            if (kind != 0) begin
              reset_ring(RESET_MIN);
            end
          end
        join
        tolerate_cuts = 1'b0;
        served = core_accesses;
        if (kind != 1) begin
          release_pixels_after(3);
        end
        wait_core_ready();
        wait_ring_ready();
        if (transfer_status == RING_DONE) begin
          done_seen++;
        end else if (transfer_status == RING_ERROR) begin
          error_seen++;
        end
        if (kind == 0) begin
          check(transfer_status == RING_DONE || transfer_status == RING_ERROR, $sformatf("offset %0d: write ends DONE or ERROR", offset));
        end
        ring_command(RING_FETCH, 16'h0, 32'h0, status, result);
        check(status == RING_NO_ACCESS, $sformatf("offset %0d: node idle after the reset", offset));
        check(core_accesses <= ring_launches, $sformatf("offset %0d: no access appears that the ring did not launch", offset));
        if (kind == 1) begin
          logic [7:0]  read_status;
          logic [31:0] read_data;
          ring_access(1'b0, ADDR_GRID_ORIGIN, 32'h0, read_status, read_data);
          check(read_status == RING_DONE, $sformatf("offset %0d: read after a ring reset", offset));
          if (transfer_status == RING_DONE) begin
            check(read_data == value, $sformatf("offset %0d: completed write holds", offset));
          end else begin
            check(read_data == value || read_data == previous_value, $sformatf("offset %0d: origin holds %h, written %h or %h", offset, read_data, value, previous_value));
          end
          previous_value = read_data;
        end
        expect_write(ADDR_CONTROL, 32'(offset & 1), RING_DONE, $sformatf("offset %0d: write after the reset", offset));
        expect_read(ADDR_CONTROL, 32'(offset & 1), $sformatf("offset %0d: read after the reset", offset));
        if (kind != 1) begin
          expect_read(ADDR_STATUS, 32'h1, $sformatf("offset %0d: reset_occurred", offset));
        end
        refused_seen += (served == 0) ? 1 : 0;
      end
      $display("  completed %0d, errors %0d, never served %0d of 64 offsets", done_seen, error_seen, refused_seen);
      if (kind == 0) begin
        check(error_seen > 0 && done_seen > 0, "core resets fall both before and after the write completes");
      end
    end
  endtask

  // Scan bypass of the reset synchronizers
  task automatic test_scan_bypass();
    $display("scan: reset synchronizers follow their port");
    scan_mode = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #1;
    check(rst_core_sync_n === 1'b0 && rst_ring_sync_n === 1'b0, "bypassed resets assert with the port");
    check(core_active === 1'b0 && ring_active === 1'b0, "foreign reset copies follow the port");
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #1;
    check(rst_core_sync_n === 1'b1 && rst_ring_sync_n === 1'b1, "bypassed resets release with the port");
    check(core_active === 1'b1 && ring_active === 1'b1, "foreign reset copies release with the port");
    scan_en = 1'b1;
    repeat (2) @(posedge clk_core);
    #1;
    check(u_target_map.g_row[3].row_bits == tmap_wdata, "scan enable opens the row clock gates");
    scan_en = 1'b0;
    scan_mode = 1'b0;
    power_on();
  endtask

  // Watchdog
  initial begin
    #(20_000_000);
    $display("FAIL: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test_name;
    int    seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int row = 0; row < 32; row++) begin
      occ_rows[row] = 32'h0;
    end
    $timeformat(-9, 0, " ns", 0);
    $display("control unit bench, test %s", test_name);
    power_on();
    if (test_name == "all" || test_name == "registers") begin
      test_registers();
    end
    if (test_name == "all" || test_name == "ring") begin
      test_ring();
    end
    if (test_name == "all" || test_name == "sequencer") begin
      test_sequencer();
    end
    if (test_name == "all" || test_name == "core_reset") begin
      test_core_reset();
    end
    if (test_name == "all" || test_name == "ring_reset") begin
      test_ring_reset();
    end
    if (test_name == "all" || test_name == "resets_min") begin
      test_resets_min();
    end
    if (test_name == "all" || test_name == "scan") begin
      test_scan_bypass();
    end
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
