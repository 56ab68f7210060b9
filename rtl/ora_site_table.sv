// Site table

module ora_site_table (
  input  logic        clk,
  input  logic        clear_n,

  input  logic        thr_read,
  input  logic [8:0]  thr_addr,
  output logic [31:0] thr_data,
  input  logic        sum_write,
  input  logic [9:0]  sum_site,
  input  logic [15:0] sum_value,

  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic        tbl_sel,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata
);

  logic        ring_pending;
  logic        ring_access;
  logic        ring_we;
  logic        ring_sel;
  logic [8:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_issue;
  logic        ring_idle;

  logic        thr_en;
  logic        thr_we;
  logic [8:0]  thr_macro_addr;
  logic [31:0] thr_rdata;
  logic        sum_en;
  logic [8:0]  sum_macro_addr;
  logic [31:0] sum_wdata;
  logic [31:0] sum_wmask;
  logic [31:0] sum_rdata;
  logic [31:0] sum_pins;

  // Serve a ring access in a cycle that the imager leaves free
  assign ring_idle = !ring_pending & !ring_access & !tbl_ack;
  assign ring_issue = ring_pending & (ring_sel ? !sum_write : !thr_read);

  // Clear only at an edge, because these registers drive the macro pins and the words must
  // survive a core reset
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      ring_pending <= 1'b0;
      ring_access <= 1'b0;
      tbl_ack <= 1'b0;
      ring_we <= 1'b0;
      ring_sel <= 1'b0;
    end else begin
      if (ring_idle && tbl_req) begin
        ring_pending <= 1'b1;
        ring_we <= tbl_we;
        ring_sel <= tbl_sel;
      end else if (ring_issue) begin
        ring_pending <= 1'b0;
      end
      ring_access <= ring_issue;
      tbl_ack <= ring_access;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_idle && tbl_req) begin
      ring_addr <= tbl_addr;
      ring_wdata <= tbl_wdata;
    end
  end

  // Read thresholds for the imager, read and write them for the ring
  assign thr_en = thr_read | (ring_issue & !ring_sel);
  assign thr_we = !thr_read & ring_we;
  assign thr_macro_addr = thr_read ? thr_addr : ring_addr;

  ora_sram_1p_512x32 u_thresholds (
    .clk   (clk),
    .en    (thr_en),
    .we    (thr_we),
    .addr  (thr_macro_addr),
    .wdata (ring_wdata),
    .wmask ({32{1'b1}}),
    .rdata (thr_rdata)
  );

  // Write half-word sums for the imager and read words for the ring. SUM is read-only on
  // the ring, so a ring write to it is served as a read.
  assign sum_en = sum_write | (ring_issue & ring_sel);
  assign sum_macro_addr = sum_write ? sum_site[9:1] : ring_addr;
  assign sum_wdata = {sum_value, sum_value};
  assign sum_wmask = sum_site[0] ? 32'hffff_0000 : 32'h0000_ffff;

  ora_sram_1p_512x32 u_sums (
    .clk   (clk),
    .en    (sum_en),
    .we    (sum_write),
    .addr  (sum_macro_addr),
    .wdata (sum_wdata),
    .wmask (sum_wmask),
    .rdata (sum_rdata)
  );

  // Capture the read data at the macro pins
  always_ff @(posedge clk) begin
    thr_data <= thr_rdata;
    sum_pins <= sum_rdata;
  end

  assign tbl_rdata = ring_sel ? sum_pins : thr_data;

endmodule
