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

  // Broadcast of the row being scanned
  logic [12:0] scan_distance;
  logic [5:0]  current_row;
  logic [5:0]  current_column;
  logic        current_root;
  logic        select_armed;
  logic        select_mark;
  logic [2:0]  select_index;
  logic [2:0]  read_count;

  // Column registers, read side. Column potentials never rise above zero, so
  // they are kept negated as magnitudes.
  logic [12:0]        distance_of [COLUMNS];
  logic [5:0]         way_row_of [COLUMNS];
  logic [5:0]         way_column_of [COLUMNS];
  logic [COLUMNS-1:0] way_root_of;
  logic [10:0]        column_potential_of [COLUMNS];
  logic [10:0]        tree_potential_of [COLUMNS];
  logic [5:0]         row_of [COLUMNS];
  logic [COLUMNS-1:0] assigned;
  logic [COLUMNS-1:0] used;

  // Column read shared by the row step and the fix-up
  logic [2:0]  first_used;
  logic [2:0]  read_index;
  logic [12:0] read_distance;
  logic [10:0] read_column_potential;
  logic [10:0] read_tree_potential;
  logic [5:0]  read_row;

  // Cost fill pipeline
  logic        fill_clock;
  logic        fill_busy;
  logic        gap_valid;
  logic [9:0]  column_site;
  logic [4:0]  row_gap;
  logic [4:0]  column_gap;
  logic [9:0]  column_site_of [COLUMNS];

  // Row-step pipeline
  logic                 step_clock;
  logic                 step_busy;
  logic                 column_active;
  logic [2:0]           term_index;
  logic [SUM_WIDTH-1:0] term_base;
  logic [SUM_WIDTH-1:0] term_limit;
  logic [12:0]          term_distance;
  logic [5:0]           term_row;
  logic                 term_assigned;
  logic                 compare_valid;
  logic [2:0]           compare_index;
  logic [SUM_WIDTH-1:0] compare_base;
  logic [SUM_WIDTH-1:0] compare_limit;
  logic [12:0]          compare_distance;
  logic                 compare_eligible;
  logic [5:0]           compare_row;
  logic                 compare_assigned;

  // Compare stage
  logic [SUM_WIDTH-1:0] candidate_sum;
  logic [SUM_WIDTH-1:0] limit_margin;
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

  // Phase end
  logic [12:0] lag;
  logic [10:0] raised_column_potential;
  logic [10:0] raised_row_potential;
  logic        walk_here;

  // Take the broadcast of the next row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_distance <= 13'd0;
      current_row <= 6'd0;
      current_column <= 6'd0;
      current_root <= 1'b0;
      select_armed <= 1'b0;
      select_mark <= 1'b0;
      select_index <= 3'd0;
      read_count <= 3'd0;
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

      if (initialize | next_valid) begin
        read_count <= 3'd0;
      end else if (word_reading) begin
        read_count <= (read_count == LAST_INDEX) ? 3'd0 : read_count + 3'd1;
      end
    end
  end

  // Compute the cost of one column a cycle
  for (genvar index = 0; index < COLUMNS; index++) begin : g_site
    assign column_site_of[index] = column_sites[index*10 +: 10];
  end

  assign fill_busy = fill_valid | gap_valid | fill_write;
  assign column_site = column_site_of[fill_index];

  ora_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (fill_busy),
    .scan_en (scan_en),
    .gclk    (fill_clock)
  );

  always_ff @(posedge fill_clock or negedge rst_n) begin
    if (!rst_n) begin
      gap_valid <= 1'b0;
      fill_write <= 1'b0;
      row_gap <= 5'd0;
      column_gap <= 5'd0;
      fill_cost <= 11'd0;
    end else begin
      gap_valid <= fill_valid;
      fill_write <= gap_valid;

      // Take the row and column distances of the two sites
      row_gap <= (fill_row_site[9:5] >= column_site[9:5]) ? fill_row_site[9:5] - column_site[9:5] : column_site[9:5] - fill_row_site[9:5];
      column_gap <= (fill_row_site[4:0] >= column_site[4:0]) ? fill_row_site[4:0] - column_site[4:0] : column_site[4:0] - fill_row_site[4:0];

      // Square and add
      fill_cost <= 11'(row_gap * row_gap) + 11'(column_gap * column_gap);
    end
  end

  // Pick the column to read, the word being read during a row step
  assign tree_pending = |used;

  always_comb begin
    first_used = 3'd0;
    for (int index = COLUMNS - 1; index >= 0; index--) begin
      if (used[index]) begin
        first_used = 3'(index);
      end
    end
  end

  assign read_index = word_reading ? read_count : first_used;
  assign read_distance = distance_of[read_index];
  assign read_column_potential = column_potential_of[read_index];
  assign read_tree_potential = tree_potential_of[read_index];
  assign read_row = row_of[read_index];

  // Fold the potentials into a base and a limit before the cost arrives
  assign column_active = (7'({term_index, LANE_INDEX}) < column_count);
  assign step_busy = word_reading | word_arriving | compare_valid;

  ora_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (step_busy),
    .scan_en (scan_en),
    .gclk    (step_clock)
  );

  // Compare the candidate, cost plus base, with the column and the lane minimum
  assign candidate_sum = SUM_WIDTH'(cost_word) + compare_base;
  assign limit_margin = SUM_WIDTH'(cost_word) - compare_limit;
  assign minimum_margin = SUM_WIDTH'(cost_word) + compare_base - SUM_WIDTH'(minimum_distance);
  assign candidate = candidate_sum[12:0];
  assign improve = compare_eligible & limit_margin[SUM_WIDTH-1];
  assign candidate_below = minimum_margin[SUM_WIDTH-1];
  assign held_below = (compare_distance < minimum_distance);
  assign below_minimum = improve ? candidate_below : held_below;
  assign new_distance = improve ? candidate : compare_distance;
  assign first_word = (compare_index == 3'd0);
  assign take_minimum = compare_eligible & (first_word | !minimum_valid | below_minimum);

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      term_index <= 3'd0;
      term_base <= '0;
      term_limit <= '0;
      term_distance <= 13'd0;
      term_row <= 6'd0;
      term_assigned <= 1'b0;
      compare_valid <= 1'b0;
      compare_index <= 3'd0;
      compare_base <= '0;
      compare_limit <= '0;
      compare_distance <= 13'd0;
      compare_eligible <= 1'b0;
      compare_row <= 6'd0;
      compare_assigned <= 1'b0;
      minimum_valid <= 1'b0;
      minimum_distance <= 13'd0;
      minimum_index <= 3'd0;
      minimum_row <= 6'd0;
      minimum_assigned <= 1'b0;
    end else begin
      compare_valid <= word_arriving;

      // Take the column terms while its word is read
      if (word_reading) begin
        term_index <= read_count;
        term_base <= SUM_WIDTH'(scan_distance) + SUM_WIDTH'(read_column_potential);
        term_limit <= SUM_WIDTH'(read_distance) - SUM_WIDTH'(scan_distance) - SUM_WIDTH'(read_column_potential);
        term_distance <= read_distance;
        term_row <= read_row;
        term_assigned <= assigned[read_count];
      end

      // Add the row potential, which reaches the lane only now on the first word
      if (word_arriving) begin
        compare_index <= term_index;
        compare_base <= term_base - SUM_WIDTH'(potential_in);
        compare_limit <= term_limit + SUM_WIDTH'(potential_in);
        compare_distance <= term_distance;
        compare_eligible <= column_active & !used[term_index];
        compare_row <= term_row;
        compare_assigned <= term_assigned;
      end

      // Lowest word wins among equal distances
      if (compare_valid) begin
        if (take_minimum) begin
          minimum_valid <= 1'b1;
          minimum_distance <= new_distance;
          minimum_index <= compare_index;
          minimum_row <= compare_row;
          minimum_assigned <= compare_assigned;
        end else if (first_word) begin
          minimum_valid <= 1'b0;
        end
      end
    end
  end

  // Shift the first tree column left and its row by the phase lag
  assign lag = scan_distance - read_distance;
  assign raised_column_potential = read_column_potential + lag[10:0];
  assign raised_row_potential = read_tree_potential + lag[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixup_row <= 6'd0;
      fixup_potential <= 11'd0;
    end else if (fixup_grant) begin
      fixup_row <= read_row;
      fixup_potential <= raised_row_potential;
    end
  end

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
    assign load_hit = potential_ready & select_armed & (select_index == 3'(index));
    assign grant_hit = fixup_grant & (first_used == 3'(index));
    assign walk_hit = walk_here & (walk_column[5:3] == 3'(index));

    ora_clock_gate u_search_gate (
      .clk     (clk),
      .enable  (compare_hit | clear_distances),
      .scan_en (scan_en),
      .gclk    (search_clock)
    );

    ora_clock_gate u_potential_gate (
      .clk     (clk),
      .enable  (grant_hit | initialize),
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
        column_potential <= initialize ? 11'd0 : raised_column_potential;
      end
    end

    // Keep the potential of the row read when this column joined the tree
    always_ff @(posedge tree_clock or negedge rst_n) begin
      if (!rst_n) begin
        tree_potential <= 11'd0;
      end else begin
        tree_potential <= potential_in;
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

endmodule
