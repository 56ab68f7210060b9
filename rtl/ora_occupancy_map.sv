// Occupancy map

module ora_occupancy_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        occ_clear,
  input  logic        occ_we,
  input  logic [9:0]  occ_site,
  input  logic        occ_bit,

  input  logic [4:0]  compactor_rd_row,
  output logic [31:0] compactor_rd_data,
  input  logic [4:0]  register_rd_row,
  output logic [31:0] register_rd_data
);

  logic [31:0] map_rows [32];
  logic [31:0] column_select;
  logic [31:0] column_value;

  assign column_select = 32'd1 << occ_site[4:0];
  assign column_value = occ_bit ? column_select : 32'd0;

  // Clock each row only when it is written or cleared
  for (genvar row = 0; row < 32; row++) begin : g_row
    logic        row_enable;
    logic        row_clock;
    logic [31:0] bits;

    // Keep the rows clocked during reset as well. A simulation whose reset is already low at
    // the start sees no falling edge and would otherwise leave the rows at their start state.
    assign row_enable = occ_clear | (occ_we & occ_site[9:5] == 5'(row)) | !rst_n;

    ora_clock_gate u_gate (
      .clk     (clk),
      .enable  (row_enable),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 32'd0;
      end else if (occ_clear) begin
        bits <= 32'd0;
      end else begin
        bits <= (bits & ~column_select) | column_value;
      end
    end

    assign map_rows[row] = bits;
  end

  // Read rows for the compactor and the registers
  assign compactor_rd_data = map_rows[compactor_rd_row];
  assign register_rd_data = map_rows[register_rd_row];

endmodule
