// Reset synchronizer model whose release takes two or three edges at random

module ora_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;
  logic stage1;
  logic stage2;

  // Assert at once, release after two edges or, at random, three
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      released <= 1'b1;
      stage1 <= released | ($urandom_range(1, 0) == 1);
      stage2 <= stage1;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
