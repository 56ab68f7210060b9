// Pixel buffer

module ora_pixel_buffer (
  input  logic        clk_cam,
  input  logic        rst_cam_n,
  input  logic        rst_core_in_cam_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic [47:0] pix_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_cam_in_core_n,
  output logic        beat_valid,
  output logic        beat_sof,
  output logic        beat_eol,
  output logic        beat_drop_before,
  output logic [47:0] beat_data,
  output logic [15:0] drop_count,
  output logic        pixel_ready
);

  // Camera side
  logic        input_valid;
  logic        input_sof;
  logic        input_eol;
  logic [47:0] input_data;
  logic [9:0]  write_binary;
  logic [9:0]  publish_binary;
  logic [9:0]  publish_next;
  logic        publish_en;
  logic [9:0]  write_gray;
  logic [9:0]  read_gray_cam;
  logic [9:0]  read_binary_cam;
  logic        full;
  logic        write_en;
  logic        drop;
  logic        drop_pending;
  logic [15:0] drop_binary;
  logic [15:0] drop_gray;
  logic        cam_active;
  logic [1:0]  settle;
  logic        core_clear;
  logic [31:0] write_low;
  logic [31:0] write_high;

  // Core side
  logic [9:0]  write_gray_core;
  logic [9:0]  write_gray_settled;
  logic [9:0]  read_binary;
  logic [9:0]  read_next;
  logic [9:0]  read_gray;
  logic        read_en;
  logic        read_issued;
  logic [15:0] drop_gray_core;
  logic [15:0] drop_gray_delayed;
  logic [15:0] drop_gray_settled;
  logic        cam_active_core;
  logic [31:0] read_low;
  logic [31:0] read_high;

  function automatic logic [15:0] to_gray(input logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] binary;
    for (int index = 0; index < 16; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  // The synchronized core reset holds its reset value for two edges after this side's own
  // reset ends, so it is trusted only from then on. Beats are stored meanwhile but their
  // pointer is not passed to the core side until the level is known, so a core reset that
  // is still low flushes them before the core side can see them.
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign core_clear = !rst_core_in_cam_n & settle[1];

  // Capture the beat at the pins
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pix_valid & !core_clear;
    end
  end

  always_ff @(posedge clk_cam) begin
    input_sof <= pix_sof;
    input_eol <= pix_eol;
    input_data <= pix_data;
  end

  // Write or drop the beat
  assign read_binary_cam = 10'(from_gray(16'(read_gray_cam)));
  assign full = (write_binary[9] != read_binary_cam[9]) & (write_binary[8:0] == read_binary_cam[8:0]);
  assign write_en = input_valid & !core_clear & !full;
  assign drop = input_valid & !core_clear & full;

  // Publish the write pointer one step at a time
  assign publish_en = settle[1] & ((publish_binary != write_binary) | write_en);
  assign publish_next = publish_binary + 10'd1;

  // A core reset clears the read pointer at once, so this side can see a mixed read
  // pointer for one sample before the synchronized core reset arrives. Whatever it writes
  // or counts meanwhile is cleared by that reset, which outlasts the mixed sample.
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      write_binary <= 10'd0;
      publish_binary <= 10'd0;
      write_gray <= 10'd0;
      drop_pending <= 1'b0;
      drop_binary <= 16'd0;
      drop_gray <= 16'd0;
      cam_active <= 1'b0;
    end else if (core_clear) begin
      write_binary <= 10'd0;
      publish_binary <= 10'd0;
      write_gray <= 10'd0;
      drop_pending <= 1'b0;
      drop_binary <= 16'd0;
      drop_gray <= 16'd0;
      cam_active <= 1'b0;
    end else begin
      cam_active <= settle[1];

      if (write_en) begin
        write_binary <= write_binary + 10'd1;
      end

      if (publish_en) begin
        publish_binary <= publish_next;
        write_gray <= 10'(to_gray(16'(publish_next)));
      end

      if (drop) begin
        drop_pending <= 1'b1;
      end else if (write_en) begin
        drop_pending <= 1'b0;
      end

      // Count drops, saturating
      if (drop && drop_binary != 16'hffff) begin
        drop_binary <= drop_binary + 16'd1;
        drop_gray <= to_gray(drop_binary + 16'd1);
      end
    end
  end

  // Entry layout
  assign write_low = input_data[31:0];
  assign write_high = {13'd0, drop_pending, input_sof, input_eol, input_data[47:32]};

  // Store the entry
  ora_sram_2p_512x32 u_memory_low (
    .write_clk  (clk_cam),
    .write_en   (write_en),
    .write_addr (write_binary[8:0]),
    .write_data (write_low),
    .read_clk   (clk_core),
    .read_en    (read_en),
    .read_addr  (read_binary[8:0]),
    .read_data  (read_low)
  );

  ora_sram_2p_512x32 u_memory_high (
    .write_clk  (clk_cam),
    .write_en   (write_en),
    .write_addr (write_binary[8:0]),
    .write_data (write_high),
    .read_clk   (clk_core),
    .read_en    (read_en),
    .read_addr  (read_binary[8:0]),
    .read_data  (read_high)
  );

  // Synchronize the pointers and the drop count
  for (genvar index = 0; index < 10; index++) begin : g_pointer_sync
    ora_sync #(.RESET_VALUE(1'b0)) u_read_sync (
      .clk   (clk_cam),
      .rst_n (rst_cam_n),
      .d     (read_gray[index]),
      .q     (read_gray_cam[index])
    );

    ora_sync #(.RESET_VALUE(1'b0)) u_write_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[index]),
      .q     (write_gray_core[index])
    );
  end

  for (genvar index = 0; index < 16; index++) begin : g_drop_sync
    ora_sync #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (drop_gray[index]),
      .q     (drop_gray_core[index])
    );
  end

  // Tell the core side when the camera side stores beats
  ora_sync #(.RESET_VALUE(1'b0)) u_active_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cam_active),
    .q     (cam_active_core)
  );

  // Read whenever an entry is waiting
  assign read_en = rst_cam_in_core_n & (read_gray != write_gray_settled);
  assign read_next = read_binary + 10'd1;

  // A camera reset clears the write pointer and the drop count at once, so their Gray
  // codes jump and one synchronizer sample can hold any mix of old and new bits. The camera
  // reset level comes from the same pin through its own synchronizer. The third stage below
  // and the clear of the two reads in flight give that level two core cycles more than the
  // pointer to arrive before a mixed sample could put out a beat, and the two stages after
  // the drop count's synchronizer give it the same two cycles before DROP_COUNT. The clear
  // outlasts the mixed sample, every pointer and copy is zero when it ends, and the camera
  // side writes nothing until both sides are out of reset, so the pointers start equal.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_gray_settled <= 10'd0;
      read_binary <= 10'd0;
      read_gray <= 10'd0;
      read_issued <= 1'b0;
      beat_valid <= 1'b0;
      drop_gray_delayed <= 16'd0;
      drop_gray_settled <= 16'd0;
      drop_count <= 16'd0;
      pixel_ready <= 1'b0;
    end else if (!rst_cam_in_core_n) begin
      write_gray_settled <= 10'd0;
      read_binary <= 10'd0;
      read_gray <= 10'd0;
      read_issued <= 1'b0;
      beat_valid <= 1'b0;
      drop_gray_delayed <= 16'd0;
      drop_gray_settled <= 16'd0;
      drop_count <= 16'd0;
      pixel_ready <= 1'b0;
    end else begin
      write_gray_settled <= write_gray_core;

      if (read_en) begin
        read_binary <= read_next;
        read_gray <= 10'(to_gray(16'(read_next)));
      end

      read_issued <= read_en;
      beat_valid <= read_issued;
      drop_gray_delayed <= drop_gray_core;
      drop_gray_settled <= drop_gray_delayed;
      drop_count <= from_gray(drop_gray_settled);
      pixel_ready <= cam_active_core;
    end
  end

  // Capture the read data at the macro pins
  always_ff @(posedge clk_core) begin
    beat_data[31:0] <= read_low;
    beat_data[47:32] <= read_high[15:0];
    beat_eol <= read_high[16];
    beat_sof <= read_high[17];
    beat_drop_before <= read_high[18];
  end

endmodule
