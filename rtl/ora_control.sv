// Run sequencing

module ora_control
  import ora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_ready,

  input  logic        seq_start,
  output logic        seq_busy,
  output logic        seq_done,

  input  logic        config_full_run,
  input  ora_config_t config_registers,
  output ora_config_t run_config,

  output logic        img_arm,
  input  logic        img_done,
  input  logic [2:0]  img_status,

  output logic        cmp_start,
  input  logic        cmp_done,
  input  logic [6:0]  n_rows,
  input  logic        rows_are_sources,
  input  logic [6:0]  n_src,
  input  logic [6:0]  n_tgt,
  input  logic        src_overflow,
  input  logic        tgt_overflow,

  output logic        slv_start,
  input  logic        slv_done,
  output logic        em_start,
  input  logic        em_done,

  output logic        run_start,
  output logic        run_end,
  output logic [7:1]  run_flags,
  output logic [6:0]  result_n_src,
  output logic [6:0]  result_n_tgt,
  output logic [6:0]  result_pairs,
  output logic        result_rows_are_sources
);

  typedef enum logic [2:0] {
    PHASE_RESET,
    PHASE_IDLE,
    PHASE_ARM,
    PHASE_IMAGE,
    PHASE_COMPACT,
    PHASE_ASSIGN,
    PHASE_END
  } phase_t;

  phase_t phase;
  logic   run_full;
  logic   solver_finished;
  logic   emitter_finished;
  logic   assign_finished;
  logic   image_error;

  assign image_error = (img_status != IMG_OK);
  assign assign_finished = (solver_finished | slv_done) & (emitter_finished | em_done);
  assign run_end = seq_done;

  // Step the run phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_RESET;
      seq_busy <= 1'b1;
      seq_done <= 1'b0;
      img_arm <= 1'b0;
      cmp_start <= 1'b0;
      slv_start <= 1'b0;
      em_start <= 1'b0;
      run_start <= 1'b0;
      solver_finished <= 1'b0;
      emitter_finished <= 1'b0;
    end else begin
      seq_done <= 1'b0;
      img_arm <= 1'b0;
      cmp_start <= 1'b0;
      slv_start <= 1'b0;
      em_start <= 1'b0;
      run_start <= 1'b0;

      case (phase)
        PHASE_RESET: begin
          if (pixel_ready) begin
            seq_busy <= 1'b0;
            phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          if (seq_start) begin
            seq_busy <= 1'b1;
            phase <= PHASE_ARM;
          end
        end
        PHASE_ARM: begin
          img_arm <= 1'b1;
          run_start <= 1'b1;
          phase <= PHASE_IMAGE;
        end
        PHASE_IMAGE: begin
          if (img_done) begin
            if (image_error || !run_full) begin
              seq_done <= 1'b1;
              phase <= PHASE_END;
            end else begin
              cmp_start <= 1'b1;
              phase <= PHASE_COMPACT;
            end
          end
        end
        PHASE_COMPACT: begin
          if (cmp_done) begin
            if (n_rows == 7'd0) begin
              seq_done <= 1'b1;
              phase <= PHASE_END;
            end else begin
              slv_start <= 1'b1;
              em_start <= 1'b1;
              solver_finished <= 1'b0;
              emitter_finished <= 1'b0;
              phase <= PHASE_ASSIGN;
            end
          end
        end
        PHASE_ASSIGN: begin
          solver_finished <= solver_finished | slv_done;
          emitter_finished <= emitter_finished | em_done;
          if (assign_finished) begin
            seq_done <= 1'b1;
            phase <= PHASE_END;
          end
        end
        default: begin
          seq_busy <= 1'b0;
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Copy the configuration for the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_full <= 1'b0;
      run_config <= '0;
    end else if (phase == PHASE_ARM) begin
      run_full <= config_full_run;
      run_config <= config_registers;
    end
  end

  // Record the outcome of the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_flags <= 7'd0;
      result_n_src <= 7'd0;
      result_n_tgt <= 7'd0;
      result_pairs <= 7'd0;
      result_rows_are_sources <= 1'b0;
    end else begin
      if (phase == PHASE_ARM) begin
        run_flags <= 7'd0;
        result_n_src <= 7'd0;
        result_n_tgt <= 7'd0;
        result_pairs <= 7'd0;
        result_rows_are_sources <= 1'b0;
      end
      if (phase == PHASE_IMAGE && img_done && image_error) begin
        run_flags[STATUS_RUN_ERROR] <= 1'b1;
        run_flags[STATUS_FRAME_DROP] <= (img_status == IMG_DROP);
        run_flags[STATUS_FRAME_RESET] <= (img_status == IMG_RESET);
        run_flags[STATUS_SHORT_FRAME] <= (img_status == IMG_SHORT_FRAME);
        run_flags[STATUS_SHORT_LINE] <= (img_status == IMG_SHORT_LINE);
      end
      if (phase == PHASE_COMPACT && cmp_done) begin
        run_flags[STATUS_SRC_OVERFLOW] <= src_overflow;
        run_flags[STATUS_TGT_OVERFLOW] <= tgt_overflow;
        result_n_src <= n_src;
        result_n_tgt <= n_tgt;
        result_pairs <= n_rows;
        result_rows_are_sources <= rows_are_sources;
      end
    end
  end

endmodule
