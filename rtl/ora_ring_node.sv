// Register ring node

module ora_ring_node
  import ora_pkg::*;
#(
  parameter logic [3:0] RING_NODE_ID = RING_NODE_ID_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_active,

  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [15:0] ring_out_data,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CAPTURE,
    ACCESS_WAIT,
    ACCESS_COMPLETE
  } access_state_t;

  typedef enum logic [1:0] {
    FLITS_PASS,
    FLITS_CAPTURE,
    FLITS_RESULT
  } packet_mode_t;

  localparam logic [2:0] FLIT_OUTSIDE = 3'd4;

  access_state_t access_state;
  access_state_t state_at_head;
  packet_mode_t  packet_mode;
  packet_mode_t  head_mode;
  logic [2:0]    next_flit;
  logic          head;
  logic          body;
  logic          addressed;
  logic [3:0]    command;
  logic [7:0]    head_status;
  logic          capture_write;
  logic [15:0]   out_data;
  logic          last_capture;
  logic          last_result;
  logic          response_sync;
  logic          response_level;
  logic          response_arrived;
  logic          result_error;
  logic [31:0]   result_data;

  // Classify the incoming flit
  assign head = ring_in_valid & ring_in_sop;
  assign body = ring_in_valid & !ring_in_sop & (next_flit != FLIT_OUTSIDE);
  assign command = ring_in_data[15:12];
  assign addressed = (ring_in_data[11:8] == RING_NODE_ID);
  assign last_capture = body & (packet_mode == FLITS_CAPTURE) & (next_flit == 3'd3);
  assign last_result = body & (packet_mode == FLITS_RESULT) & (next_flit == 3'd3);

  // A new head drops an access whose packet was cut short
  assign state_at_head = (access_state == ACCESS_CAPTURE) ? ACCESS_IDLE : access_state;

  // Answer a packet addressed to this node
  always_comb begin
    head_status = ring_in_data[7:0];
    head_mode = FLITS_PASS;
    if (addressed) begin
      case (command)
        RING_WRITE, RING_READ: begin
          if (!core_active) begin
            head_status = RING_REFUSED_RESET;
          end else if (state_at_head != ACCESS_IDLE) begin
            head_status = RING_BUSY;
          end else begin
            head_status = RING_ACCEPTED;
            head_mode = FLITS_CAPTURE;
          end
        end
        RING_FETCH: begin
          case (state_at_head)
            ACCESS_WAIT: begin
              head_status = RING_PENDING;
            end
            ACCESS_COMPLETE: begin
              head_status = result_error ? RING_ERROR : RING_DONE;
              head_mode = FLITS_RESULT;
            end
            default: begin
              head_status = RING_NO_ACCESS;
            end
          endcase
        end
        default: begin
          head_status = ring_in_data[7:0];
        end
      endcase
    end
  end

  // Overwrite the status byte and the fetch result
  always_comb begin
    out_data = ring_in_data;
    if (head) begin
      out_data = {ring_in_data[15:8], head_status};
    end else if (body && packet_mode == FLITS_RESULT) begin
      case (next_flit)
        3'd1: out_data = request_address;
        3'd2: out_data = result_data[31:16];
        default: out_data = result_data[15:0];
      endcase
    end
  end

  // Register every flit once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 16'h0000;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_sop <= ring_in_sop;
      ring_out_data <= out_data;
    end
  end

  // Track the flit position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_flit <= FLIT_OUTSIDE;
      packet_mode <= FLITS_PASS;
    end else if (head) begin
      next_flit <= 3'd1;
      packet_mode <= head_mode;
    end else if (body) begin
      next_flit <= next_flit + 3'd1;
    end
  end

  // Note the command at the head; the request takes it with the last flit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
    end else if (head && head_mode == FLITS_CAPTURE) begin
      capture_write <= (command == RING_WRITE);
    end
  end

  // Capture the access from flits 1 to 3; nothing the core takes loads in reset or while it waits
  always_ff @(posedge clk) begin
    if (last_capture) begin
      request_write <= capture_write;
    end
    if (body && packet_mode == FLITS_CAPTURE) begin
      case (next_flit)
        3'd1: request_address <= ring_in_data;
        3'd2: request_wdata[31:16] <= ring_in_data;
        default: request_wdata[15:0] <= ring_in_data;
      endcase
    end
  end

  // Bring the core's acknowledge into this clock
  ora_sync u_response_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  // Add a third stage so that a core reset, seen in two, wins over its own cleared acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_level <= 1'b0;
    end else begin
      response_level <= response_sync;
    end
  end

  assign response_arrived = (response_level == request_toggle);

  // Step the outstanding access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      request_toggle <= 1'b0;
      result_error <= 1'b0;
    end else begin
      if (!core_active) begin
        request_toggle <= 1'b0;
      end else if (last_capture) begin
        request_toggle <= !request_toggle;
      end

      if (head) begin
        if (head_mode == FLITS_CAPTURE) begin
          access_state <= ACCESS_CAPTURE;
        end else begin
          access_state <= state_at_head;
        end
      end else if (last_capture) begin
        if (core_active) begin
          access_state <= ACCESS_WAIT;
        end else begin
          access_state <= ACCESS_COMPLETE;
          result_error <= 1'b1;
        end
      end else if (last_result) begin
        access_state <= ACCESS_IDLE;
      end else if (access_state == ACCESS_WAIT) begin
        if (!core_active) begin
          access_state <= ACCESS_COMPLETE;
          result_error <= 1'b1;
        end else if (response_arrived) begin
          access_state <= ACCESS_COMPLETE;
          result_error <= response_error;
        end
      end
    end
  end

  // Hold the result for the fetch
  always_ff @(posedge clk) begin
    if (last_capture && !core_active) begin
      result_data <= 32'h0000_0000;
    end else if (access_state == ACCESS_WAIT && !head) begin
      if (!core_active) begin
        result_data <= 32'h0000_0000;
      end else if (response_arrived) begin
        result_data <= response_rdata;
      end
    end
  end

endmodule
