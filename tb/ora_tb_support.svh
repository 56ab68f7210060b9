// Constants, verdict and frame planning of the testbench

package ora_tb_support;

  // ring commands and status codes
  localparam logic [3:0] CMD_EMPTY = 4'h0;
  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ = 4'h2;
  localparam logic [3:0] CMD_FETCH = 4'h3;
  localparam logic [3:0] NODE_ID = 4'h1;
  localparam logic [7:0] RING_ACCEPTED = 8'h01;
  localparam logic [7:0] RING_BUSY = 8'h02;
  localparam logic [7:0] RING_REFUSED = 8'h03;
  localparam logic [7:0] RING_NO_ACCESS = 8'h04;
  localparam logic [7:0] RING_PENDING = 8'h05;
  localparam logic [7:0] RING_DONE = 8'h06;
  localparam logic [7:0] RING_ERROR = 8'h07;
  localparam logic [7:0] RING_LOST = 8'hff;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_RESULT = 16'h0003;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0004;
  localparam logic [15:0] REG_GRID_ORIGIN = 16'h0005;
  localparam logic [15:0] REG_GRID_PITCH = 16'h0006;
  localparam logic [15:0] REG_WINDOW = 16'h0007;
  localparam logic [15:0] REG_TARGET_MAP = 16'h0100;
  localparam logic [15:0] REG_OCC_MAP = 16'h0200;
  localparam logic [15:0] REG_THRESHOLD = 16'h1000;
  localparam logic [15:0] REG_SUM = 16'h1200;

  // STATUS bits of a run's end
  localparam logic [7:0] END_DROP = 8'b0000_0110;
  localparam logic [7:0] END_FRAME_RESET = 8'b0000_1010;
  localparam logic [7:0] END_SHORT_FRAME = 8'b0001_0010;
  localparam logic [7:0] END_SHORT_LINE = 8'b0010_0010;

  // reset values and field masks
  localparam logic [31:0] PITCH_RESET = 32'h0005_0810;
  localparam logic [31:0] WINDOW_RESET = 32'h1f00_1f00;
  localparam logic [31:0] ORIGIN_FIELDS = 32'h0fff_0fff;
  localparam logic [31:0] PITCH_FIELDS = 32'h000f_3f3f;
  localparam logic [31:0] WINDOW_FIELDS = 32'h1f1f_1f1f;

  // minimum reset lengths of the specification
  localparam real CAMERA_RESET_MINIMUM = 48.0;
  localparam real CORE_RESET_MINIMUM = 160.0;
  localparam real RING_RESET_MINIMUM = 160.0;

  // longest wait for seq_done after a full run's frame: the specification's 36,000 cycles of solve, with room for
  // the frame, compaction and emission
  localparam int RUN_LIMIT = 50000;

  // functional periods
  localparam real CORE_PERIOD_DEFAULT = 9.0909;
  localparam real CAMERA_PERIOD_DEFAULT = 11.7647;
  localparam real RING_PERIOD_DEFAULT = 40.0;

  // sites of the full-scale region check
  localparam int FULL_SCALE_SITE = 166;
  localparam int BELOW_SCALE_SITE = 167;

  class bench_verdict;

    string test_name;
    int error_count;
    bit stop_requested;
    bit solve_valid;
    int solve_cycles;
    bit ingest_valid;
    real ingest;

    function new(input string name);
      test_name = name;
      error_count = 0;
      stop_requested = 1'b0;
      solve_valid = 1'b0;
      solve_cycles = 0;
      ingest_valid = 1'b0;
      ingest = 0.0;
    endfunction

    function void fail(input string message);
      error_count++;
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
      if (error_count >= 20) begin
        stop_requested = 1'b1;
      end
    endfunction

    function void note(input string message);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
    endfunction

    // figures, then the verdict as the last line
    function void report();
      if (solve_valid) begin
        $display("FIGURE solve_cycles %0d", solve_cycles);
      end
      if (ingest_valid) begin
        $display("FIGURE ingest_pixels_per_cycle %0.4f", ingest);
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      end
    endfunction

  endclass

  class frame_planner;

    // random numbers, the same sequence in every simulator
    bit [31:0] random_state;

    // thresholds as loaded into the design
    int threshold [1024];

    // geometry: register fields, effective pitches and frame size
    int origin_x;
    int origin_y;
    int pitch_x;
    int pitch_y;
    int roi_width;
    int roi_height;
    int step_x;
    int step_y;
    int frame_width;
    int frame_lines;

    // planned frame
    bit [31:0] occupancy [32];
    bit [31:0] draft [32];
    int sum [1024];
    logic [11:0] site_pixels [1024][16];
    bit [31:0] background_seed;
    string problem;

    function new(input bit [31:0] seed);
      random_state = seed == 0 ? 32'h1 : seed;
      problem = "";
      for (int site = 0; site < 1024; site++) begin
        threshold[site] = 0;
        sum[site] = 0;
      end
      for (int row = 0; row < 32; row++) begin
        occupancy[row] = '0;
        draft[row] = '0;
      end
      set_shape(0, 0, 16, 8, 2, 2);
    endfunction

    function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(input int low, input int high);
      bit [31:0] span;
      if (high <= low) begin
        return low;
      end
      span = 32'(high - low + 1);
      return low + int'(random_word() % span);
    endfunction

    function bit random_chance(input int percent);
      return random_range(0, 99) < percent;
    endfunction

    function void random_thresholds();
      for (int site = 0; site < 1024; site++) begin
        threshold[site] = random_range(300, 4000);
      end
    endfunction

    // geometry and the smallest frame that holds it
    function void set_shape(input int x0, input int y0, input int px, input int py, input int width,
                            input int height);
      origin_x = x0;
      origin_y = y0;
      pitch_x = px;
      pitch_y = py;
      roi_width = width;
      roi_height = height;
      step_x = px < 4 ? 4 : px;
      step_y = py < height ? height : py;
      frame_width = ((x0 + 31 * step_x + width) + 3) / 4 * 4;
      frame_lines = y0 + 31 * step_y + height;
    endfunction

    function logic [31:0] origin_word();
      return {4'h0, 12'(origin_y), 4'h0, 12'(origin_x)};
    endfunction

    function logic [31:0] pitch_word();
      return {12'h000, 2'(roi_height - 1), 2'(roi_width - 1), 2'b00, 6'(pitch_y), 2'b00, 6'(pitch_x)};
    endfunction

    // last pixel column of the last region, and the beat that carries it
    function int last_region_beat();
      return (origin_x + 31 * step_x + roi_width - 1) / 4;
    endfunction

    // whether a line carries region lines
    function bit region_line(input int line);
      return line >= origin_y && (line - origin_y) / step_y < 32 && (line - origin_y) % step_y < roi_height;
    endfunction

    // split a sum into the pixels of one region
    function void plan_pixels(input int site, input int total);
      int area;
      int level;
      int extra;
      int first;
      int second;
      int shift;
      area = roi_width * roi_height;
      level = total / area;
      extra = total % area;
      for (int index = 0; index < 16; index++) begin
        site_pixels[site][index] = index < area ? 12'(level + (index < extra ? 1 : 0)) : 12'h000;
      end
      for (int swap = 0; swap < area; swap++) begin
        first = random_range(0, area - 1);
        second = random_range(0, area - 1);
        shift = random_range(0, 200);
        if (shift > int'(site_pixels[site][first])) begin
          shift = int'(site_pixels[site][first]);
        end
        if (shift > 4095 - int'(site_pixels[site][second])) begin
          shift = 4095 - int'(site_pixels[site][second]);
        end
        if (first != second) begin
          site_pixels[site][first] -= 12'(shift);
          site_pixels[site][second] += 12'(shift);
        end
      end
      sum[site] = total;
    endfunction

    // pixels that give each site of the draft its occupancy against its threshold
    function void plan_frame();
      int area_maximum;
      int level;
      int total;
      int room;
      area_maximum = roi_width * roi_height * 4095;
      background_seed = random_word();
      problem = "";
      for (int site = 0; site < 1024; site++) begin
        level = threshold[site];
        if (draft[site / 32][site % 32]) begin
          if (level > area_maximum) begin
            problem = $sformatf("site %0d cannot reach its threshold %0d", site, level);
          end
          room = area_maximum - level;
          total = level + (random_chance(25) ? 0 : random_range(0, room < 300 ? room : 300));
        end else begin
          room = level - 1;
          total = level - 1 - (random_chance(25) ? 0 : random_range(0, room < 300 ? room : 300));
          if (total > area_maximum) begin
            total = area_maximum - random_range(0, 100);
          end
          if (total < 0) begin
            problem = $sformatf("site %0d cannot stay below its threshold %0d", site, level);
            total = 0;
          end
        end
        plan_pixels(site, total);
      end
      for (int row = 0; row < 32; row++) begin
        occupancy[row] = draft[row];
      end
    endfunction

    // random sums, for runs that judge the sums alone
    function void plan_sums();
      int area_maximum;
      area_maximum = roi_width * roi_height * 4095;
      background_seed = random_word();
      for (int site = 0; site < 1024; site++) begin
        plan_pixels(site, random_range(0, area_maximum));
      end
    endfunction

    function void random_draft(input int percent);
      for (int row = 0; row < 32; row++) begin
        draft[row] = '0;
        for (int column = 0; column < 32; column++) begin
          draft[row][column] = random_chance(percent);
        end
      end
    endfunction

    // draft with more than size sources and targets under a target map
    function void crowded_draft(input bit [31:0] targets [32], input int size, input int percent);
      int sources;
      int free_targets;
      int site;
      random_draft(percent);
      for (int attempt = 0; attempt < 512; attempt++) begin
        sources = 0;
        free_targets = 0;
        for (int index = 0; index < 1024; index++) begin
          if (draft[index / 32][index % 32] && !targets[index / 32][index % 32]) begin
            sources++;
          end
          if (!draft[index / 32][index % 32] && targets[index / 32][index % 32]) begin
            free_targets++;
          end
        end
        if (sources > size && free_targets > size) begin
          break;
        end
        site = random_range(0, 1023);
        draft[site / 32][site % 32] = !targets[site / 32][site % 32];
      end
    endfunction

    function logic [11:0] background_pixel(input int x, input int y);
      bit [31:0] mixed;
      mixed = background_seed ^ (32'(x) * 32'h9e37_79b1) ^ (32'(y) * 32'h85eb_ca6b);
      mixed ^= mixed >> 15;
      mixed *= 32'h2c1b_3c6d;
      mixed ^= mixed >> 12;
      return mixed[11:0];
    endfunction

    function logic [11:0] pixel_at(input int x, input int y);
      int column;
      int row;
      int offset_x;
      int offset_y;
      if (x >= origin_x && y >= origin_y) begin
        column = (x - origin_x) / step_x;
        offset_x = (x - origin_x) % step_x;
        row = (y - origin_y) / step_y;
        offset_y = (y - origin_y) % step_y;
        if (column < 32 && row < 32 && offset_x < roi_width && offset_y < roi_height) begin
          return site_pixels[row * 32 + column][offset_y * roi_width + offset_x];
        end
      end
      return background_pixel(x, y);
    endfunction

    // four pixels of one beat, pixel 0 in the low bits
    function logic [47:0] beat_data(input int beat, input int line);
      return {pixel_at(4 * beat + 3, line), pixel_at(4 * beat + 2, line), pixel_at(4 * beat + 1, line),
              pixel_at(4 * beat, line)};
    endfunction

    // SUM or THRESHOLD word of two sites
    function logic [31:0] sum_word(input int word);
      return {16'(sum[2 * word + 1]), 16'(sum[2 * word])};
    endfunction

    function logic [31:0] threshold_word(input int word);
      return {16'(threshold[2 * word + 1]), 16'(threshold[2 * word])};
    endfunction

  endclass

endpackage
