// Pin checker of the site-table macros

// A change of an input pin of the macro must come with a rising edge of A_CLK. A change and the edge that causes it
// can reach the checker in either order within one time step, so a change away from the last edge is only judged
// once the time step is over.
module ora_tb_macro_pins (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [8:0] A_ADDR,
  input logic [31:0] A_DIN,
  input logic A_DLY,
  input logic [31:0] A_BM,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic [8:0] A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM
);

  import ora_tb_support::*;

  bit clock_seen = 1'b0;
  realtime last_rise = 0.0;
  bit suspect = 1'b0;
  realtime suspect_time = 0.0;
  string suspect_pins = "";

  // pin values after the last change
  logic [2:0] previous_enables;
  logic [8:0] previous_address;
  logic [31:0] previous_data;
  logic previous_delay;
  logic [31:0] previous_mask;
  logic [4:0] previous_bist_controls;
  logic [8:0] previous_bist_address;
  logic [31:0] previous_bist_data;
  logic [31:0] previous_bist_mask;

  // names of the pins that differ from their last values
  function automatic string changed_pins();
    string names;
    names = "";
    if ({A_MEN, A_WEN, A_REN} !== previous_enables) begin
      names = $sformatf("%s A_MEN/A_WEN/A_REN %b->%b", names, previous_enables, {A_MEN, A_WEN, A_REN});
    end
    if (A_ADDR !== previous_address) begin
      names = $sformatf("%s A_ADDR %h->%h", names, previous_address, A_ADDR);
    end
    if (A_DIN !== previous_data) begin
      names = $sformatf("%s A_DIN %h->%h", names, previous_data, A_DIN);
    end
    if (A_DLY !== previous_delay) begin
      names = $sformatf("%s A_DLY %b->%b", names, previous_delay, A_DLY);
    end
    if (A_BM !== previous_mask) begin
      names = $sformatf("%s A_BM %h->%h", names, previous_mask, A_BM);
    end
    if ({A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN} !== previous_bist_controls) begin
      names = $sformatf("%s A_BIST_CLK/EN/MEN/WEN/REN %b->%b", names, previous_bist_controls,
                        {A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN});
    end
    if (A_BIST_ADDR !== previous_bist_address) begin
      names = $sformatf("%s A_BIST_ADDR %h->%h", names, previous_bist_address, A_BIST_ADDR);
    end
    if (A_BIST_DIN !== previous_bist_data) begin
      names = $sformatf("%s A_BIST_DIN %h->%h", names, previous_bist_data, A_BIST_DIN);
    end
    if (A_BIST_BM !== previous_bist_mask) begin
      names = $sformatf("%s A_BIST_BM %h->%h", names, previous_bist_mask, A_BIST_BM);
    end
    return names;
  endfunction

  // record the edge, and clear a change that came before it in the same time step
  always @(posedge A_CLK) begin
    last_rise = $realtime;
    clock_seen = 1'b1;
    if (suspect && suspect_time == $realtime) begin
      suspect = 1'b0;
    end
  end

  // note a change away from the last edge
  always @(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
           A_BIST_ADDR, A_BIST_DIN, A_BIST_BM) begin
    if (clock_seen && $realtime != last_rise) begin
      if (!suspect) begin
        suspect = 1'b1;
        suspect_time = $realtime;
        suspect_pins = "";
      end
      suspect_pins = {suspect_pins, changed_pins()};
    end
    previous_enables = {A_MEN, A_WEN, A_REN};
    previous_address = A_ADDR;
    previous_data = A_DIN;
    previous_delay = A_DLY;
    previous_mask = A_BM;
    previous_bist_controls = {A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
    previous_bist_address = A_BIST_ADDR;
    previous_bist_data = A_BIST_DIN;
    previous_bist_mask = A_BIST_BM;
  end

  // judge a change once its time step is over
  initial begin
    forever begin
      wait (suspect);
      #0.001;
      if (suspect) begin
        macro_pin_fault($sformatf("%m:%s at %0.3f ns, %0.3f ns after a rising edge of A_CLK", suspect_pins,
                                  suspect_time, suspect_time - last_rise));
        suspect = 1'b0;
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist ora_tb_macro_pins site_table_pins (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_ADDR(A_ADDR),
  .A_DIN(A_DIN),
  .A_DLY(A_DLY),
  .A_BM(A_BM),
  .A_BIST_CLK(A_BIST_CLK),
  .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN),
  .A_BIST_ADDR(A_BIST_ADDR),
  .A_BIST_DIN(A_BIST_DIN),
  .A_BIST_BM(A_BIST_BM)
);
