// Reset from an unknown state, netlist bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 4.54545;
  localparam real CAMERA_HALF_NS = 5.88235;
  localparam real RING_HALF_NS = 20.0;
  localparam real CAMERA_RESET_NS = 48.0;
  localparam real CORE_RESET_NS = 160.0;
  localparam real RING_RESET_NS = 160.0;

  // Three cycles of the ring clock cover the two-stage release in every domain and the output register
  localparam real RELEASE_NS = 120.0;
  localparam real WATCH_NS = 1000.0;

  logic clock_core = 1'b0;
  logic clock_camera = 1'b0;
  logic clock_ring = 1'b0;
  logic reset_core_n = 1'b1;
  logic reset_camera_n = 1'b1;
  logic reset_ring_n = 1'b1;
  wire seq_busy;
  wire seq_done;
  wire mv_valid;
  wire ring_out_valid;
  wire ring_out_sop;

  string reset_name;
  int unknown_samples;
  int samples;

  // Functional mode with every data input idle
  ora_top dut (
    .clk_core(clock_core),
    .rst_core_n(reset_core_n),
    .clk_cam(clock_camera),
    .rst_cam_n(reset_camera_n),
    .clk_ring(clock_ring),
    .rst_ring_n(reset_ring_n),
    .pix_valid(1'b0),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .pix_data(48'h0),
    .mv_valid(mv_valid),
    .mv_data(),
    .mv_ready(1'b1),
    .seq_start(1'b0),
    .seq_busy(seq_busy),
    .seq_done(seq_done),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data(16'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(10'h0),
    .scan_out()
  );

  // Run every clock at its functional rate
  always #(CORE_HALF_NS) clock_core = !clock_core;
  always #(CAMERA_HALF_NS) clock_camera = !clock_camera;
  always #(RING_HALF_NS) clock_ring = !clock_ring;

  // Hold one reset, or all three, for the minimum length
  task automatic apply_reset(input string name);
    $display("reset x: %s reset at %0t", name, $time);
    case (name)
      "camera": begin
        reset_camera_n = 1'b0;
        #(CAMERA_RESET_NS);
      end
      "core": begin
        reset_core_n = 1'b0;
        #(CORE_RESET_NS);
      end
      "ring": begin
        reset_ring_n = 1'b0;
        #(RING_RESET_NS);
      end
      "all": begin
        reset_camera_n = 1'b0;
        reset_core_n = 1'b0;
        reset_ring_n = 1'b0;
        #(CORE_RESET_NS);
      end
      default: $fatal(1, "reset x: unknown reset %s", name);
    endcase
    reset_camera_n = 1'b1;
    reset_core_n = 1'b1;
    reset_ring_n = 1'b1;
    #(RELEASE_NS);
  endtask

  // Sample the cleared domains' outputs after every core clock edge
  task automatic watch(input string name, input bit check_core, input bit check_ring);
    int unknown_before;
    unknown_before = unknown_samples;
    repeat (int'(WATCH_NS / (2.0 * CORE_HALF_NS))) begin
      @(posedge clock_core);
      #1;
      samples++;
      if (check_core && $isunknown({seq_busy, seq_done, mv_valid})) begin
        unknown_samples++;
        if (unknown_samples <= 5) begin
          $error("reset x: core output unknown at %0t after the %s reset: seq_busy %b seq_done %b mv_valid %b",
                 $time, name, seq_busy, seq_done, mv_valid);
        end
      end
      if (check_ring && $isunknown({ring_out_valid, ring_out_sop})) begin
        unknown_samples++;
        if (unknown_samples <= 5) begin
          $error("reset x: ring output unknown at %0t after the %s reset: ring_out_valid %b ring_out_sop %b",
                 $time, name, ring_out_valid, ring_out_sop);
        end
      end
    end
    $display("reset x: after the %s reset seq_busy %b seq_done %b mv_valid %b ring_out_valid %b ring_out_sop %b, %0d unknown samples",
             name, seq_busy, seq_done, mv_valid, ring_out_valid, ring_out_sop, unknown_samples - unknown_before);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("reset=%s", reset_name)) begin
      $fatal(1, "reset x: name the reset with +reset=camera, core or ring");
    end

    // Let the clocks run on the unknown state
    #(100.0);
    $display("reset x: unknown start, seq_busy %b seq_done %b mv_valid %b ring_out_valid %b ring_out_sop %b",
             seq_busy, seq_done, mv_valid, ring_out_valid, ring_out_sop);

    // Apply the one reset, judging only the domain that it clears
    apply_reset(reset_name);
    if (reset_name == "camera") begin
      $display("reset x: no control output lies in the camera domain");
    end
    watch(reset_name, reset_name == "core", reset_name == "ring");

    // Apply all three, judging every control output
    apply_reset("all");
    watch("all", 1'b1, 1'b1);

    if (unknown_samples == 0) begin
      $display("RESET X PASS: %s reset, then all, %0d samples", reset_name, samples);
    end else begin
      $error("RESET X FAIL: %s reset, then all, %0d unknown samples of %0d", reset_name, unknown_samples, samples);
    end
    $finish;
  end

endmodule
