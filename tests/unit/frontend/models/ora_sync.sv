// Synchronizer model whose first stage resolves a changed input either way

module ora_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic previous;
  logic stage1;
  logic stage2;

  // Follow the input through reset too, so that a level held across the release is stable
  always_ff @(posedge clk) begin
    previous <= d;
  end

  // Keep the old value for one more edge, at random, when the input has just changed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      if (d != previous && $urandom_range(1, 0) == 1) begin
        stage1 <= stage1;
      end else begin
        stage1 <= d;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
