// Shared constants of the block

package ora_pkg;

  // Register word addresses
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_RESULT      = 16'h0003;
  localparam logic [15:0] ADDR_DROP_COUNT  = 16'h0004;
  localparam logic [15:0] ADDR_GRID_ORIGIN = 16'h0005;
  localparam logic [15:0] ADDR_GRID_PITCH  = 16'h0006;
  localparam logic [15:0] ADDR_WINDOW      = 16'h0007;
  localparam logic [15:0] ADDR_TARGET_MAP  = 16'h0100;
  localparam logic [15:0] ADDR_OCC_MAP     = 16'h0200;
  localparam logic [15:0] ADDR_THRESHOLD   = 16'h1000;
  localparam logic [15:0] ADDR_SUM         = 16'h1200;

  // Register reset values
  localparam logic [15:0] ID_TAG              = 16'h0A5A;
  localparam logic [7:0]  ID_VERSION          = 8'h01;
  localparam logic [31:0] GRID_PITCH_RESET    = 32'h0005_0810;
  localparam logic [31:0] WINDOW_RESET        = 32'h1F00_1F00;

  // STATUS bits
  localparam int STATUS_RESET_OCCURRED = 0;
  localparam int STATUS_RUN_ERROR      = 1;
  localparam int STATUS_FRAME_DROP     = 2;
  localparam int STATUS_FRAME_RESET    = 3;
  localparam int STATUS_SHORT_FRAME    = 4;
  localparam int STATUS_SHORT_LINE     = 5;
  localparam int STATUS_SRC_OVERFLOW   = 6;
  localparam int STATUS_TGT_OVERFLOW   = 7;
  localparam int STATUS_BUSY           = 8;

  // Imager frame status
  localparam logic [2:0] IMG_OK          = 3'd0;
  localparam logic [2:0] IMG_DROP        = 3'd1;
  localparam logic [2:0] IMG_RESET       = 3'd2;
  localparam logic [2:0] IMG_SHORT_FRAME = 3'd3;
  localparam logic [2:0] IMG_SHORT_LINE  = 3'd4;

  // Ring commands
  localparam logic [3:0] RING_WRITE = 4'h1;
  localparam logic [3:0] RING_READ  = 4'h2;
  localparam logic [3:0] RING_FETCH = 4'h3;

  // Ring status bytes
  localparam logic [7:0] RING_ACCEPTED      = 8'h01;
  localparam logic [7:0] RING_BUSY          = 8'h02;
  localparam logic [7:0] RING_REFUSED_RESET = 8'h03;
  localparam logic [7:0] RING_NO_ACCESS     = 8'h04;
  localparam logic [7:0] RING_PENDING       = 8'h05;
  localparam logic [7:0] RING_DONE          = 8'h06;
  localparam logic [7:0] RING_ERROR         = 8'h07;

  localparam logic [3:0] RING_NODE_ID_DEFAULT = 4'h1;

  // Imaging and window configuration copied at seq_start
  typedef struct packed {
    logic [11:0] origin_x;
    logic [11:0] origin_y;
    logic [5:0]  pitch_x;
    logic [5:0]  pitch_y;
    logic [1:0]  roi_width_m1;
    logic [1:0]  roi_height_m1;
    logic [4:0]  row_min;
    logic [4:0]  row_max;
    logic [4:0]  col_min;
    logic [4:0]  col_max;
  } ora_config_t;

endpackage
