// Compaction and emission unit testbench

module emit_tb;

  parameter int ASSIGN_SIZE = 64;

  localparam int HEADER_WORDS = 2;
  localparam int RECORD_WORDS = 323;
  localparam int MAX_CASES = 400;
  localparam int BUFFER_WORDS = 256;
  localparam int AHEAD_WORDS = 4;
  localparam int SCAN_LIMIT = 140;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [31:0] vectors [HEADER_WORDS + MAX_CASES * RECORD_WORDS];
  int          case_count;

  logic [31:0] occupancy [32];
  logic [31:0] target_map [32];
  logic [4:0]  window_row_min;
  logic [4:0]  window_row_max;
  logic [4:0]  window_col_min;
  logic [4:0]  window_col_max;

  logic                      cmp_start = 1'b0;
  logic                      cmp_done;
  logic [4:0]                occ_rd_row;
  logic [31:0]               occ_rd_data;
  logic [4:0]                tmap_rd_row;
  logic [31:0]               tmap_rd_data;
  logic [ASSIGN_SIZE*10-1:0] row_coord;
  logic [ASSIGN_SIZE*10-1:0] col_coord;
  logic [6:0]                n_rows;
  logic [6:0]                n_cols;
  logic                      rows_are_sources;
  logic [6:0]                n_src;
  logic [6:0]                n_tgt;
  logic                      src_overflow;
  logic                      tgt_overflow;

  logic        em_start = 1'b0;
  logic        em_done;
  logic        pair_valid = 1'b0;
  logic [5:0]  pair_row = '0;
  logic [5:0]  pair_col = '0;
  logic        pair_last = 1'b0;
  logic        pair_ready;
  logic        mv_valid;
  logic [31:0] mv_data;
  logic        mv_ready = 1'b0;

  int          errors = 0;
  int          checks = 0;
  int          ready_percent = 100;
  bit          abort = 1'b0;
  longint      cycle = 0;
  logic [31:0] expected_stream [$];
  logic [31:0] expected_writes [$];
  int          streamed = 0;
  int          bubbles = 0;
  int          pairs_accepted = 0;
  int          scan_worst = 0;
  int          scan_total = 0;
  int          scans = 0;
  int          emit_overhead = 0;
  bit          last_write_seen = 1'b0;
  bit          zero_start_seen = 1'b0;
  bit          held = 1'b0;
  bit          run_open = 1'b0;
  logic [31:0] held_data;

  always #5 clk = !clk;

  // Maps with row-read ports, as the map modules give them
  assign occ_rd_data = occupancy[occ_rd_row];
  assign tmap_rd_data = target_map[tmap_rd_row];

  ora_compactor #(
    .ASSIGN_SIZE (ASSIGN_SIZE)
  ) u_compactor (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cmp_start        (cmp_start),
    .cmp_done         (cmp_done),
    .window_row_min   (window_row_min),
    .window_row_max   (window_row_max),
    .window_col_min   (window_col_min),
    .window_col_max   (window_col_max),
    .occ_rd_row       (occ_rd_row),
    .occ_rd_data      (occ_rd_data),
    .tmap_rd_row      (tmap_rd_row),
    .tmap_rd_data     (tmap_rd_data),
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

  ora_move_emitter #(
    .ASSIGN_SIZE (ASSIGN_SIZE)
  ) u_emitter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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

  function automatic logic [31:0] word(int index, int offset);
    return vectors[HEADER_WORDS + index * RECORD_WORDS + offset];
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  task automatic expect_equal(string what, longint actual, longint expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
    end
  endtask

  // Stream consumer and protocol checks
  always @(posedge clk) begin
    #1;
    mv_ready = ($urandom_range(99) < ready_percent);
  end

  always @(negedge clk) begin
    cycle++;
    checks++;
    if ($isunknown({mv_valid, pair_ready, em_done, cmp_done}) || (mv_valid && $isunknown(mv_data))) begin
      fail("a control output or valid move data is unknown");
    end
    if (!rst_n) begin
      checks++;
      if (mv_valid || pair_ready) begin
        fail("a port offers a transfer in reset");
      end
      held = 1'b0;
    end else begin
      if (held) begin
        checks++;
        if (!mv_valid || mv_data !== held_data) begin
          fail("mv_valid fell or mv_data changed while held");
        end
      end
      if (mv_ready && !mv_valid && expected_stream.size() != 0) begin
        bubbles++;
      end
      if (mv_valid && mv_ready) begin
        checks++;
        if (expected_stream.size() == 0) begin
          fail($sformatf("unexpected descriptor %08x", mv_data));
        end else begin
          if (mv_data !== expected_stream[0]) begin
            fail($sformatf("streamed %08x, expected %08x", mv_data, expected_stream[0]));
          end
          void'(expected_stream.pop_front());
        end
        streamed++;
      end
      held = mv_valid && !mv_ready;
      held_data = mv_data;
    end
  end

  // Buffer writes in order, and em_done right after the last one
  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (em_done != (last_write_seen || zero_start_seen)) begin
        fail($sformatf("em_done is %0b one cycle after a last write %0b or a start without pairs %0b",
                       em_done, last_write_seen, zero_start_seen));
      end
      checks++;
      if (pair_ready && !run_open) begin
        fail("pair_ready outside a run");
      end
      if (em_start) begin
        run_open = (n_rows != 0);
      end else if (pair_valid && pair_ready && pair_last) begin
        run_open = 1'b0;
      end
      last_write_seen = 1'b0;
      zero_start_seen = em_start && (n_rows == 0);
      if (u_emitter.buffer_enable && u_emitter.write_valid) begin
        checks++;
        if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected buffer write %08x", u_emitter.write_data));
        end else begin
          if (u_emitter.write_data !== expected_writes[0]) begin
            fail($sformatf("wrote %08x, expected %08x", u_emitter.write_data, expected_writes[0]));
          end
          void'(expected_writes.pop_front());
        end
        last_write_seen = u_emitter.write_data[31];
      end
    end else begin
      last_write_seen = 1'b0;
      zero_start_seen = 1'b0;
      run_open = 1'b0;
    end
  end

  // Drive inputs just after the edge, check them at the falling edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Set the maps and window of one case
  task automatic load_case(int index);
    logic [31:0] window;
    window = word(index, 0);
    window_row_min = window[4:0];
    window_row_max = window[12:8];
    window_col_min = window[20:16];
    window_col_max = window[28:24];
    for (int row = 0; row < 32; row++) begin
      occupancy[row] = word(index, 3 + row);
      target_map[row] = word(index, 35 + row);
    end
  endtask

  // Run compaction and compare with the model
  task automatic compact_case(int index);
    logic [31:0] counts;
    int          rows;
    int          cols;
    int          cycles;
    bit          unknown;

    next_cycle();
    load_case(index);
    cmp_start = 1'b1;
    next_cycle();
    cmp_start = 1'b0;
    cycles = 0;
    @(negedge clk);
    while (!cmp_done && !abort) begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        $fatal(1, "compaction of case %0d never ended", index);
      end
    end
    if (abort) begin
      return;
    end

    counts = word(index, 1);
    rows = int'(counts[22:16]);
    cols = int'(word(index, 2));
    unknown = $isunknown({n_src, n_tgt, n_rows, n_cols, rows_are_sources, src_overflow, tgt_overflow});
    unknown = unknown || $isunknown({row_coord, col_coord});
    checks++;
    if (unknown) begin
      fail($sformatf("case %0d compaction result is unknown", index));
    end
    expect_equal($sformatf("case %0d n_src", index), n_src, counts[6:0]);
    expect_equal($sformatf("case %0d n_tgt", index), n_tgt, counts[14:8]);
    expect_equal($sformatf("case %0d n_rows", index), n_rows, rows);
    expect_equal($sformatf("case %0d n_cols", index), n_cols, cols);
    expect_equal($sformatf("case %0d rows_are_sources", index), rows_are_sources, counts[23]);
    expect_equal($sformatf("case %0d src_overflow", index), src_overflow, counts[24]);
    expect_equal($sformatf("case %0d tgt_overflow", index), tgt_overflow, counts[25]);
    for (int entry = 0; entry < rows; entry++) begin
      expect_equal($sformatf("case %0d row_coord[%0d]", index, entry), row_coord[entry * 10 +: 10],
                   word(index, 67 + entry));
    end
    for (int entry = 0; entry < cols; entry++) begin
      expect_equal($sformatf("case %0d col_coord[%0d]", index, entry), col_coord[entry * 10 +: 10],
                   word(index, 131 + entry));
    end

    scans++;
    scan_total += cycles;
    if (cycles > scan_worst) begin
      scan_worst = cycles;
    end
    checks++;
    if (cycles > SCAN_LIMIT) begin
      fail($sformatf("case %0d compaction took %0d cycles, over %0d", index, cycles, SCAN_LIMIT));
    end
  endtask

  // Feed the case's pairs as the solver would, with random gaps
  task automatic emit_case(int index, int gap_percent);
    int     rows;
    int     pair;
    int     waited;
    int     elapsed;
    longint started;

    rows = int'(n_rows);
    for (int entry = 0; entry < rows; entry++) begin
      expected_writes.push_back(word(index, 259 + entry));
      expected_stream.push_back(word(index, 259 + entry));
    end

    next_cycle();
    em_start = 1'b1;
    started = cycle;
    next_cycle();
    em_start = 1'b0;
    pair = 0;
    waited = 0;
    while (pair < rows && !abort) begin
      pair_valid = ($urandom_range(99) >= gap_percent);
      pair_row = 6'(pair);
      pair_col = 6'(word(index, 195 + pair));
      pair_last = (pair == rows - 1);
      @(negedge clk);
      if (pair_valid && pair_ready) begin
        pair++;
        pairs_accepted++;
      end
      next_cycle();
      pair_valid = 1'b0;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "pairs of case %0d were never taken", index);
      end
    end

    waited = 0;
    @(negedge clk);
    while (!em_done && !abort) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "em_done of case %0d never came", index);
      end
    end

    // Measure emission without gaps or a full buffer
    elapsed = int'(cycle - started);
    if (gap_percent == 0 && !abort && expected_stream.size() < BUFFER_WORDS - ASSIGN_SIZE
        && elapsed - rows > emit_overhead) begin
      emit_overhead = elapsed - rows;
    end
  endtask

  task automatic run_case(int index, int gap_percent);
    compact_case(index);
    if (!abort) begin
      emit_case(index, gap_percent);
    end
  endtask

  task automatic drain_stream();
    int waited;
    ready_percent = 100;
    waited = 0;
    while (expected_stream.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "stream never drained, %0d words left", expected_stream.size());
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // Assert reset for a few cycles, release after a clock edge
  task automatic pulse_reset(int cycles);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    cmp_start = 1'b0;
    em_start = 1'b0;
    pair_valid = 1'b0;
    expected_stream.delete();
    expected_writes.delete();
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  function automatic int find_case(bit want_zero_rows, bit want_full_rows);
    for (int index = 0; index < case_count; index++) begin
      logic [31:0] counts = word(index, 1);
      if (want_zero_rows && counts[22:16] == 0) begin
        return index;
      end
      if (want_full_rows && counts[22:16] == 7'(ASSIGN_SIZE)) begin
        return index;
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    int    full_case;
    int    zero_case;
    int    accepted_before;
    int    streamed_before;
    int    quiet;
    int    burst;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    case_count = int'(vectors[0]);
    if (vectors[1] != 32'(ASSIGN_SIZE) || case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "vectors %s are for size %0d with %0d cases, bench is size %0d", path, vectors[1], case_count,
             ASSIGN_SIZE);
    end
    full_case = find_case(1'b0, 1'b1);
    zero_case = find_case(1'b1, 1'b0);
    if (full_case < 0 || zero_case < 0) begin
      $fatal(1, "vectors lack a case with full lists or one without pairs");
    end
    $display("size %0d, %0d cases from %s", ASSIGN_SIZE, case_count, path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Back-to-back runs with random gaps and random mv_ready
    $display("runs back to back with random handshakes");
    for (int index = 0; index < case_count; index++) begin
      ready_percent = (index % 4 == 0) ? 100 : $urandom_range(10, 95);
      run_case(index, (index % 3 == 0) ? 0 : $urandom_range(0, 70));
    end
    drain_stream();
    $display("  %0d runs, %0d descriptors streamed, %0d errors", case_count, streamed, errors);

    // Full buffer: the emitter must wait and keep every descriptor
    $display("full buffer");
    ready_percent = 0;
    accepted_before = pairs_accepted;
    streamed_before = streamed;
    fork
      begin
        for (int run = 0; run < 6; run++) begin
          run_case(full_case, 0);
        end
      end
      begin
        quiet = 0;
        while (quiet < 200) begin
          @(negedge clk);
          quiet = (pair_valid && !pair_ready) ? quiet + 1 : 0;
        end
        expect_equal("pairs accepted while the stream is stopped", pairs_accepted - accepted_before,
                     BUFFER_WORDS + AHEAD_WORDS);
        expect_equal("descriptors streamed while stopped", streamed - streamed_before, 0);
        ready_percent = 40;
      end
    join
    drain_stream();
    $display("  %0d errors", errors);

    // Stream rate from a filled buffer with mv_ready high
    $display("stream rate");
    ready_percent = 0;
    for (int run = 0; run < 3; run++) begin
      run_case(full_case, 0);
    end
    repeat (10) @(negedge clk);
    burst = expected_stream.size();
    streamed_before = streamed;
    bubbles = 0;
    @(negedge clk);
    ready_percent = 100;
    repeat (burst) @(negedge clk);
    #1;
    expect_equal("words streamed in as many cycles", streamed - streamed_before, burst);
    expect_equal("cycles without a word while words wait", bubbles, 0);
    $display("  %0d words in %0d cycles", streamed - streamed_before, burst);
    drain_stream();

    // A start without pairs
    $display("start without pairs");
    run_case(zero_case, 0);
    next_cycle();
    pair_valid = 1'b1;
    pair_last = 1'b1;
    repeat (20) next_cycle();
    pair_valid = 1'b0;
    pair_last = 1'b0;
    expect_equal("descriptors after a start without pairs", expected_stream.size(), 0);

    // Reset in mid-traffic, then a start in the first cycle after
    $display("reset in mid-traffic");
    for (int trial = 0; trial < 12; trial++) begin
      ready_percent = $urandom_range(20, 100);
      fork
        begin
          run_case(full_case, 20);
          run_case(trial % case_count, 20);
        end
        begin
          repeat ($urandom_range(2, 260)) @(negedge clk);
          abort = 1'b1;
        end
      join
      pulse_reset($urandom_range(1, 5));
      abort = 1'b0;
      run_case(trial % case_count, 10);
      drain_stream();
    end
    $display("  %0d errors", errors);

    $display("compaction cycles: worst %0d, mean %0d over %0d scans", scan_worst, scan_total / scans, scans);
    $display("emission cycles from em_start to em_done: pairs + %0d at most, without gaps", emit_overhead);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
