// Assignment engine unit testbench

`timescale 1ns / 1ps

module ora_solver_tb #(
  parameter int ASSIGN_SIZE = 64
);

  localparam int LANES = 8;
  localparam int COLUMNS = ASSIGN_SIZE / LANES;
  localparam int STEP_CYCLES = COLUMNS + 4;
  localparam int RECORD_WORDS = 2 + 2 * ASSIGN_SIZE;
  localparam int MAX_WORDS = 1 << 20;
  localparam int TIMEOUT_CYCLES = 200000;

  logic                      clk;
  logic                      rst_n;
  logic                      slv_start;
  logic                      slv_done;
  logic [ASSIGN_SIZE*10-1:0] row_coord;
  logic [ASSIGN_SIZE*10-1:0] col_coord;
  logic [6:0]                n_rows;
  logic [6:0]                n_cols;
  logic                      pair_valid;
  logic [5:0]                pair_row;
  logic [5:0]                pair_col;
  logic                      pair_last;
  logic                      pair_ready;

  logic [31:0] case_words [MAX_WORDS];
  int          cycle;
  int          errors;

  ora_solver #(
    .ASSIGN_SIZE (ASSIGN_SIZE)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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

  // Column potentials, kept negated in the lanes
  logic [10:0] column_potential [ASSIGN_SIZE];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar index = 0; index < COLUMNS; index++) begin : g_column
      assign column_potential[LANES*index + lane] = dut.g_lane[lane].u_lane.g_column[index].column_potential;
    end
  end

  // Any bank write, to catch a fill that overlaps the first row read
  logic [LANES-1:0] bank_writing;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    assign bank_writing[lane] = dut.g_lane[lane].u_bank.writing;
  end

  // First and last word reads of a row in one bank
  logic reading_first_word;
  logic reading_last_word;

  assign reading_first_word = dut.g_lane[3].u_bank.word_reading && (dut.g_lane[3].u_bank.address[2:0] == 3'd0);
  assign reading_last_word = dut.g_lane[3].u_bank.word_reading && (dut.g_lane[3].u_bank.address[2:0] == 3'(COLUMNS - 1));

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Solve one case and report what came out
  task automatic run_case(input int number, input int base);
    int  row_total;
    int  column_total;
    int  flags;
    int  reset_cycle;
    int  start_cycle;
    int  pairs_seen;
    int  phase;
    int  phase_steps;
    int  last_start;
    int  shortest_step;
    int  longest_step;
    int  last_read;
    int  read_gaps;
    bit  root_row;
    bit  stalls;
    bit  solving;
    bit  done;
    string columns_line;

    row_total = case_words[base][15:8];
    column_total = case_words[base][7:0];
    flags = case_words[base][31:16];
    reset_cycle = case_words[base + 1];
    stalls = flags[0];

    for (int entry = 0; entry < ASSIGN_SIZE; entry++) begin
      row_coord[entry*10 +: 10] = case_words[base + 2 + entry][9:0];
      col_coord[entry*10 +: 10] = case_words[base + 2 + ASSIGN_SIZE + entry][9:0];
    end
    n_rows = 7'(row_total);
    n_cols = 7'(column_total);

    // Start, then reset in mid-solve when asked
    if (flags[1]) begin
      @(negedge clk);
      slv_start = 1'b1;
      @(negedge clk);
      slv_start = 1'b0;
      repeat (reset_cycle) @(negedge clk);
      #2;
      rst_n = 1'b0;
      repeat (3) begin
        @(negedge clk);
        if (slv_done || pair_valid) begin
          $display("BENCH_ERROR %0d output active during reset", number);
          errors++;
        end
      end
      rst_n = 1'b1;
      $display("RESET %0d after %0d cycles", number, reset_cycle);
    end

    @(negedge clk);
    slv_start = 1'b1;
    start_cycle = cycle;

    pairs_seen = 0;
    phase = -1;
    phase_steps = 0;
    last_start = 0;
    shortest_step = 1 << 30;
    longest_step = 0;
    last_read = 0;
    read_gaps = 0;
    root_row = 1'b1;
    solving = 1'b0;
    done = 1'b0;
    columns_line = "";

    // Drive pair_ready at each falling edge and look at the cycle it belongs to
    while (!done) begin
      @(negedge clk);
      slv_start = 1'b0;
      pair_ready = stalls ? (($urandom % 4) != 0) : 1'b1;

      // The last fill write may still be on the pins in the cycle of the first row start
      if (solving && bank_writing != '0) begin
        $display("BENCH_ERROR %0d bank written during row steps", number);
        errors++;
      end

      // The next row's first read comes five cycles after the last read of a row
      if (reading_first_word && !root_row) begin
        read_gaps++;
        if (cycle - last_read != 5) begin
          $display("BENCH_ERROR %0d first read %0d cycles after the last", number, cycle - last_read);
          errors++;
        end
      end
      if (reading_last_word) begin
        last_read = cycle;
      end

      // Count row steps and the cycles between phases
      if (dut.row_start) begin
        root_row = dut.next_root;
        if (dut.next_root) begin
          if (phase >= 0) begin
            $display("PHASE %0d %0d %0d %0d", number, phase, phase_steps, cycle - last_start - STEP_CYCLES);
          end
          phase++;
          phase_steps = 1;
        end else begin
          phase_steps++;
          if (cycle - last_start < shortest_step) begin
            shortest_step = cycle - last_start;
          end
          if (cycle - last_start > longest_step) begin
            longest_step = cycle - last_start;
          end
        end
        last_start = cycle;
        solving = 1'b1;
      end
      // The first pair read comes one cycle after the last phase ends
      if (dut.emit_requested && phase >= 0 && solving) begin
        $display("PHASE %0d %0d %0d %0d", number, phase, phase_steps, cycle - 1 - last_start - STEP_CYCLES);
        solving = 1'b0;
        phase = -2;
      end

      // Take pairs in row order
      if (pair_valid && pair_ready) begin
        if (int'(pair_row) != pairs_seen) begin
          $display("BENCH_ERROR %0d pair row %0d, expected %0d", number, pair_row, pairs_seen);
          errors++;
        end
        if (pair_last != (pairs_seen == row_total - 1)) begin
          $display("BENCH_ERROR %0d last flag %0d on pair %0d", number, pair_last, pairs_seen);
          errors++;
        end
        columns_line = {columns_line, $sformatf(" %0d", pair_col)};
        pairs_seen++;
      end

      if (slv_done) begin
        done = 1'b1;
        if (pairs_seen != row_total) begin
          $display("BENCH_ERROR %0d done after %0d pairs of %0d", number, pairs_seen, row_total);
          errors++;
        end
      end
      if (cycle - start_cycle > TIMEOUT_CYCLES) begin
        $display("BENCH_ERROR %0d timeout", number);
        errors++;
        done = 1'b1;
      end
    end
    pair_ready = 1'b0;

    // Nothing may follow the done pulse
    repeat (3) begin
      @(negedge clk);
      if (slv_done || pair_valid) begin
        $display("BENCH_ERROR %0d output after done", number);
        errors++;
      end
    end

    $display("PAIRS %0d%s", number, columns_line);
    $display("CYCLES %0d %0d %0d %0d %0d", number, cycle - start_cycle, shortest_step, longest_step, read_gaps);

    // Dump the potentials the solve left behind
    columns_line = "";
    for (int row = 0; row < row_total; row++) begin
      columns_line = {columns_line, $sformatf(" %0d", dut.u_row_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row][10:0])};
    end
    $display("ROWPOT %0d%s", number, columns_line);
    columns_line = "";
    for (int column = 0; column < column_total; column++) begin
      columns_line = {columns_line, $sformatf(" %0d", column_potential[column])};
    end
    $display("COLPOT %0d%s", number, columns_line);
  endtask

  initial begin
    string case_file;
    int    count;

    rst_n = 1'b0;
    slv_start = 1'b0;
    pair_ready = 1'b0;
    row_coord = '0;
    col_coord = '0;
    n_rows = 7'd0;
    n_cols = 7'd0;
    cycle = 0;
    errors = 0;

    if (!$value$plusargs("cases=%s", case_file) || !$value$plusargs("count=%d", count)) begin
      $display("BENCH_ERROR no case file");
      $fatal(1, "usage: +cases=FILE +count=N");
    end
    $readmemh(case_file, case_words);
    $display("BENCH size %0d, %0d cases from %s", ASSIGN_SIZE, count, case_file);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < count; number++) begin
      run_case(number, number * RECORD_WORDS);
    end

    $display("BENCH finished, %0d bench errors", errors);
    $finish;
  end

endmodule
