// Target map

module ora_target_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_row,
  input  logic [31:0] write_data,

  input  logic [4:0]  compactor_rd_row,
  output logic [31:0] compactor_rd_data,
  input  logic [4:0]  register_rd_row,
  output logic [31:0] register_rd_data
);

  logic [31:0] map_rows [32];

  // Write a whole row through its own clock gate
  for (genvar row = 0; row < 32; row++) begin : g_row
    logic        row_enable;
    logic        row_clock;
    logic [31:0] row_bits;

    // Clock every row during reset too. A simulation that starts with the synchronized reset already low sees no
    // falling edge, so the rows would keep their start state without a clock.
    assign row_enable = (write_enable & (write_row == 5'(row))) | !rst_n;

    ora_clock_gate u_gate (
      .clk     (clk),
      .enable  (row_enable),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_bits <= 32'd0;
      end else begin
        row_bits <= write_data;
      end
    end

    assign map_rows[row] = row_bits;
  end

  // Read rows for the compactor and the registers
  assign compactor_rd_data = map_rows[compactor_rd_row];
  assign register_rd_data = map_rows[register_rd_row];

endmodule
