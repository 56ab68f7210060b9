// Scan shift bench of the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD_NS = 20.0;

  logic clock_core = 1'b0;
  logic clock_camera = 1'b0;
  logic clock_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int cycles;
  bit [30:0] lfsr [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;

  // Shift mode with every other input at rest
  ora_top dut (
    .clk_core(clock_core),
    .rst_core_n(1'b1),
    .clk_cam(clock_camera),
    .rst_cam_n(1'b1),
    .clk_ring(clock_ring),
    .rst_ring_n(1'b1),
    .pix_valid(1'b0),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .pix_data(48'h0),
    .mv_valid(),
    .mv_data(),
    .mv_ready(1'b0),
    .seq_start(1'b0),
    .seq_busy(),
    .seq_done(),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data(16'h0),
    .ring_out_valid(),
    .ring_out_sop(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drive the three shift clocks from their own ports
  always #(HALF_PERIOD_NS) clock_core = !clock_core;
  always #(HALF_PERIOD_NS) clock_camera = !clock_camera;
  always #(HALF_PERIOD_NS) clock_ring = !clock_ring;

  initial begin
    int longest;
    string length_format;
    int value;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Read into a plain variable, since Verilator drops a plusarg read into an array element here
      length_format = $sformatf("length%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(length_format, value) || value < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0193_4A7B);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Shift twice the longest chain, so every chain returns more bits than it holds
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: chains of %0d flops exceed the bench", longest);
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at 25 MHz", CHAINS, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin

      // Apply the next bit of each chain's sequence while the clocks are low
      @(negedge clock_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][30];
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end

      // Compare each output with the bit that entered length edges before
      @(posedge clock_core);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain] + 1]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > length[chain]) begin
        $display("scan shift: chain %0d, %0d flops, %0d bits returned intact", chain, length[chain], compared[chain]);
      end else begin
        failed_chains++;
        $display("scan shift: chain %0d, %0d flops, %0d of %0d bits wrong, first at cycle %0d", chain,
                 length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
