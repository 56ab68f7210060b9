// Configuration and status registers

module ora_regs
  import ora_pkg::*;
#(
  parameter int ASSIGN_SIZE = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_active,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        response_toggle,
  output logic        response_error,
  output logic [31:0] response_rdata,

  output logic        config_full_run,
  output ora_config_t config_registers,

  input  logic        seq_busy,
  input  logic        run_start,
  input  logic        run_end,
  input  logic [7:1]  run_flags,
  input  logic [6:0]  result_n_src,
  input  logic [6:0]  result_n_tgt,
  input  logic [6:0]  result_pairs,
  input  logic        result_rows_are_sources,
  input  logic [15:0] drop_count,

  output logic        tmap_we,
  output logic [4:0]  tmap_row,
  output logic [31:0] tmap_wdata,
  output logic [4:0]  tmap_rd_row,
  input  logic [31:0] tmap_rd_data,
  output logic [4:0]  occ_rd_row,
  input  logic [31:0] occ_rd_data,

  output logic        tbl_req,
  output logic        tbl_we,
  output logic        tbl_sel,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_EXECUTE,
    CORE_TABLE
  } core_state_t;

  typedef enum logic [3:0] {
    KIND_ID,
    KIND_CONTROL,
    KIND_STATUS,
    KIND_RESULT,
    KIND_DROP_COUNT,
    KIND_GRID_ORIGIN,
    KIND_GRID_PITCH,
    KIND_WINDOW,
    KIND_TARGET_MAP,
    KIND_OCC_MAP,
    KIND_THRESHOLD,
    KIND_SUM,
    KIND_UNMAPPED
  } access_kind_t;

  core_state_t  core_state;
  access_kind_t access_kind;
  access_kind_t decoded_kind;
  logic         request_sync;
  logic         request_level;
  logic         new_request;
  logic         abandoned;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_wdata;
  logic         access_refused;
  logic         tmap_write_held;
  logic [31:0]  read_data;
  logic [7:0]   status_bits;
  logic [7:0]   status_next;
  logic [31:0]  status_word;
  logic [31:0]  result_word;
  logic [31:0]  origin_word;
  logic [31:0]  pitch_word;
  logic [31:0]  window_word;
  logic         write_control;
  logic         write_status;
  logic         write_origin;
  logic         write_pitch;
  logic         write_window;

  // Bring the ring's request toggle into this clock
  ora_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Add a third stage so that a ring reset, seen in two, wins over its own cleared request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= request_sync;
    end
  end

  assign new_request = (core_state == CORE_IDLE) & ring_active & (request_level != response_toggle);

  // Take the held request data once the toggle has been seen
  always_ff @(posedge clk) begin
    if (new_request) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  // Decode the address
  always_comb begin
    decoded_kind = KIND_UNMAPPED;
    if (access_address[15:3] == ADDR_ID[15:3]) begin
      case (access_address[2:0])
        ADDR_ID[2:0]: decoded_kind = KIND_ID;
        ADDR_CONTROL[2:0]: decoded_kind = KIND_CONTROL;
        ADDR_STATUS[2:0]: decoded_kind = KIND_STATUS;
        ADDR_RESULT[2:0]: decoded_kind = KIND_RESULT;
        ADDR_DROP_COUNT[2:0]: decoded_kind = KIND_DROP_COUNT;
        ADDR_GRID_ORIGIN[2:0]: decoded_kind = KIND_GRID_ORIGIN;
        ADDR_GRID_PITCH[2:0]: decoded_kind = KIND_GRID_PITCH;
        ADDR_WINDOW[2:0]: decoded_kind = KIND_WINDOW;
      endcase
    end else if (access_address[15:5] == ADDR_TARGET_MAP[15:5]) begin
      decoded_kind = KIND_TARGET_MAP;
    end else if (access_address[15:5] == ADDR_OCC_MAP[15:5]) begin
      decoded_kind = KIND_OCC_MAP;
    end else if (access_address[15:9] == ADDR_THRESHOLD[15:9]) begin
      decoded_kind = KIND_THRESHOLD;
    end else if (access_address[15:9] == ADDR_SUM[15:9]) begin
      decoded_kind = KIND_SUM;
    end
  end

  // Refuse writes to read-only registers and any unmapped address
  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE) begin
      access_kind <= decoded_kind;
      case (decoded_kind)
        KIND_ID, KIND_RESULT, KIND_DROP_COUNT, KIND_OCC_MAP, KIND_SUM: access_refused <= access_write;
        KIND_UNMAPPED: access_refused <= 1'b1;
        default: access_refused <= 1'b0;
      endcase
    end
  end

  // Assemble the register words
  always_comb begin
    status_word = 32'd0;
    status_word[STATUS_TGT_OVERFLOW:STATUS_RESET_OCCURRED] = status_bits;
    status_word[STATUS_BUSY] = seq_busy;
  end

  assign result_word = {8'd0, result_rows_are_sources, result_pairs, 1'b0, result_n_tgt, 1'b0, result_n_src};
  assign origin_word = {4'd0, config_registers.origin_y, 4'd0, config_registers.origin_x};
  assign pitch_word = {12'd0, config_registers.roi_height_m1, config_registers.roi_width_m1, 2'd0, config_registers.pitch_y, 2'd0, config_registers.pitch_x};
  assign window_word = {3'd0, config_registers.col_max, 3'd0, config_registers.col_min, 3'd0, config_registers.row_max, 3'd0, config_registers.row_min};

  assign tmap_rd_row = access_address[4:0];
  assign occ_rd_row = access_address[4:0];

  // Select the read data
  always_comb begin
    case (access_kind)
      KIND_ID: read_data = {ID_TAG, 8'(ASSIGN_SIZE), ID_VERSION};
      KIND_CONTROL: read_data = {31'd0, config_full_run};
      KIND_STATUS: read_data = status_word;
      KIND_RESULT: read_data = result_word;
      KIND_DROP_COUNT: read_data = {16'd0, drop_count};
      KIND_GRID_ORIGIN: read_data = origin_word;
      KIND_GRID_PITCH: read_data = pitch_word;
      KIND_WINDOW: read_data = window_word;
      KIND_TARGET_MAP: read_data = tmap_rd_data;
      KIND_OCC_MAP: read_data = occ_rd_data;
      default: read_data = 32'd0;
    endcase
  end

  // Hold a target map write while a run is busy
  assign tmap_write_held = (access_kind == KIND_TARGET_MAP) & access_write & seq_busy;

  // Step the core side of the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      response_toggle <= 1'b0;
      abandoned <= 1'b0;
      tbl_req <= 1'b0;
      tmap_we <= 1'b0;
    end else begin
      tmap_we <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (new_request) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          core_state <= CORE_EXECUTE;
        end
        CORE_EXECUTE: begin
          if (!access_refused && (access_kind == KIND_THRESHOLD || access_kind == KIND_SUM)) begin
            tbl_req <= 1'b1;
            core_state <= CORE_TABLE;
          end else if (!tmap_write_held) begin
            tmap_we <= (access_kind == KIND_TARGET_MAP) & access_write;
            response_toggle <= !response_toggle;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (tbl_ack) begin
            tbl_req <= 1'b0;
            abandoned <= 1'b0;
            core_state <= CORE_IDLE;
            if (!abandoned && ring_active) begin
              response_toggle <= !response_toggle;
            end
          end
        end
      endcase

      // Abandon the access on a ring reset, after a started table access
      if (!ring_active) begin
        response_toggle <= 1'b0;
        tmap_we <= 1'b0;
        if (core_state == CORE_TABLE) begin
          abandoned <= !tbl_ack;
        end else begin
          tbl_req <= 1'b0;
          core_state <= CORE_IDLE;
        end
      end
    end
  end

  // Load the response
  always_ff @(posedge clk) begin
    if (core_state == CORE_EXECUTE && !tmap_write_held) begin
      response_error <= access_refused;
      if (access_refused || access_write) begin
        response_rdata <= 32'd0;
      end else begin
        response_rdata <= read_data;
      end
    end else if (core_state == CORE_TABLE && tbl_ack) begin
      response_error <= 1'b0;
      response_rdata <= access_write ? 32'd0 : tbl_rdata;
    end
  end

  // Drive the table and target map ports
  always_ff @(posedge clk) begin
    if (core_state == CORE_EXECUTE) begin
      tbl_we <= access_write;
      tbl_sel <= (access_kind == KIND_SUM);
      tbl_addr <= access_address[8:0];
      tbl_wdata <= access_wdata;
      tmap_row <= access_address[4:0];
      tmap_wdata <= access_wdata;
    end
  end

  // Write the configuration registers
  assign write_control = (core_state == CORE_EXECUTE) & ring_active & access_write & (access_kind == KIND_CONTROL);
  assign write_status = (core_state == CORE_EXECUTE) & ring_active & access_write & (access_kind == KIND_STATUS);
  assign write_origin = (core_state == CORE_EXECUTE) & ring_active & access_write & (access_kind == KIND_GRID_ORIGIN);
  assign write_pitch = (core_state == CORE_EXECUTE) & ring_active & access_write & (access_kind == KIND_GRID_PITCH);
  assign write_window = (core_state == CORE_EXECUTE) & ring_active & access_write & (access_kind == KIND_WINDOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_full_run <= 1'b0;
      config_registers.origin_x <= 12'd0;
      config_registers.origin_y <= 12'd0;
      config_registers.pitch_x <= GRID_PITCH_RESET[5:0];
      config_registers.pitch_y <= GRID_PITCH_RESET[13:8];
      config_registers.roi_width_m1 <= GRID_PITCH_RESET[17:16];
      config_registers.roi_height_m1 <= GRID_PITCH_RESET[19:18];
      config_registers.row_min <= WINDOW_RESET[4:0];
      config_registers.row_max <= WINDOW_RESET[12:8];
      config_registers.col_min <= WINDOW_RESET[20:16];
      config_registers.col_max <= WINDOW_RESET[28:24];
    end else begin
      if (write_control) begin
        config_full_run <= access_wdata[0];
      end
      if (write_origin) begin
        config_registers.origin_x <= access_wdata[11:0];
        config_registers.origin_y <= access_wdata[27:16];
      end
      if (write_pitch) begin
        config_registers.pitch_x <= access_wdata[5:0];
        config_registers.pitch_y <= access_wdata[13:8];
        config_registers.roi_width_m1 <= access_wdata[17:16];
        config_registers.roi_height_m1 <= access_wdata[19:18];
      end
      if (write_window) begin
        config_registers.row_min <= access_wdata[4:0];
        config_registers.row_max <= access_wdata[12:8];
        config_registers.col_min <= access_wdata[20:16];
        config_registers.col_max <= access_wdata[28:24];
      end
    end
  end

  // Update STATUS, where a run's end wins over a clear in the same cycle
  always_comb begin
    status_next = status_bits;
    if (write_status) begin
      status_next = status_next & ~access_wdata[7:0];
    end
    if (run_start) begin
      status_next[7:1] = 7'd0;
    end
    if (run_end) begin
      status_next[7:1] = status_next[7:1] | run_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_bits <= 8'h01;
    end else begin
      status_bits <= status_next;
    end
  end

endmodule
