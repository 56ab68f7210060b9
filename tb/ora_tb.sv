// Top-level testbench of ora_top
`timescale 1ns/1ps

`include "ora_tb_reference.svh"
`include "ora_tb_support.svh"
`include "ora_tb_bus.svh"
`include "ora_tb_program.svh"

module ora_tb;

  import ora_tb_support::*;
  import ora_tb_runs::*;

  ora_tb_bus bus ();

  ora_top dut (
    .clk_core(bus.clk_core),
    .rst_core_n(bus.rst_core_n),
    .clk_cam(bus.clk_cam),
    .rst_cam_n(bus.rst_cam_n),
    .clk_ring(bus.clk_ring),
    .rst_ring_n(bus.rst_ring_n),
    .pix_valid(bus.pix_valid),
    .pix_sof(bus.pix_sof),
    .pix_eol(bus.pix_eol),
    .pix_data(bus.pix_data),
    .mv_valid(bus.mv_valid),
    .mv_data(bus.mv_data),
    .mv_ready(bus.mv_ready),
    .seq_start(bus.seq_start),
    .seq_busy(bus.seq_busy),
    .seq_done(bus.seq_done),
    .ring_in_valid(bus.ring_in_valid),
    .ring_in_sop(bus.ring_in_sop),
    .ring_in_data(bus.ring_in_data),
    .ring_out_valid(bus.ring_out_valid),
    .ring_out_sop(bus.ring_out_sop),
    .ring_out_data(bus.ring_out_data),
    .scan_en(bus.scan_en),
    .scan_mode(bus.scan_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  bench_verdict verdict;
  frame_planner planner;
  bench_program bench;

  initial begin : main
    string name;
    int seed;
    real watchdog_ns;
    bus.init_state();

    // run, seed and clocks
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verdict = new(name);
    planner = new(32'h2545_f491 ^ 32'(seed * 7919) ^ 32'(name.len() * 104729) ^ (32'(name[0]) << 16));
    bus.verdict = verdict;
    bus.planner = planner;
    bus.mv_random_state = planner.random_word() | 32'h1;
    bench = new(bus, verdict, planner);
    bus.core_period = CORE_PERIOD_DEFAULT;
    if (!$value$plusargs("period_ns=%f", bus.core_period)) begin
      bus.core_period = CORE_PERIOD_DEFAULT;
    end
    bench.choose_clocks(name);
    verdict.note($sformatf("core %0.4f ns, camera %0.4f ns, ring %0.4f ns", bus.core_period, bus.camera_period,
                           bus.ring_period));
    bus.start_clocks();

    // watchdog and early stop
    watchdog_ns = 4.0e6;
    fork
      begin
        #(watchdog_ns);
        verdict.fail("watchdog: the run did not finish");
        verdict.report();
        $finish;
      end
      forever begin
        @(posedge bus.clk_ring);
        if (verdict.stop_requested) begin
          verdict.report();
          $finish;
        end
      end
    join_none

    bench.run(name);
    bench.core_wait(20);
    verdict.report();
    $finish;
  end

endmodule
