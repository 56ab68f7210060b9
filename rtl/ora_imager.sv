// Region-of-interest imager

module ora_imager
  import ora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_cam_in_core_n,
  input  logic        table_clear_n,
  input  logic        scan_en,

  input  logic        img_arm,
  output logic        img_done,
  output logic [2:0]  img_status,
  input  logic [11:0] cfg_x0,
  input  logic [11:0] cfg_y0,
  input  logic [5:0]  cfg_pitch_x,
  input  logic [5:0]  cfg_pitch_y,
  input  logic [1:0]  cfg_roi_width_m1,
  input  logic [1:0]  cfg_roi_height_m1,

  input  logic        beat_valid,
  input  logic        beat_sof,
  input  logic        beat_eol,
  input  logic        beat_drop_before,
  input  logic [47:0] beat_data,

  output logic        thr_read,
  output logic [8:0]  thr_addr,
  input  logic [31:0] thr_data,
  output logic        sum_write,
  output logic [9:0]  sum_site,
  output logic [15:0] sum_value,

  output logic        occ_clear,
  output logic        occ_we,
  output logic [9:0]  occ_site,
  output logic        occ_bit
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    FRAME,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  end_status;
  logic        flush;

  // Run geometry
  logic [5:0]  pitch_x;
  logic [5:0]  pitch_y;
  logic [13:0] row_advance;
  logic [1:0]  roi_width_m1;
  logic [1:0]  roi_height_m1;

  // Position of the beat at the buffer output
  logic [10:0] beat_index;
  logic [13:0] line_offset;
  logic [4:0]  site_row;
  logic [12:0] next_start;
  logic [5:0]  next_column;
  logic        tail_pending;
  logic [4:0]  tail_column;
  logic [3:0]  tail_mask;
  logic        last_column_seen;

  // Classification of that beat
  logic        start_frame;
  logic        take_beat;
  logic        accept;
  logic        region_line;
  logic        last_region_line;
  logic        head_hit;
  logic [2:0]  head_last;
  logic        head_crosses;
  logic [3:0]  head_mask;
  logic [3:0]  crossing_mask;
  logic        column_end;
  logic [4:0]  end_column;
  logic        line_complete;
  logic        site_done;
  logic        frame_complete;
  logic        short_line;
  logic [10:0] beat_index_next;

  // Pipeline
  logic        s1_head;
  logic        s1_tail;
  logic        s1_done;
  logic [47:0] s1_pixels;
  logic [3:0]  s1_head_mask;
  logic [3:0]  s1_tail_mask;
  logic [4:0]  s1_head_column;
  logic [4:0]  s1_tail_column;
  logic [9:0]  s1_site;
  logic [13:0] head_sum;
  logic [13:0] tail_sum;
  logic        s2_active;
  logic        s2_done;
  logic [13:0] s2_head_sum;
  logic [13:0] s2_tail_sum;
  logic [31:0] s2_head_select;
  logic [31:0] s2_tail_select;
  logic [31:0] s2_done_select;
  logic [9:0]  s2_site;
  logic        s3_done;
  logic [31:0] s3_done_select;
  logic [9:0]  s3_site;
  logic        clear_all;
  logic [15:0] accumulator [32];
  logic [15:0] final_sum;
  logic        s4_valid;
  logic [9:0]  s4_site;
  logic [15:0] s4_sum;
  logic        s5_valid;
  logic [9:0]  s5_site;
  logic [15:0] s5_sum;
  logic        s6_valid;
  logic [9:0]  s6_site;
  logic [15:0] s6_sum;
  logic [15:0] threshold;
  logic        pipe_empty;

  assign flush = !rst_cam_in_core_n;

  // Take the run geometry, with each pitch raised to its lower limit
  assign pitch_y = (cfg_pitch_y <= {4'd0, cfg_roi_height_m1}) ? {4'd0, cfg_roi_height_m1} + 6'd1 : cfg_pitch_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch_x <= 6'd4;
      row_advance <= 14'd0;
      roi_width_m1 <= 2'd0;
      roi_height_m1 <= 2'd0;
    end else begin
      pitch_x <= (cfg_pitch_x < 6'd4) ? 6'd4 : cfg_pitch_x;
      row_advance <= 14'd1 - 14'(pitch_y);
      roi_width_m1 <= cfg_roi_width_m1;
      roi_height_m1 <= cfg_roi_height_m1;
    end
  end

  // Classify the beat
  assign start_frame = beat_valid & (state == ARMED) & beat_sof & !flush;
  assign take_beat = beat_valid & (state == FRAME) & !flush & !beat_drop_before & !beat_sof;
  assign accept = start_frame | take_beat;

  assign region_line = !line_offset[13] && line_offset[12:2] == 11'd0 && line_offset[1:0] <= roi_height_m1;
  assign last_region_line = (line_offset == {12'd0, roi_height_m1});

  // Find the region that starts in this beat and the one that ends in it. A pitch of at
  // least 4 and a width of at most 4 let no more than one of each fall into a beat.
  assign head_hit = !next_column[5] && beat_index == next_start[12:2];
  assign head_last = {1'b0, next_start[1:0]} + {1'b0, roi_width_m1};
  assign head_crosses = head_last[2];

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      head_mask[pixel] = 3'(pixel) >= {1'b0, next_start[1:0]} && 3'(pixel) <= head_last;
      crossing_mask[pixel] = head_crosses && 3'(pixel + 4) <= head_last;
    end
  end

  assign column_end = tail_pending | (head_hit & !head_crosses);
  assign end_column = tail_pending ? tail_column : next_column[4:0];
  assign line_complete = last_column_seen | (column_end & end_column == 5'd31);

  assign site_done = accept & region_line & last_region_line & column_end;
  assign frame_complete = site_done & site_row == 5'd31 & end_column == 5'd31;
  assign short_line = accept & beat_eol & region_line & !line_complete;

  assign beat_index_next = (beat_index == 11'h7ff) ? beat_index : beat_index + 11'd1;

  // Step the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      end_status <= IMG_OK;
      img_done <= 1'b0;
      img_status <= IMG_OK;
      occ_clear <= 1'b0;
    end else begin
      img_done <= 1'b0;
      occ_clear <= start_frame;

      case (state)
        IDLE: begin
          if (img_arm) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (short_line) begin
            end_status <= IMG_SHORT_LINE;
            state <= FINISH;
          end else if (start_frame) begin
            state <= FRAME;
          end
        end
        FRAME: begin
          if (flush) begin
            end_status <= IMG_RESET;
            state <= FINISH;
          end else if (beat_valid && beat_drop_before) begin
            end_status <= IMG_DROP;
            state <= FINISH;
          end else if (beat_valid && beat_sof) begin
            end_status <= IMG_SHORT_FRAME;
            state <= FINISH;
          end else if (short_line) begin
            end_status <= IMG_SHORT_LINE;
            state <= FINISH;
          end else if (frame_complete) begin
            end_status <= IMG_OK;
            state <= FINISH;
          end
        end
        default: begin
          if (pipe_empty) begin
            img_done <= 1'b1;
            img_status <= end_status;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Track the line and the regions along it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 11'd0;
      line_offset <= 14'd0;
      site_row <= 5'd0;
      next_start <= 13'd0;
      next_column <= 6'd0;
      tail_pending <= 1'b0;
      tail_column <= 5'd0;
      tail_mask <= 4'd0;
      last_column_seen <= 1'b0;
    end else if (state != FRAME && !start_frame) begin
      beat_index <= 11'd0;
      line_offset <= -14'(cfg_y0);
      site_row <= 5'd0;
      next_start <= 13'(cfg_x0);
      next_column <= 6'd0;
      tail_pending <= 1'b0;
      last_column_seen <= 1'b0;
    end else if (accept && beat_eol) begin
      beat_index <= 11'd0;
      next_start <= 13'(cfg_x0);
      next_column <= 6'd0;
      tail_pending <= 1'b0;
      last_column_seen <= 1'b0;
      if (region_line && last_region_line) begin
        site_row <= site_row + 5'd1;
        line_offset <= line_offset + row_advance;
      end else begin
        line_offset <= line_offset + 14'd1;
      end
    end else if (accept) begin
      beat_index <= beat_index_next;
      last_column_seen <= line_complete;
      tail_pending <= head_hit & head_crosses;
      if (head_hit) begin
        next_start <= next_start + 13'(pitch_x);
        next_column <= next_column + 6'd1;
        tail_column <= next_column[4:0];
        tail_mask <= crossing_mask;
      end
    end
  end

  // Hold the beat and its regions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_head <= 1'b0;
      s1_tail <= 1'b0;
      s1_done <= 1'b0;
    end else begin
      s1_head <= accept & region_line & head_hit;
      s1_tail <= accept & region_line & tail_pending;
      s1_done <= site_done;
    end
  end

  always_ff @(posedge clk) begin
    s1_pixels <= beat_data;
    s1_head_mask <= head_mask;
    s1_tail_mask <= tail_mask;
    s1_head_column <= next_column[4:0];
    s1_tail_column <= tail_column;
    s1_site <= {site_row, end_column};
  end

  // Add the pixels of each region part
  always_comb begin
    head_sum = 14'd0;
    tail_sum = 14'd0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (s1_head_mask[pixel]) begin
        head_sum = head_sum + 14'(s1_pixels[pixel * 12 +: 12]);
      end
      if (s1_tail_mask[pixel]) begin
        tail_sum = tail_sum + 14'(s1_pixels[pixel * 12 +: 12]);
      end
    end
  end

  // Register the part sums and their columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_active <= 1'b0;
      s2_done <= 1'b0;
      s2_head_select <= 32'd0;
      s2_tail_select <= 32'd0;
    end else begin
      s2_active <= s1_head | s1_tail;
      s2_done <= s1_done;
      s2_head_select <= s1_head ? (32'd1 << s1_head_column) : 32'd0;
      s2_tail_select <= s1_tail ? (32'd1 << s1_tail_column) : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    s2_head_sum <= head_sum;
    s2_tail_sum <= tail_sum;
    s2_done_select <= 32'd1 << s1_site[4:0];
    s2_site <= s1_site;
  end

  // Mark the finished column for its read and clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_done <= 1'b0;
      s3_done_select <= 32'd0;
    end else begin
      s3_done <= s2_done;
      s3_done_select <= s2_done ? s2_done_select : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    s3_site <= s2_site;
  end

  // Accumulate each column, cleared outside a frame and after its site is read
  assign clear_all = (state == IDLE) | (state == ARMED);

  for (genvar column = 0; column < 32; column++) begin : g_column
    logic        column_enable;
    logic        column_clock;
    logic [15:0] addend;
    logic [15:0] base;
    logic [15:0] total;

    assign column_enable = s2_head_select[column] | s2_tail_select[column] | s3_done_select[column] | clear_all;
    assign addend = s2_head_select[column] ? 16'(s2_head_sum) : s2_tail_select[column] ? 16'(s2_tail_sum) : 16'd0;
    assign base = (s3_done_select[column] | clear_all) ? 16'd0 : total;

    ora_clock_gate u_gate (
      .clk     (clk),
      .enable  (column_enable),
      .scan_en (scan_en),
      .gclk    (column_clock)
    );

    always_ff @(posedge column_clock or negedge rst_n) begin
      if (!rst_n) begin
        total <= 16'd0;
      end else begin
        total <= base + addend;
      end
    end

    assign accumulator[column] = total;
  end

  // Read the finished column
  always_comb begin
    final_sum = 16'd0;
    for (int column = 0; column < 32; column++) begin
      final_sum = final_sum | (s3_done_select[column] ? accumulator[column] : 16'd0);
    end
  end

  // Read the threshold and write the sum. The table access is cleared only at an edge, so
  // that a core reset never cuts short a write to the SUM table.
  always_ff @(posedge clk) begin
    if (!table_clear_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_done;
    end
  end

  always_ff @(posedge clk) begin
    s4_site <= s3_site;
    s4_sum <= final_sum;
  end

  assign thr_read = s4_valid;
  assign thr_addr = s4_site[9:1];
  assign sum_write = s4_valid;
  assign sum_site = s4_site;
  assign sum_value = s4_sum;

  // Wait for the threshold at the table's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_site <= s4_site;
    s5_sum <= s4_sum;
    s6_site <= s5_site;
    s6_sum <= s5_sum;
  end

  // Compare and write the map
  assign threshold = s6_site[0] ? thr_data[31:16] : thr_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_we <= 1'b0;
    end else begin
      occ_we <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    occ_site <= s6_site;
    occ_bit <= (s6_sum >= threshold);
  end

  // End the frame once the pipeline has drained
  assign pipe_empty = !(s1_head | s1_tail | s2_active | s3_done | s4_valid | s5_valid | s6_valid | occ_we);

endmodule
