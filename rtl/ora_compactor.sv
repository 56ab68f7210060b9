// Source and target compaction

module ora_compactor #(
  parameter int ASSIGN_SIZE = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        cmp_start,
  output logic                        cmp_done,

  input  logic [4:0]                  window_row_min,
  input  logic [4:0]                  window_row_max,
  input  logic [4:0]                  window_col_min,
  input  logic [4:0]                  window_col_max,

  output logic [4:0]                  occ_rd_row,
  input  logic [31:0]                 occ_rd_data,
  output logic [4:0]                  tmap_rd_row,
  input  logic [31:0]                 tmap_rd_data,

  output logic [ASSIGN_SIZE*10-1:0]   row_coord,
  output logic [ASSIGN_SIZE*10-1:0]   col_coord,
  output logic [6:0]                  n_rows,
  output logic [6:0]                  n_cols,
  output logic                        rows_are_sources,

  output logic [6:0]                  n_src,
  output logic [6:0]                  n_tgt,
  output logic                        src_overflow,
  output logic                        tgt_overflow
);

  if (ASSIGN_SIZE < 1 || ASSIGN_SIZE > 64) begin : g_size_check
    $error("ASSIGN_SIZE must be 1 to 64");
  end

  // Count both kinds over the whole map first, so that the second scan writes each site straight into the
  // row or column list and the lists never need swapping
  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    LIMIT,
    ORDER,
    COLLECT
  } phase_t;

  typedef struct packed {
    logic [4:0]  first_column;
    logic [4:0]  second_column;
    logic [31:0] rest;
  } pick_t;

  // Lowest two set bits, by prefix counts that saturate at two
  function automatic pick_t pick_lowest_two(input logic [31:0] bits);
    logic [31:0] at_least_one;
    logic [31:0] at_least_two;
    logic [31:0] merged_one;
    logic [31:0] merged_two;
    logic [31:0] below_one;
    logic [31:0] below_two;
    logic [31:0] first;
    logic [31:0] second;
    logic [4:0]  partner;
    pick_t       result;

    at_least_one = bits;
    at_least_two = '0;
    for (int level = 0; level < 5; level++) begin
      merged_one = at_least_one;
      merged_two = at_least_two;
      for (int position = 0; position < 32; position++) begin
        if (position[level]) begin
          partner = 5'(((position >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          merged_one[position] = at_least_one[position] | at_least_one[partner];
          merged_two[position] = at_least_two[position] | at_least_two[partner]
                                 | (at_least_one[position] & at_least_one[partner]);
        end
      end
      at_least_one = merged_one;
      at_least_two = merged_two;
    end

    below_one = {at_least_one[30:0], 1'b0};
    below_two = {at_least_two[30:0], 1'b0};
    first = bits & ~below_one;
    second = bits & below_one & ~below_two;

    result.rest = bits & below_two;
    result.first_column = '0;
    result.second_column = '0;
    for (int position = 0; position < 32; position++) begin
      if (first[position]) begin
        result.first_column = result.first_column | 5'(position);
      end
      if (second[position]) begin
        result.second_column = result.second_column | 5'(position);
      end
    end
    return result;
  endfunction

  // Set bits of one map row, as an adder tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];

    for (int index = 0; index < 16; index++) begin
      pairs[index] = {1'b0, bits[2 * index]} + {1'b0, bits[2 * index + 1]};
    end
    for (int index = 0; index < 8; index++) begin
      quads[index] = {1'b0, pairs[2 * index]} + {1'b0, pairs[2 * index + 1]};
    end
    for (int index = 0; index < 4; index++) begin
      octets[index] = {1'b0, quads[2 * index]} + {1'b0, quads[2 * index + 1]};
    end
    for (int index = 0; index < 2; index++) begin
      halves[index] = {1'b0, octets[2 * index]} + {1'b0, octets[2 * index + 1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  localparam logic [10:0] LIST_LIMIT = 11'(ASSIGN_SIZE);

  phase_t      phase;
  logic [5:0]  scan_row;
  logic        scan_load;

  logic [31:0] column_in_window;
  logic        row_in_window;
  logic [31:0] row_sources;
  logic [31:0] row_targets;

  logic        capture_free;
  logic        capture_enable;
  logic        capture_clock;
  logic        capture_valid;
  logic [4:0]  capture_row;
  logic [31:0] capture_sources;
  logic [31:0] capture_targets;
  logic [5:0]  capture_source_count;
  logic [5:0]  capture_target_count;

  logic        counted_valid;
  logic [5:0]  source_row_count;
  logic [5:0]  target_row_count;
  logic [10:0] source_total;
  logic [10:0] target_total;

  logic        pending_take;
  logic        pending_valid;
  logic [4:0]  pending_row;
  logic [31:0] row_pending;
  logic [31:0] column_pending;
  logic [5:0]  row_left;
  logic [5:0]  column_left;

  pick_t       row_pick;
  pick_t       column_pick;
  logic        collecting;
  logic [6:0]  row_remaining;
  logic [6:0]  column_remaining;
  logic [6:0]  row_position;
  logic [6:0]  column_position;
  logic        row_take_first;
  logic        row_take_second;
  logic        column_take_first;
  logic        column_take_second;
  logic        row_done;
  logic        column_done;
  logic        lists_complete;
  logic        rows_exhausted;

  logic        row_even_valid;
  logic [5:0]  row_even_slot;
  logic [9:0]  row_even_site;
  logic        row_odd_valid;
  logic [5:0]  row_odd_slot;
  logic [9:0]  row_odd_site;
  logic        column_even_valid;
  logic [5:0]  column_even_slot;
  logic [9:0]  column_even_site;
  logic        column_odd_valid;
  logic [5:0]  column_odd_slot;
  logic [9:0]  column_odd_site;

  // Read both maps at the scan row
  assign occ_rd_row = scan_row[4:0];
  assign tmap_rd_row = scan_row[4:0];

  // Mask the row by the window
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      column_in_window[column] = (5'(column) >= window_col_min) && (5'(column) <= window_col_max);
    end
  end

  assign row_in_window = (scan_row[4:0] >= window_row_min) && (scan_row[4:0] <= window_row_max);
  assign row_sources = occ_rd_data & ~tmap_rd_data & column_in_window & {32{row_in_window}};
  assign row_targets = tmap_rd_data & ~occ_rd_data;

  // Hold a map row until both lists are done with it
  assign row_done = (row_left < 6'd3) || (row_remaining < 7'd3);
  assign column_done = (column_left < 6'd3) || (column_remaining < 7'd3);
  assign pending_take = !pending_valid || (row_done && column_done);

  // Capture a row every cycle while counting, and when the pick stage frees it while collecting
  assign capture_free = !capture_valid || pending_take;
  assign capture_enable = (phase == COUNT) || ((phase == COLLECT) && capture_free);
  assign scan_load = capture_enable && !scan_row[5];

  assign lists_complete = (row_remaining == 0) && (column_remaining == 0);
  assign rows_exhausted = scan_row[5] && !capture_valid && !pending_valid;

  // Step the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      scan_row <= '0;
      cmp_done <= 1'b0;
    end else begin
      cmp_done <= 1'b0;
      if (cmp_start) begin
        phase <= COUNT;
        scan_row <= '0;
      end else begin
        case (phase)
          COUNT: begin
            if (scan_row[5] && !capture_valid && !counted_valid) begin
              phase <= LIMIT;
            end
          end
          LIMIT: begin
            phase <= ORDER;
            scan_row <= '0;
          end
          ORDER: begin
            phase <= COLLECT;
          end
          COLLECT: begin
            if (lists_complete || rows_exhausted) begin
              phase <= IDLE;
              cmp_done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
        if (scan_load) begin
          scan_row <= scan_row + 6'd1;
        end
      end
    end
  end

  // Capture the masked map row
  ora_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_row <= '0;
      capture_sources <= '0;
      capture_targets <= '0;
    end else begin
      capture_row <= scan_row[4:0];
      capture_sources <= row_sources;
      capture_targets <= row_targets;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (cmp_start) begin
      capture_valid <= 1'b0;
    end else if (capture_enable) begin
      capture_valid <= scan_load;
    end
  end

  assign capture_source_count = count_ones(capture_sources);
  assign capture_target_count = count_ones(capture_targets);

  // Count sources and targets of each row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      source_row_count <= '0;
      target_row_count <= '0;
      source_total <= '0;
      target_total <= '0;
    end else begin
      counted_valid <= (phase == COUNT) && capture_valid && !cmp_start;
      source_row_count <= capture_source_count;
      target_row_count <= capture_target_count;
      if (cmp_start) begin
        source_total <= '0;
        target_total <= '0;
      end else if (counted_valid) begin
        source_total <= source_total + 11'(source_row_count);
        target_total <= target_total + 11'(target_row_count);
      end
    end
  end

  // Limit the counts and choose the rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_src <= '0;
      n_tgt <= '0;
      src_overflow <= 1'b0;
      tgt_overflow <= 1'b0;
      rows_are_sources <= 1'b0;
      n_rows <= '0;
      n_cols <= '0;
    end else if (!cmp_start) begin
      if (phase == LIMIT) begin
        src_overflow <= source_total > LIST_LIMIT;
        tgt_overflow <= target_total > LIST_LIMIT;
        n_src <= (source_total > LIST_LIMIT) ? 7'(ASSIGN_SIZE) : source_total[6:0];
        n_tgt <= (target_total > LIST_LIMIT) ? 7'(ASSIGN_SIZE) : target_total[6:0];
      end
      if (phase == ORDER) begin
        rows_are_sources <= (n_src <= n_tgt);
        n_rows <= (n_src <= n_tgt) ? n_src : n_tgt;
        n_cols <= (n_src <= n_tgt) ? n_tgt : n_src;
      end
    end
  end

  // Load a captured row or keep picking from the pending one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_row <= '0;
      row_pending <= '0;
      column_pending <= '0;
      row_left <= '0;
      column_left <= '0;
    end else if (phase != COLLECT || cmp_start) begin
      pending_valid <= 1'b0;
    end else if (pending_take) begin
      pending_valid <= capture_valid;
      pending_row <= capture_row;
      row_pending <= rows_are_sources ? capture_sources : capture_targets;
      column_pending <= rows_are_sources ? capture_targets : capture_sources;
      row_left <= rows_are_sources ? capture_source_count : capture_target_count;
      column_left <= rows_are_sources ? capture_target_count : capture_source_count;
    end else begin
      row_pending <= row_pick.rest;
      column_pending <= column_pick.rest;
      row_left <= (row_left > 6'd2) ? row_left - 6'd2 : 6'd0;
      column_left <= (column_left > 6'd2) ? column_left - 6'd2 : 6'd0;
    end
  end

  // Pick up to two sites a cycle for each list
  assign row_pick = pick_lowest_two(row_pending);
  assign column_pick = pick_lowest_two(column_pending);

  assign collecting = (phase == COLLECT) && pending_valid;
  assign row_take_first = collecting && (row_left != 0) && (row_remaining != 0);
  assign row_take_second = collecting && (row_left > 6'd1) && (row_remaining > 7'd1);
  assign column_take_first = collecting && (column_left != 0) && (column_remaining != 0);
  assign column_take_second = collecting && (column_left > 6'd1) && (column_remaining > 7'd1);

  // Track list positions and what is still wanted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_remaining <= '0;
      column_remaining <= '0;
      row_position <= '0;
      column_position <= '0;
    end else if (cmp_start) begin
      row_remaining <= '0;
      column_remaining <= '0;
    end else if (phase == ORDER) begin
      row_remaining <= (n_src <= n_tgt) ? n_src : n_tgt;
      column_remaining <= (n_src <= n_tgt) ? n_tgt : n_src;
      row_position <= '0;
      column_position <= '0;
    end else begin
      row_remaining <= row_remaining - 7'(row_take_first) - 7'(row_take_second);
      column_remaining <= column_remaining - 7'(column_take_first) - 7'(column_take_second);
      row_position <= row_position + 7'(row_take_first) + 7'(row_take_second);
      column_position <= column_position + 7'(column_take_first) + 7'(column_take_second);
    end
  end

  // Sort the picks into even and odd list entries, since two picks in a cycle land on one of each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_even_valid <= 1'b0;
      row_even_slot <= '0;
      row_even_site <= '0;
      row_odd_valid <= 1'b0;
      row_odd_slot <= '0;
      row_odd_site <= '0;
      column_even_valid <= 1'b0;
      column_even_slot <= '0;
      column_even_site <= '0;
      column_odd_valid <= 1'b0;
      column_odd_slot <= '0;
      column_odd_site <= '0;
    end else begin
      row_even_slot <= 6'((row_position + 7'd1) >> 1);
      row_odd_slot <= row_position[6:1];
      column_even_slot <= 6'((column_position + 7'd1) >> 1);
      column_odd_slot <= column_position[6:1];
      if (row_position[0]) begin
        row_even_valid <= row_take_second;
        row_even_site <= {pending_row, row_pick.second_column};
        row_odd_valid <= row_take_first;
        row_odd_site <= {pending_row, row_pick.first_column};
      end else begin
        row_even_valid <= row_take_first;
        row_even_site <= {pending_row, row_pick.first_column};
        row_odd_valid <= row_take_second;
        row_odd_site <= {pending_row, row_pick.second_column};
      end
      if (column_position[0]) begin
        column_even_valid <= column_take_second;
        column_even_site <= {pending_row, column_pick.second_column};
        column_odd_valid <= column_take_first;
        column_odd_site <= {pending_row, column_pick.first_column};
      end else begin
        column_even_valid <= column_take_first;
        column_even_site <= {pending_row, column_pick.first_column};
        column_odd_valid <= column_take_second;
        column_odd_site <= {pending_row, column_pick.second_column};
      end
    end
  end

  // Store the lists, one gated clock per entry
  for (genvar entry = 0; entry < ASSIGN_SIZE; entry++) begin : g_entry
    logic       row_write;
    logic       column_write;
    logic [9:0] row_site;
    logic [9:0] column_site;
    logic       row_clock;
    logic       column_clock;
    logic [9:0] row_entry;
    logic [9:0] column_entry;

    if (entry % 2 == 0) begin : g_even
      assign row_write = row_even_valid && (row_even_slot == 6'(entry / 2));
      assign column_write = column_even_valid && (column_even_slot == 6'(entry / 2));
      assign row_site = row_even_site;
      assign column_site = column_even_site;
    end else begin : g_odd
      assign row_write = row_odd_valid && (row_odd_slot == 6'(entry / 2));
      assign column_write = column_odd_valid && (column_odd_slot == 6'(entry / 2));
      assign row_site = row_odd_site;
      assign column_site = column_odd_site;
    end

    ora_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (row_write),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    ora_clock_gate u_column_gate (
      .clk     (clk),
      .enable  (column_write),
      .scan_en (scan_en),
      .gclk    (column_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_entry <= '0;
      end else begin
        row_entry <= row_site;
      end
    end

    always_ff @(posedge column_clock or negedge rst_n) begin
      if (!rst_n) begin
        column_entry <= '0;
      end else begin
        column_entry <= column_site;
      end
    end

    assign row_coord[entry * 10 +: 10] = row_entry;
    assign col_coord[entry * 10 +: 10] = column_entry;
  end

endmodule
