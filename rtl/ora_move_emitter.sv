// Move descriptor emitter

module ora_move_emitter #(
  parameter int ASSIGN_SIZE = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      em_start,
  output logic                      em_done,

  input  logic [ASSIGN_SIZE*10-1:0] row_coord,
  input  logic [ASSIGN_SIZE*10-1:0] col_coord,
  input  logic [6:0]                n_rows,
  input  logic                      rows_are_sources,

  input  logic                      pair_valid,
  input  logic [5:0]                pair_row,
  input  logic [5:0]                pair_col,
  input  logic                      pair_last,
  output logic                      pair_ready,

  output logic                      mv_valid,
  output logic [31:0]               mv_data,
  input  logic                      mv_ready
);

  // Read four words ahead, the cycles from a read to the transfer that frees its place
  localparam int AHEAD_WORDS = 4;
  localparam int SKID_WORDS = AHEAD_WORDS - 1;

  logic [9:0]  row_sites [64];
  logic [9:0]  column_sites [64];

  logic        armed;
  logic        pair_accept;
  logic [8:0]  reserve_pointer;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        buffer_reserved_full;

  logic        accept_valid;
  logic        accept_last;
  logic [5:0]  accept_row;
  logic [5:0]  accept_column;

  logic        lookup_valid;
  logic        lookup_last;
  logic [9:0]  lookup_row_site;
  logic [9:0]  lookup_column_site;

  logic        distance_valid;
  logic        distance_last;
  logic [9:0]  distance_row_site;
  logic [9:0]  distance_column_site;
  logic [4:0]  row_distance;
  logic [4:0]  column_distance;
  logic [9:0]  row_square;
  logic [9:0]  column_square;
  logic [10:0] cost;

  logic        write_valid;
  logic [31:0] write_data;

  logic        buffer_read;
  logic        buffer_enable;
  logic [7:0]  buffer_address;
  logic [31:0] buffer_rdata;
  logic        read_pending;
  logic        capture_valid;
  logic [31:0] capture;

  logic [2:0]  outstanding;
  logic        transfer;
  logic        head_free;
  logic [1:0]  skid_count;
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic        skid_pop;
  logic        skid_push;
  logic [31:0] skid_data [SKID_WORDS];
  logic [31:0] skid_head;

  // Give the lists a full index range
  for (genvar index = 0; index < 64; index++) begin : g_site
    if (index < ASSIGN_SIZE) begin : g_used
      assign row_sites[index] = row_coord[index * 10 +: 10];
      assign column_sites[index] = col_coord[index * 10 +: 10];
    end else begin : g_unused
      assign row_sites[index] = '0;
      assign column_sites[index] = '0;
    end
  end

  // Reserve a buffer word for each accepted pair, so that the descriptor steps never stall
  assign buffer_reserved_full = (reserve_pointer[7:0] == read_pointer[7:0])
                                && (reserve_pointer[8] != read_pointer[8]);
  assign pair_ready = armed && !buffer_reserved_full;
  assign pair_accept = pair_valid && pair_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      em_done <= 1'b0;
    end else begin
      em_done <= (write_valid && write_data[31]) || (em_start && (n_rows == 0));
      if (em_start) begin
        armed <= (n_rows != 0);
      end else if (pair_accept && pair_last) begin
        armed <= 1'b0;
      end
    end
  end

  // Accept, look up, measure and cost each pair in four steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_last <= 1'b0;
      accept_row <= '0;
      accept_column <= '0;
      lookup_valid <= 1'b0;
      lookup_last <= 1'b0;
      lookup_row_site <= '0;
      lookup_column_site <= '0;
      distance_valid <= 1'b0;
      distance_last <= 1'b0;
      distance_row_site <= '0;
      distance_column_site <= '0;
      row_distance <= '0;
      column_distance <= '0;
      write_valid <= 1'b0;
      write_data <= '0;
    end else begin
      accept_valid <= pair_accept;
      accept_last <= pair_last;
      accept_row <= pair_row;
      accept_column <= pair_col;

      lookup_valid <= accept_valid;
      lookup_last <= accept_last;
      lookup_row_site <= row_sites[accept_row];
      lookup_column_site <= column_sites[accept_column];

      distance_valid <= lookup_valid;
      distance_last <= lookup_last;
      distance_row_site <= lookup_row_site;
      distance_column_site <= lookup_column_site;
      if (lookup_row_site[9:5] > lookup_column_site[9:5]) begin
        row_distance <= lookup_row_site[9:5] - lookup_column_site[9:5];
      end else begin
        row_distance <= lookup_column_site[9:5] - lookup_row_site[9:5];
      end
      if (lookup_row_site[4:0] > lookup_column_site[4:0]) begin
        column_distance <= lookup_row_site[4:0] - lookup_column_site[4:0];
      end else begin
        column_distance <= lookup_column_site[4:0] - lookup_row_site[4:0];
      end

      write_valid <= distance_valid;
      if (rows_are_sources) begin
        write_data <= {distance_last, cost, distance_row_site, distance_column_site};
      end else begin
        write_data <= {distance_last, cost, distance_column_site, distance_row_site};
      end
    end
  end

  assign row_square = row_distance * row_distance;
  assign column_square = column_distance * column_distance;
  assign cost = 11'(row_square) + 11'(column_square);

  // Share the port with writes first, because the run ends on its last write
  assign buffer_read = !write_valid && (write_pointer != read_pointer) && (outstanding < 3'(AHEAD_WORDS));
  assign buffer_enable = write_valid || buffer_read;
  assign buffer_address = write_valid ? write_pointer[7:0] : read_pointer[7:0];

  ora_sram_1p_256x32 u_buffer (
    .clk   (clk),
    .en    (buffer_enable),
    .we    (write_valid),
    .addr  (buffer_address),
    .wdata (write_data),
    .rdata (buffer_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (pair_accept) begin
        reserve_pointer <= reserve_pointer + 9'd1;
      end
      if (write_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // Capture the read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
      capture <= '0;
    end else begin
      read_pending <= buffer_read;
      capture_valid <= read_pending;
      capture <= buffer_rdata;
    end
  end

  // Count words read and not yet taken by the stream
  assign transfer = mv_valid && mv_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(buffer_read) - 3'(transfer);
    end
  end

  // Queue read words behind the output register
  assign head_free = !mv_valid || mv_ready;
  // Select the oldest held word without indexing past the last slot
  assign skid_head = (skid_read == 2'd0) ? skid_data[0] : ((skid_read == 2'd1) ? skid_data[1] : skid_data[2]);

  assign skid_pop = head_free && (skid_count != 0);
  assign skid_push = capture_valid && !(head_free && (skid_count == 0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_valid <= 1'b0;
      mv_data <= '0;
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
    end else begin
      if (head_free) begin
        mv_valid <= (skid_count != 0) || capture_valid;
        mv_data <= (skid_count != 0) ? skid_head : capture;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID_WORDS - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_WORDS - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  for (genvar slot = 0; slot < SKID_WORDS; slot++) begin : g_skid
    logic        skid_clock;
    logic [31:0] skid_word;

    ora_clock_gate u_gate (
      .clk     (clk),
      .enable  (skid_push && (skid_write == 2'(slot))),
      .scan_en (scan_en),
      .gclk    (skid_clock)
    );

    always_ff @(posedge skid_clock or negedge rst_n) begin
      if (!rst_n) begin
        skid_word <= '0;
      end else begin
        skid_word <= capture;
      end
    end

    assign skid_data[slot] = skid_word;
  end

endmodule
