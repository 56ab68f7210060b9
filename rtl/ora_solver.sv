// Assignment engine

module ora_solver #(
  parameter int ASSIGN_SIZE = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      slv_start,
  output logic                      slv_done,

  input  logic [ASSIGN_SIZE*10-1:0] row_coord,
  input  logic [ASSIGN_SIZE*10-1:0] col_coord,
  input  logic [6:0]                n_rows,
  input  logic [6:0]                n_cols,

  output logic                      pair_valid,
  output logic [5:0]                pair_row,
  output logic [5:0]                pair_col,
  output logic                      pair_last,
  input  logic                      pair_ready
);

  localparam int         LANES = 8;
  localparam int         COLUMNS = ASSIGN_SIZE / LANES;
  localparam logic [2:0] LAST_WORD = 3'(COLUMNS - 1);
  localparam logic [3:0] MERGE_COUNT = 4'(COLUMNS + 3);
  localparam int         QUEUE_DEPTH = 4;

  // A fill write leaves its lane two cycles after it is sent, so the first
  // bank read may start three cycles after the last fill cycle
  localparam logic [2:0] DRAIN_COUNT = 3'd1;

  // Row table word: potential in [10:0], assigned column in [16:11]. A column
  // keeps potential zero until it is assigned, so row potentials stay within
  // 0 to 1,922 and column potentials within -1,922 to 0.
  localparam int         POTENTIAL_BITS = 11;
  localparam int         WORD_BITS = 17;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FILL,
    STATE_DRAIN,
    STATE_LAUNCH,
    STATE_STEP,
    STATE_ROOT,
    STATE_FIXUP,
    STATE_WALK,
    STATE_EMIT
  } state_t;

  state_t state;

  // Solve size
  logic [6:0]  row_count;
  logic [6:0]  column_count;
  logic [5:0]  last_row;

  // Cost fill
  logic        initialize;
  logic [5:0]  fill_row;
  logic [2:0]  fill_word;
  logic [2:0]  drain_count;
  logic        fill_valid;
  logic [2:0]  fill_index;
  logic [9:0]  fill_row_site;
  // Row sites over every value of the 6-bit row index; rows past the solve size read zero
  logic [64*10-1:0] row_sites_all;

  // Row steps
  logic [5:0]  phase_row;
  logic [3:0]  step_count;
  logic        row_start;
  logic        next_valid;
  logic        next_root;
  logic        next_select;
  logic [5:0]  next_row;
  logic [5:0]  next_column;
  logic [12:0] phase_distance;

  // Phase end
  logic [LANES-1:0] grant;
  logic [2:0]       grant_lane;
  logic             fixup_reading;
  logic [2:0]       reading_lane;
  logic             fixup_writing;
  logic [2:0]       fixup_lane;
  logic [5:0]       walk_column;

  // Row table requests
  logic                  table_access;
  logic                  table_write;
  logic                  table_write_potential;
  logic                  table_write_column;
  logic [5:0]            table_address;
  logic [WORD_BITS-1:0]  table_data;
  logic                  table_enable;
  logic                  table_write_enable;
  logic [5:0]            table_pin_address;
  logic [63:0]           table_pin_data;
  logic [63:0]           table_pin_mask;
  logic [63:0]           table_read_data;
  logic                  table_arriving;
  logic                  table_clock;
  logic [WORD_BITS-1:0]  table_word;
  logic                  row_read_arriving;
  logic                  potential_ready;

  // Pair emission
  logic [6:0]  emit_next;
  logic        emit_requested;
  logic        emit_sampled;
  logic        emit_captured;
  logic        emit_request;
  logic [2:0]  queue_count;
  logic [2:0]  queue_outstanding;
  logic [2:0]  queue_slot;
  logic [5:0]  queue [QUEUE_DEPTH];
  logic        pair_taken;

  // Lane signals
  logic [LANES-1:0] bank_word_reading;
  logic [LANES-1:0] bank_word_arriving;
  logic [10:0]      bank_cost_word [LANES];
  logic [LANES-1:0] lane_fill_write;
  logic [LANES-1:0] lane_fill_first;
  logic [10:0]      lane_fill_cost [LANES];
  logic [LANES-1:0] lane_minimum_valid;
  logic [12:0]      lane_minimum_distance [LANES];
  logic [2:0]       lane_minimum_index [LANES];
  logic [5:0]       lane_minimum_row [LANES];
  logic [LANES-1:0] lane_minimum_assigned;
  logic [LANES-1:0] lane_tree_pending;
  logic [LANES-1:0] lane_tree_several;
  logic [LANES-1:0] lane_fixup_grant;
  logic [5:0]       lane_fixup_row [LANES];
  logic [10:0]      lane_fixup_potential [LANES];
  logic [5:0]       lane_way_row [LANES];
  logic [5:0]       lane_way_column [LANES];
  logic [LANES-1:0] lane_way_root;
  logic             walk_step;

  // Merge
  logic [15:0]      merge_key [LANES];
  logic [LANES-1:0] beats [LANES];
  logic [LANES-1:0] winner;
  logic [12:0]      winner_distance;
  logic [2:0]       winner_index;
  logic [2:0]       winner_lane;
  logic [5:0]       winner_row;
  logic             winner_assigned;

  // Walk
  logic [5:0]  walked_row;
  logic [5:0]  walked_column;
  logic        walked_root;

  // Fix-up grant
  logic [LANES-1:0] grant_available;
  logic [LANES-1:0] grant_next;
  logic [2:0]       grant_next_lane;

  // Lanes and their banks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [COLUMNS*10-1:0] column_sites;

    // Lane b owns columns 8k + b
    for (genvar index = 0; index < COLUMNS; index++) begin : g_site
      assign column_sites[index*10 +: 10] = col_coord[(LANES*index + lane)*10 +: 10];
    end

    ora_cost_bank #(
      .WORDS_PER_ROW (COLUMNS)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .fill_start    (initialize),
      .fill_write    (lane_fill_write[lane]),
      .fill_first    (lane_fill_first[lane]),
      .fill_cost     (lane_fill_cost[lane]),
      .read_start    (row_start),
      .read_row      (next_row),
      .word_reading  (bank_word_reading[lane]),
      .word_arriving (bank_word_arriving[lane]),
      .cost_word     (bank_cost_word[lane])
    );

    ora_solver_lane #(
      .LANE    (lane),
      .COLUMNS (COLUMNS)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .initialize       (initialize),
      .column_count     (column_count),
      .fill_valid       (fill_valid),
      .fill_index       (fill_index),
      .fill_row_site    (fill_row_site),
      .column_sites     (column_sites),
      .fill_write       (lane_fill_write[lane]),
      .fill_first       (lane_fill_first[lane]),
      .fill_cost        (lane_fill_cost[lane]),
      .word_reading     (bank_word_reading[lane]),
      .word_arriving    (bank_word_arriving[lane]),
      .cost_word        (bank_cost_word[lane]),
      .next_valid       (next_valid),
      .next_root        (next_root),
      .next_select      (next_select),
      .next_row         (next_row),
      .next_column      (next_column),
      .phase_distance   (phase_distance),
      .potential_ready  (potential_ready),
      .potential_in     (table_word[POTENTIAL_BITS-1:0]),
      .minimum_valid    (lane_minimum_valid[lane]),
      .minimum_distance (lane_minimum_distance[lane]),
      .minimum_index    (lane_minimum_index[lane]),
      .minimum_row      (lane_minimum_row[lane]),
      .minimum_assigned (lane_minimum_assigned[lane]),
      .tree_pending     (lane_tree_pending[lane]),
      .tree_several     (lane_tree_several[lane]),
      .fixup_grant      (lane_fixup_grant[lane]),
      .fixup_row        (lane_fixup_row[lane]),
      .fixup_potential  (lane_fixup_potential[lane]),
      .walk_step        (walk_step),
      .walk_column      (walk_column),
      .way_row          (lane_way_row[lane]),
      .way_column       (lane_way_column[lane]),
      .way_root         (lane_way_root[lane])
    );

    assign merge_key[lane] = {lane_minimum_distance[lane], lane_minimum_index[lane]};
  end

  // Decide every pair of lanes, the lower lane on equal keys
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other > lane) begin : g_above
        assign beats[lane][other] = !lane_minimum_valid[other] | (merge_key[lane] <= merge_key[other]);
      end else if (other < lane) begin : g_below
        assign beats[lane][other] = !lane_minimum_valid[other] | !(merge_key[other] <= merge_key[lane]);
      end else begin : g_self
        assign beats[lane][other] = 1'b1;
      end
    end

    assign winner[lane] = lane_minimum_valid[lane] & (&beats[lane]);
  end

  always_comb begin
    winner_distance = 13'd0;
    winner_index = 3'd0;
    winner_lane = 3'd0;
    winner_row = 6'd0;
    winner_assigned = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      winner_distance = winner_distance | ({13{winner[lane]}} & lane_minimum_distance[lane]);
      winner_index = winner_index | ({3{winner[lane]}} & lane_minimum_index[lane]);
      winner_lane = winner_lane | ({3{winner[lane]}} & 3'(lane));
      winner_row = winner_row | ({6{winner[lane]}} & lane_minimum_row[lane]);
      winner_assigned = winner_assigned | (winner[lane] & lane_minimum_assigned[lane]);
    end
  end

  // Grant the lowest lane with a tree column left after the grant in flight
  for (genvar lane = 0; lane < LANES; lane++) begin : g_available
    assign grant_available[lane] = grant[lane] ? lane_tree_several[lane] : lane_tree_pending[lane];
  end

  always_comb begin
    grant_next = '0;
    grant_next_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (grant_available[lane]) begin
        grant_next = LANES'(1) << lane;
        grant_next_lane = 3'(lane);
      end
    end
  end

  assign lane_fixup_grant = grant;

  // Read the walked column
  assign walk_step = (state == STATE_WALK);
  assign walked_row = lane_way_row[walk_column[2:0]];
  assign walked_column = lane_way_column[walk_column[2:0]];
  assign walked_root = lane_way_root[walk_column[2:0]];

  // Request pair reads while the queue has room
  assign pair_taken = pair_valid & pair_ready;
  assign queue_outstanding = queue_count + 3'(emit_requested) + 3'(emit_sampled) + 3'(emit_captured);
  assign emit_request = (state == STATE_EMIT) & (emit_next < row_count) & (queue_outstanding - 3'(pair_taken) < 3'(QUEUE_DEPTH));
  assign queue_slot = queue_count - 3'(pair_taken);

  // Sequence the solve
  assign row_sites_all = (64*10)'(row_coord);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      row_count <= 7'd0;
      column_count <= 7'd0;
      last_row <= 6'd0;
      initialize <= 1'b0;
      fill_row <= 6'd0;
      fill_word <= 3'd0;
      drain_count <= 3'd0;
      fill_valid <= 1'b0;
      fill_index <= 3'd0;
      fill_row_site <= 10'd0;
      phase_row <= 6'd0;
      step_count <= 4'd0;
      row_start <= 1'b0;
      next_valid <= 1'b0;
      next_root <= 1'b0;
      next_select <= 1'b0;
      next_row <= 6'd0;
      next_column <= 6'd0;
      phase_distance <= 13'd0;
      grant <= '0;
      grant_lane <= 3'd0;
      fixup_reading <= 1'b0;
      reading_lane <= 3'd0;
      fixup_writing <= 1'b0;
      fixup_lane <= 3'd0;
      walk_column <= 6'd0;
      table_access <= 1'b0;
      table_write <= 1'b0;
      table_write_potential <= 1'b0;
      table_write_column <= 1'b0;
      table_address <= 6'd0;
      table_data <= '0;
      emit_next <= 7'd0;
      slv_done <= 1'b0;
    end else begin
      initialize <= 1'b0;
      fill_valid <= 1'b0;
      row_start <= 1'b0;
      next_valid <= 1'b0;
      table_access <= 1'b0;
      table_write <= 1'b0;
      table_write_potential <= 1'b0;
      table_write_column <= 1'b0;
      slv_done <= 1'b0;
      grant <= '0;
      fixup_reading <= |grant;
      reading_lane <= grant_lane;
      fixup_writing <= fixup_reading;
      fixup_lane <= reading_lane;

      // Write back a fixed-up tree row, three cycles after its grant
      if (fixup_writing) begin
        table_access <= 1'b1;
        table_write <= 1'b1;
        table_write_potential <= 1'b1;
        table_address <= lane_fixup_row[fixup_lane];
        table_data <= WORD_BITS'(lane_fixup_potential[fixup_lane]);
      end

      case (state)
        STATE_IDLE: begin
          if (slv_start) begin
            row_count <= n_rows;
            column_count <= n_cols;
            last_row <= 6'(n_rows - 7'd1);
            fill_row <= 6'd0;
            fill_word <= 3'd0;
            phase_row <= 6'd0;
            emit_next <= 7'd0;
            if (n_rows == 7'd0) begin
              slv_done <= 1'b1;
            end else begin
              initialize <= 1'b1;
              state <= STATE_FILL;
            end
          end
        end

        // Send eight costs a cycle and clear each row's table word. The banks take their
        // row address from next_row when the row's first cost reaches them, three cycles on.
        STATE_FILL: begin
          fill_valid <= 1'b1;
          fill_index <= fill_word;
          fill_row_site <= row_sites_all[fill_row*10 +: 10];
          if (fill_word == 3'd0) begin
            next_row <= fill_row;
            table_access <= 1'b1;
            table_write <= 1'b1;
            table_write_potential <= 1'b1;
            table_write_column <= 1'b1;
            table_address <= fill_row;
            table_data <= '0;
          end
          if (fill_word == LAST_WORD) begin
            fill_word <= 3'd0;
            fill_row <= fill_row + 6'd1;
            if (fill_row == last_row) begin
              drain_count <= 3'd0;
              state <= STATE_DRAIN;
            end
          end else begin
            fill_word <= fill_word + 3'd1;
          end
        end

        // Let the last fill writes reach the banks
        STATE_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_COUNT) begin
            state <= STATE_LAUNCH;
          end
        end

        // Start a phase at its root row
        STATE_LAUNCH: begin
          row_start <= 1'b1;
          next_valid <= 1'b1;
          next_root <= 1'b1;
          next_select <= 1'b0;
          next_row <= phase_row;
          next_column <= 6'd0;
          phase_distance <= 13'd0;
          step_count <= 4'd0;
          state <= STATE_STEP;
        end

        // Merge the lane minima once the last compare is in
        STATE_STEP: begin
          if (step_count == MERGE_COUNT) begin
            next_valid <= 1'b1;
            next_root <= 1'b0;
            next_select <= winner_assigned;
            next_row <= winner_row;
            next_column <= {winner_index, winner_lane};
            phase_distance <= winner_distance;
            row_start <= winner_assigned;
            step_count <= 4'd0;
            if (!winner_assigned) begin
              walk_column <= {winner_index, winner_lane};
              state <= STATE_ROOT;
            end
          end else begin
            step_count <= step_count + 4'd1;
          end
        end

        // The root row enters its phase with zero potential
        STATE_ROOT: begin
          table_access <= 1'b1;
          table_write <= 1'b1;
          table_write_potential <= 1'b1;
          table_address <= phase_row;
          table_data <= WORD_BITS'(phase_distance[POTENTIAL_BITS-1:0]);
          grant <= grant_next;
          grant_lane <= grant_next_lane;
          state <= (|grant_available) ? STATE_FIXUP : STATE_WALK;
        end

        // Visit every tree column once, and walk when the last grant has been read
        STATE_FIXUP: begin
          grant <= grant_next;
          grant_lane <= grant_next_lane;
          if (!(|grant) & !fixup_reading & !(|grant_available)) begin
            state <= STATE_WALK;
          end
        end

        // Walk the augmenting path, one column write a cycle
        STATE_WALK: begin
          walk_column <= walked_column;
          table_access <= 1'b1;
          table_write <= 1'b1;
          table_write_column <= 1'b1;
          table_address <= walked_row;
          table_data <= {walk_column, POTENTIAL_BITS'(0)};
          if (walked_root) begin
            phase_row <= phase_row + 6'd1;
            state <= (phase_row == last_row) ? STATE_EMIT : STATE_LAUNCH;
          end
        end

        // Read the assignment in row order
        STATE_EMIT: begin
          if (emit_request) begin
            table_access <= 1'b1;
            table_address <= emit_next[5:0];
            emit_next <= emit_next + 7'd1;
          end
          if (pair_taken & pair_last) begin
            slv_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Row table pins, with the row-step read taken straight from the merge
  assign table_enable = table_access | row_start;
  assign table_write_enable = table_write & !row_start;
  assign table_pin_address = row_start ? next_row : table_address;
  assign table_pin_data = 64'(table_data);
  assign table_pin_mask = {{(64-WORD_BITS){1'b1}}, {(WORD_BITS-POTENTIAL_BITS){table_write_column}}, {POTENTIAL_BITS{table_write_potential}}};

  ora_sram_1p_64x64 u_row_table (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write_enable),
    .address      (table_pin_address),
    .write_data   (table_pin_data),
    .write_mask   (table_pin_mask),
    .read_data    (table_read_data)
  );

  // Capture the row table word at its pins
  ora_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (table_arriving),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
    end else begin
      table_word <= table_read_data[WORD_BITS-1:0];
    end
  end

  // Track reads to the lanes and to the pair queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_arriving <= 1'b0;
      row_read_arriving <= 1'b0;
      potential_ready <= 1'b0;
      emit_requested <= 1'b0;
      emit_sampled <= 1'b0;
      emit_captured <= 1'b0;
    end else begin
      table_arriving <= table_enable & !table_write_enable;
      row_read_arriving <= row_start;
      potential_ready <= row_read_arriving;
      emit_requested <= emit_request;
      emit_sampled <= emit_requested;
      emit_captured <= emit_sampled;
    end
  end

  // Queue pairs for the emitter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      pair_valid <= 1'b0;
      pair_row <= 6'd0;
      pair_last <= 1'b0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue[slot] <= 6'd0;
      end
    end else begin
      queue_count <= queue_slot + 3'(emit_captured);
      pair_valid <= (queue_slot + 3'(emit_captured)) != 3'd0;

      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (emit_captured && (3'(slot) == queue_slot)) begin
          queue[slot] <= table_word[WORD_BITS-1:POTENTIAL_BITS];
        end else if (pair_taken && (slot < QUEUE_DEPTH - 1)) begin
          queue[slot] <= queue[slot+1];
        end
      end

      if (slv_start & (state == STATE_IDLE)) begin
        pair_row <= 6'd0;
        pair_last <= (n_rows == 7'd1);
      end else if (pair_taken) begin
        pair_row <= pair_row + 6'd1;
        pair_last <= (pair_row + 6'd1 == last_row);
      end
    end
  end

  assign pair_col = queue[0];

endmodule
