// Synchronizer model whose first stage resolves late near the clock edge

package ora_sync_model;

  int window_ps = 60;
  realtime late_edges [$];

endpackage

module ora_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  realtime changed = -1.0e6;
  logic stage1;
  logic stage2;

  // Take the window from the command line
  initial begin
    int window;
    if ($value$plusargs("late_window_ps=%d", window)) begin
      ora_sync_model::window_ps = window;
    end
  end

  // Note when the input last changed. Use edge events, because Verilator evaluates a block on the level of d as
  // combinational logic and loses the time of the change.
  always @(posedge d or negedge d) begin
    changed = $realtime;
  end

  // Keep the old value for one more edge when the input changed within the window before the edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      if ($realtime - changed < ora_sync_model::window_ps * 1ps) begin
        stage1 <= stage1;
        ora_sync_model::late_edges.push_back($realtime);
        $display("[%0.3f ns] late: %m keeps %b, its input changed %0.0f ps before the edge", $realtime, stage1,
                 ($realtime - changed) / 1ps);
      end else begin
        stage1 <= d;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
