// Assignment lane

module ora_solver_lane #(
  parameter int LANE = 0,
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  initialize,
  input  logic [6:0]            column_count,

  input  logic                  fill_valid,
  input  logic [2:0]            fill_index,
  input  logic [9:0]            fill_row_site,
  input  logic [COLUMNS*10-1:0] column_sites,
  output logic                  fill_write,
  output logic                  fill_first,
  output logic [10:0]           fill_cost,

  input  logic                  word_reading,
  input  logic                  word_arriving,
  input  logic [10:0]           cost_word,

  input  logic                  next_valid,
  input  logic                  next_root,
  input  logic                  next_select,
  input  logic [5:0]            next_row,
  input  logic [5:0]            next_column,
  input  logic [12:0]           phase_distance,
  input  logic                  potential_ready,
  input  logic [10:0]           potential_in,

  output logic                  minimum_valid,
  output logic [12:0]           minimum_distance,
  output logic [2:0]            minimum_index,
  output logic [5:0]            minimum_row,
  output logic                  minimum_assigned,

  output logic                  tree_pending,
  output logic                  tree_several,
  input  logic                  fixup_grant,
  output logic [5:0]            fixup_row,
  output logic [10:0]           fixup_potential,

  input  logic                  walk_step,
  input  logic [5:0]            walk_column,
  output logic [5:0]            way_row,
  output logic [5:0]            way_column,
  output logic                  way_root
);

  // A reached distance is the phase distance, at most 1,922, plus a reduced cost
  // of at most 3,844, so all ones marks a column not reached yet
  localparam logic [12:0] UNREACHED = 13'h1FFF;
  localparam logic [2:0]  LAST_INDEX = 3'(COLUMNS - 1);
  localparam logic [2:0]  LANE_INDEX = 3'(LANE);
  localparam int          SUM_WIDTH = 15;
  localparam int          LOW_BITS = 8;
  localparam int          HIGH_BITS = SUM_WIDTH - LOW_BITS;
  // Every value of a 3-bit column index has an entry: those past the lane's columns
  // read as zero, so that no read of the arrays below is undefined when the lane holds
  // fewer than eight columns
  localparam int          SLOTS = 8;

  // Broadcast of the row being scanned
  logic [12:0] scan_distance;
  logic [5:0]  current_row;
  logic [5:0]  current_column;
  logic        current_root;
  logic        select_armed;
  logic        select_mark;
  logic [2:0]  select_index;
  logic        phase_end;
  logic        fixup_mode;

  // Column registers, read side. Column potentials never rise above zero, so
  // they are kept negated as magnitudes.
  logic [12:0]        distance_of [SLOTS];
  logic [5:0]         way_row_of [SLOTS];
  logic [5:0]         way_column_of [SLOTS];
  logic [SLOTS-1:0]   way_root_of;
  logic [10:0]        column_potential_of [SLOTS];
  logic [10:0]        tree_potential_of [SLOTS];
  logic [5:0]         row_of [SLOTS];
  logic [SLOTS-1:0]   assigned;
  logic [SLOTS-1:0]   used;

  // Column read ahead of the bank
  logic        row_begin;
  logic        read_running;
  logic        read_enable;
  logic        read_clock;
  logic [2:0]  read_index;
  logic [2:0]  read_position;
  logic [12:0] read_distance;
  logic [10:0] read_column_potential;
  logic [10:0] read_base_potential;
  logic        read_fixup;
  logic [12:0] base_distance;
  logic [5:0]  read_row;
  logic        read_assigned;

  // Tree pick
  logic [2:0]         first_index;
  logic [2:0]         second_index;
  logic [SLOTS-1:0]   later_used;
  logic               fixup_read;
  logic               fixup_write;

  // Row potential of the scanned row
  logic [10:0] row_potential;
  logic        potential_loaded;

  // Cost fill pipeline
  logic              fill_clock;
  logic              fill_busy;
  logic              offset_valid;
  logic              offset_first;
  logic [9:0]        column_site;
  logic signed [5:0] row_offset;
  logic signed [5:0] column_offset;
  logic [9:0]        column_site_of [SLOTS];

  // Row potential subtracted in two halves
  logic [LOW_BITS:0]    potential_low;
  logic [HIGH_BITS-1:0] potential_high;
  logic [LOW_BITS:0]    base_low;
  logic [HIGH_BITS-1:0] base_high;
  logic [HIGH_BITS-1:0] base_high_borrow;
  logic [LOW_BITS:0]    gap_low;
  logic [HIGH_BITS-1:0] gap_high;
  logic [HIGH_BITS-1:0] gap_high_borrow;

  // Row-step pipeline
  logic                 term_clock;
  logic                 compare_clock;
  logic                 minimum_clock;
  logic                 column_active;
  logic [2:0]           term_index;
  logic [SUM_WIDTH-1:0] term_base;
  logic [SUM_WIDTH-1:0] term_gap;
  logic [12:0]          term_distance;
  logic [5:0]           term_row;
  logic                 term_assigned;
  logic                 compare_valid;
  logic [2:0]           compare_index;
  logic [SUM_WIDTH-1:0] compare_base;
  logic [SUM_WIDTH-1:0] compare_gap;
  logic [12:0]          compare_distance;
  logic                 compare_eligible;
  logic [5:0]           compare_row;
  logic                 compare_assigned;

  // Compare stage
  logic [SUM_WIDTH-1:0] candidate_sum;
  logic [SUM_WIDTH-1:0] improve_margin;
  logic [SUM_WIDTH-1:0] cost_term;
  logic [SUM_WIDTH-1:0] minimum_term;
  logic [SUM_WIDTH-1:0] save_sum;
  logic [SUM_WIDTH-1:0] save_carry;
  logic [SUM_WIDTH-1:0] minimum_margin;
  logic [12:0]          candidate;
  logic                 improve;
  logic                 candidate_below;
  logic                 held_below;
  logic                 below_minimum;
  logic [12:0]          new_distance;
  logic                 first_word;
  logic                 take_minimum;
  logic                 clear_distances;

  // Walk
  logic walk_here;

  // Take the broadcast of the next row
  assign phase_end = !next_root & !next_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_distance <= 13'd0;
      current_row <= 6'd0;
      current_column <= 6'd0;
      current_root <= 1'b0;
      select_armed <= 1'b0;
      select_mark <= 1'b0;
      select_index <= 3'd0;
      fixup_mode <= 1'b0;
    end else begin
      select_mark <= next_valid & next_select & (next_column[2:0] == LANE_INDEX);

      if (next_valid) begin
        scan_distance <= phase_distance;
        current_row <= next_row;
        current_column <= next_column;
        current_root <= next_root;
        select_armed <= next_select & (next_column[2:0] == LANE_INDEX);
        select_index <= next_column[5:3];
      end

      if (initialize) begin
        fixup_mode <= 1'b0;
      end else if (next_valid) begin
        fixup_mode <= phase_end;
      end
    end
  end

  // Compute the cost of one column a cycle
  for (genvar index = 0; index < SLOTS; index++) begin : g_site
    if (index < COLUMNS) begin : g_column_site
      assign column_site_of[index] = column_sites[index*10 +: 10];
    end else begin : g_no_site
      assign column_site_of[index] = 10'd0;
    end
  end

  assign fill_busy = fill_valid | offset_valid | fill_write;
  assign column_site = column_site_of[fill_index];

  ora_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (fill_busy),
    .scan_en (scan_en),
    .gclk    (fill_clock)
  );

  always_ff @(posedge fill_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_first <= 1'b0;
      fill_write <= 1'b0;
      fill_first <= 1'b0;
      row_offset <= 6'sd0;
      column_offset <= 6'sd0;
      fill_cost <= 11'd0;
    end else begin
      offset_valid <= fill_valid;
      offset_first <= fill_valid & (fill_index == 3'd0);
      fill_write <= offset_valid;
      fill_first <= offset_first;

      // Take the signed row and column offsets of the two sites, which square alike
      row_offset <= $signed({1'b0, fill_row_site[9:5]}) - $signed({1'b0, column_site[9:5]});
      column_offset <= $signed({1'b0, fill_row_site[4:0]}) - $signed({1'b0, column_site[4:0]});

      // Square and add
      fill_cost <= 11'(row_offset * row_offset) + 11'(column_offset * column_offset);
    end
  end

  // Pick the lowest tree column, and the one after it for a granted cycle
  assign tree_pending = |used;

  always_comb begin
    first_index = 3'd0;
    for (int index = COLUMNS - 1; index >= 0; index--) begin
      if (used[index]) begin
        first_index = 3'(index);
      end
    end
  end

  always_comb begin
    later_used = used;
    later_used[first_index] = 1'b0;
    second_index = 3'd0;
    for (int index = COLUMNS - 1; index >= 0; index--) begin
      if (later_used[index]) begin
        second_index = 3'(index);
      end
    end
  end

  assign tree_several = |later_used;

  // Step the read index through the words a cycle ahead of the bank, or hold the lowest
  // tree column at a phase end. The index must rest at zero, because the first word is
  // read in the cycle of the broadcast. A phase end leaves no tree column, so its pick
  // returns to zero too.
  assign row_begin = next_valid & !phase_end;
  assign read_enable = row_begin | read_running | fixup_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 3'd0;
      read_running <= 1'b0;
      fixup_read <= 1'b0;
      fixup_write <= 1'b0;
    end else begin
      fixup_read <= fixup_grant;
      fixup_write <= fixup_read;

      if (initialize) begin
        read_index <= 3'd0;
        read_running <= 1'b0;
      end else if (row_begin) begin
        read_index <= 3'd1;
        read_running <= 1'b1;
      end else if (read_running) begin
        read_index <= (read_index == LAST_INDEX) ? 3'd0 : read_index + 3'd1;
        read_running <= (read_index != LAST_INDEX);
      end else if (next_valid) begin
        read_index <= first_index;
      end else if (fixup_mode) begin
        read_index <= fixup_grant ? second_index : first_index;
      end
    end
  end

  // Read the column into registers. A root row clears the distances in the cycle of its
  // first read, so that read takes the cleared value itself.
  ora_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= 3'd0;
      read_distance <= 13'd0;
      read_column_potential <= 11'd0;
      read_base_potential <= 11'd0;
      read_fixup <= 1'b0;
      read_row <= 6'd0;
      read_assigned <= 1'b0;
    end else begin
      read_position <= read_index;
      read_distance <= distance_of[read_index] | {13{clear_distances}};
      read_column_potential <= column_potential_of[read_index];
      read_base_potential <= fixup_grant ? tree_potential_of[read_index] : column_potential_of[read_index];
      read_fixup <= fixup_grant;
      read_row <= row_of[read_index];
      read_assigned <= assigned[read_index];
    end
  end

  // Fold the distances and potentials into a base and a gap before the cost arrives. At a
  // phase end the base gives the raised row potential and the gap the raised column
  // potential.
  assign base_distance = read_distance & {13{read_fixup}};

  ora_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (word_reading | fixup_read),
    .scan_en (scan_en),
    .gclk    (term_clock)
  );

  always_ff @(posedge term_clock or negedge rst_n) begin
    if (!rst_n) begin
      term_index <= 3'd0;
      term_base <= '0;
      term_gap <= '0;
      term_distance <= 13'd0;
      term_row <= 6'd0;
      term_assigned <= 1'b0;
    end else begin
      term_index <= read_position;
      term_base <= SUM_WIDTH'(scan_distance) + SUM_WIDTH'(read_base_potential) - SUM_WIDTH'(base_distance);
      term_gap <= SUM_WIDTH'(scan_distance) + SUM_WIDTH'(read_column_potential) - SUM_WIDTH'(read_distance);
      term_distance <= read_distance;
      term_row <= read_row;
      term_assigned <= read_assigned;
    end
  end

  // Subtract the row potential, which reaches the lane only now on the first word. Each
  // difference is formed in two halves, the upper one for both borrows, so that the long
  // wire from the row table meets a short carry chain.
  assign column_active = (7'({term_index, LANE_INDEX}) < column_count);
  assign potential_low = {1'b0, potential_in[LOW_BITS-1:0]};
  assign potential_high = HIGH_BITS'(potential_in[10:LOW_BITS]);

  assign base_low = {1'b0, term_base[LOW_BITS-1:0]} - potential_low;
  assign base_high = term_base[SUM_WIDTH-1:LOW_BITS] - potential_high;
  assign base_high_borrow = term_base[SUM_WIDTH-1:LOW_BITS] + ~potential_high;

  assign gap_low = {1'b0, term_gap[LOW_BITS-1:0]} - potential_low;
  assign gap_high = term_gap[SUM_WIDTH-1:LOW_BITS] - potential_high;
  assign gap_high_borrow = term_gap[SUM_WIDTH-1:LOW_BITS] + ~potential_high;

  ora_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (word_arriving),
    .scan_en (scan_en),
    .gclk    (compare_clock)
  );

  always_ff @(posedge compare_clock or negedge rst_n) begin
    if (!rst_n) begin
      compare_index <= 3'd0;
      compare_base <= '0;
      compare_gap <= '0;
      compare_distance <= 13'd0;
      compare_eligible <= 1'b0;
      compare_row <= 6'd0;
      compare_assigned <= 1'b0;
    end else begin
      compare_index <= term_index;
      compare_base <= {base_low[LOW_BITS] ? base_high_borrow : base_high, base_low[LOW_BITS-1:0]};
      compare_gap <= {gap_low[LOW_BITS] ? gap_high_borrow : gap_high, gap_low[LOW_BITS-1:0]};
      compare_distance <= term_distance;
      compare_eligible <= column_active & !used[term_index];
      compare_row <= term_row;
      compare_assigned <= term_assigned;
    end
  end

  // Compare the candidate, cost plus base, with the column and the lane minimum
  assign candidate_sum = SUM_WIDTH'(cost_word) + compare_base;
  assign improve_margin = SUM_WIDTH'(cost_word) + compare_gap;
  assign candidate = candidate_sum[12:0];
  assign improve = compare_eligible & improve_margin[SUM_WIDTH-1];

  // Test cost plus base against the minimum in carry-save form, so that one carry chain
  // decides it rather than two in series
  assign cost_term = SUM_WIDTH'(cost_word);
  assign minimum_term = ~SUM_WIDTH'(minimum_distance);
  assign save_sum = cost_term ^ compare_base ^ minimum_term;
  assign save_carry = (cost_term & compare_base) | (cost_term & minimum_term) | (compare_base & minimum_term);
  assign minimum_margin = save_sum + {save_carry[SUM_WIDTH-2:0], 1'b1};
  assign candidate_below = minimum_margin[SUM_WIDTH-1];

  // The new distance is the smaller of candidate and held distance, so either one below
  // the minimum takes it
  assign held_below = (compare_distance < minimum_distance);
  assign below_minimum = candidate_below | held_below;
  assign new_distance = improve ? candidate : compare_distance;
  assign first_word = (compare_index == 3'd0);
  assign take_minimum = compare_valid & compare_eligible & (first_word | !minimum_valid | below_minimum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      minimum_valid <= 1'b0;
    end else begin
      compare_valid <= word_arriving;

      // Lowest word wins among equal distances
      if (take_minimum) begin
        minimum_valid <= 1'b1;
      end else if (compare_valid & first_word) begin
        minimum_valid <= 1'b0;
      end
    end
  end

  ora_clock_gate u_minimum_gate (
    .clk     (clk),
    .enable  (take_minimum),
    .scan_en (scan_en),
    .gclk    (minimum_clock)
  );

  always_ff @(posedge minimum_clock or negedge rst_n) begin
    if (!rst_n) begin
      minimum_distance <= 13'd0;
      minimum_index <= 3'd0;
      minimum_row <= 6'd0;
      minimum_assigned <= 1'b0;
    end else begin
      minimum_distance <= new_distance;
      minimum_index <= compare_index;
      minimum_row <= compare_row;
      minimum_assigned <= compare_assigned;
    end
  end

  // Keep the row potential for the column that this row came through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_potential <= 11'd0;
      potential_loaded <= 1'b0;
    end else begin
      potential_loaded <= potential_ready & select_armed;
      if (potential_ready) begin
        row_potential <= potential_in;
      end
    end
  end

  // Hand the raised row potential of a fixed tree column to the row table
  assign fixup_row = term_row;
  assign fixup_potential = term_base[10:0];

  // Show the walked column
  assign walk_here = walk_step & (walk_column[2:0] == LANE_INDEX);
  assign way_row = way_row_of[walk_column[5:3]];
  assign way_column = way_column_of[walk_column[5:3]];
  assign way_root = way_root_of[walk_column[5:3]];

  assign clear_distances = initialize | (next_valid & next_root);

  // Column registers, each group on its own gate so that none recirculates its value
  for (genvar index = 0; index < COLUMNS; index++) begin : g_column
    logic        compare_hit;
    logic        mark_hit;
    logic        load_hit;
    logic        grant_hit;
    logic        write_hit;
    logic        walk_hit;
    logic        search_clock;
    logic        potential_clock;
    logic        tree_clock;
    logic        assignment_clock;
    logic [12:0] distance;
    logic [5:0]  previous_row;
    logic [5:0]  previous_column;
    logic        previous_root;
    logic [10:0] column_potential;
    logic [10:0] tree_potential;
    logic [5:0]  column_row;
    logic        column_assigned;
    logic        column_used;

    assign compare_hit = compare_valid & improve & (compare_index == 3'(index));
    assign mark_hit = select_mark & (select_index == 3'(index));
    assign load_hit = potential_loaded & (select_index == 3'(index));
    assign grant_hit = fixup_grant & (read_index == 3'(index));
    assign write_hit = fixup_write & (term_index == 3'(index));
    assign walk_hit = walk_here & (walk_column[5:3] == 3'(index));

    ora_clock_gate u_search_gate (
      .clk     (clk),
      .enable  (compare_hit | clear_distances),
      .scan_en (scan_en),
      .gclk    (search_clock)
    );

    ora_clock_gate u_potential_gate (
      .clk     (clk),
      .enable  (write_hit | initialize),
      .scan_en (scan_en),
      .gclk    (potential_clock)
    );

    ora_clock_gate u_tree_gate (
      .clk     (clk),
      .enable  (load_hit),
      .scan_en (scan_en),
      .gclk    (tree_clock)
    );

    ora_clock_gate u_assignment_gate (
      .clk     (clk),
      .enable  (walk_hit | initialize),
      .scan_en (scan_en),
      .gclk    (assignment_clock)
    );

    // Keep the distance and the row it came through
    always_ff @(posedge search_clock or negedge rst_n) begin
      if (!rst_n) begin
        distance <= 13'd0;
        previous_row <= 6'd0;
        previous_column <= 6'd0;
        previous_root <= 1'b0;
      end else begin
        distance <= clear_distances ? UNREACHED : candidate;
        previous_row <= current_row;
        previous_column <= current_column;
        previous_root <= current_root;
      end
    end

    // Lower the column potential at the phase end
    always_ff @(posedge potential_clock or negedge rst_n) begin
      if (!rst_n) begin
        column_potential <= 11'd0;
      end else begin
        column_potential <= initialize ? 11'd0 : term_gap[10:0];
      end
    end

    // Keep the potential of the row read when this column joined the tree
    always_ff @(posedge tree_clock or negedge rst_n) begin
      if (!rst_n) begin
        tree_potential <= 11'd0;
      end else begin
        tree_potential <= row_potential;
      end
    end

    // Take the row the walk moves onto this column
    always_ff @(posedge assignment_clock or negedge rst_n) begin
      if (!rst_n) begin
        column_row <= 6'd0;
        column_assigned <= 1'b0;
      end else begin
        column_row <= previous_row;
        column_assigned <= !initialize;
      end
    end

    // Mark tree membership
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_used <= 1'b0;
      end else if (mark_hit | grant_hit | initialize) begin
        column_used <= mark_hit;
      end
    end

    assign distance_of[index] = distance;
    assign way_row_of[index] = previous_row;
    assign way_column_of[index] = previous_column;
    assign way_root_of[index] = previous_root;
    assign column_potential_of[index] = column_potential;
    assign tree_potential_of[index] = tree_potential;
    assign row_of[index] = column_row;
    assign assigned[index] = column_assigned;
    assign used[index] = column_used;
  end

  // Entries past the lane's columns
  for (genvar index = COLUMNS; index < SLOTS; index++) begin : g_no_column
    assign distance_of[index] = 13'd0;
    assign way_row_of[index] = 6'd0;
    assign way_column_of[index] = 6'd0;
    assign way_root_of[index] = 1'b0;
    assign column_potential_of[index] = 11'd0;
    assign tree_potential_of[index] = 11'd0;
    assign row_of[index] = 6'd0;
    assign assigned[index] = 1'b0;
    assign used[index] = 1'b0;
  end

endmodule
