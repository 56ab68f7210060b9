// Runs of the testbench

package ora_tb_runs;

  import ora_tb_reference::*;
  import ora_tb_support::*;

  class bench_program;

    // handles
    virtual ora_tb_bus bus;
    bench_verdict verdict;
    frame_planner planner;
    assignment reference;

    // loop bounds kept in variables, so that no simulator unrolls a timed loop
    int grid_rows;
    int table_words;

    // clocks and checks of the run
    string run_name;
    real camera_base_period;
    real ring_base_period;
    int map_sample;

    function new(input virtual ora_tb_bus bus_handle, input bench_verdict verdict_handle,
                 input frame_planner planner_handle);
      bus = bus_handle;
      verdict = verdict_handle;
      planner = planner_handle;
      reference = new();
      grid_rows = 32;
      table_words = 512;
      run_name = "functional";
      camera_base_period = CAMERA_PERIOD_DEFAULT;
      ring_base_period = RING_PERIOD_DEFAULT;
      map_sample = 32;
      burst_gap = 2;
      roi_limit = 4;
      ring_sweep_points = 24;
      pixel_sweep_points = 12;
      workload_runs = 2;
      mixed_seeds = 2;
      stream_on = 1'b0;
      chatter_on = 1'b0;
      assign_size = 64;
      reset_flag = 1'b1;
      run_frame_index = 0;
      last_solve_cycles = 0;
      shadow_control = '0;
      shadow_window = WINDOW_RESET;
      for (int row = 0; row < 32; row++) begin
        shadow_targets[row] = '0;
      end
    endfunction

    function void fail(input string message);
      verdict.fail(message);
    endfunction

    function void note(input string message);
      verdict.note(message);
    endfunction

    task core_wait(input int cycles);
      repeat (cycles) @(posedge bus.clk_core);
    endtask

    task ring_wait(input int cycles);
      repeat (cycles) @(posedge bus.clk_ring);
    endtask

    // one access: request, then fetch to completion unless asked for the request alone
    task reg_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                    input real limit_ns, output logic [7:0] request_status, output logic [7:0] fetch_status,
                    output logic [31:0] read_data);
      while (bus.access_lock) begin
        @(posedge bus.clk_ring);
      end
      bus.access_lock = 1'b1;
      bus.access_write = write;
      bus.access_address = address;
      bus.access_data = write_data;
      bus.access_limit = limit_ns;
      bus.access_done = 1'b0;
      bus.access_request = 1'b1;
      wait (bus.access_done);
      request_status = bus.access_request_status;
      fetch_status = bus.access_fetch_status;
      read_data = bus.access_read_data;
      bus.access_at_once = 1'b0;
      bus.access_request_only = 1'b0;
      bus.access_fetch_only = 1'b0;
      bus.access_lock = 1'b0;
    endtask

    task reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [7:0] request_status;
      logic [7:0] fetch_status;
      logic [31:0] read_data;
      reg_access(1'b1, address, data, 20000.0, request_status, fetch_status, read_data);
      if (request_status != RING_ACCEPTED) begin
        fail($sformatf("write %h: request status %h, expected ACCEPTED", address, request_status));
      end else if (fetch_status != RING_DONE) begin
        fail($sformatf("write %h: fetch status %h, expected DONE", address, fetch_status));
      end
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] data);
      logic [7:0] request_status;
      logic [7:0] fetch_status;
      reg_access(1'b0, address, '0, 20000.0, request_status, fetch_status, data);
      if (request_status != RING_ACCEPTED) begin
        fail($sformatf("read %h: request status %h, expected ACCEPTED", address, request_status));
      end else if (fetch_status != RING_DONE) begin
        fail($sformatf("read %h: fetch status %h, expected DONE", address, fetch_status));
      end
    endtask

    task reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                    input string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
      end
    endtask

    // an access that must end with ERROR
    task reg_expect_error(input bit write, input logic [15:0] address);
      logic [7:0] request_status;
      logic [7:0] fetch_status;
      logic [31:0] data;
      reg_access(write, address, planner.random_word(), 20000.0, request_status, fetch_status, data);
      if (request_status != RING_ACCEPTED || fetch_status != RING_ERROR) begin
        fail($sformatf("%s %h: status %h then %h, expected ACCEPTED then ERROR", write ? "write" : "read", address,
                       request_status, fetch_status));
      end
    endtask

    // request alone, left outstanding
    task reg_request_only(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input bit at_once, output logic [7:0] request_status);
      logic [7:0] fetch_status;
      logic [31:0] read_data;
      while (bus.access_lock) begin
        @(posedge bus.clk_ring);
      end
      bus.access_request_only = 1'b1;
      bus.access_at_once = at_once;
      reg_access(write, address, data, 20000.0, request_status, fetch_status, read_data);
    endtask

    // fetch once, outside the register server
    task fetch_once(input string what, output logic [7:0] status, output logic [31:0] data);
      logic [15:0] address;
      while (bus.access_lock) begin
        @(posedge bus.clk_ring);
      end
      bus.access_lock = 1'b1;
      bus.ring_acquire();
      bus.ring_fetch(what, status, address, data);
      bus.ring_release();
      bus.access_lock = 1'b0;
    endtask

    // lines of the planned frame in the background, one of them cut short or drawn out
    task start_frame(input int first_line, input int end_line, input bit with_sof, input int odd_line,
                     input int odd_beat, input int idle_percent);
      while (bus.camera_busy) begin
        @(posedge bus.clk_cam);
      end
      bus.frame_first_line = first_line;
      bus.frame_end_line = end_line;
      bus.frame_with_sof = with_sof;
      bus.frame_odd_line = odd_line;
      bus.frame_odd_beat = odd_beat;
      bus.frame_idle_percent = idle_percent;
      bus.camera_beat = 0;
      bus.camera_abort = 1'b0;
      bus.camera_busy = 1'b1;
      bus.frame_request = 1'b1;
    endtask

    task send_frame(input int first_line, input int end_line, input bit with_sof, input int odd_line,
                    input int odd_beat, input int idle_percent);
      start_frame(first_line, end_line, with_sof, odd_line, odd_beat, idle_percent);
      wait (!bus.camera_busy);
    endtask

    task send_whole_frame(input int idle_percent);
      send_frame(0, planner.frame_lines, 1'b1, -1, 0, idle_percent);
    endtask

    task start_whole_frame(input int idle_percent);
      start_frame(0, planner.frame_lines, 1'b1, -1, 0, idle_percent);
    endtask

    // a frame of exactly this many beats, its last line cut short
    task send_beats(input int beats);
      int per_line;
      per_line = planner.frame_width / 4;
      if (beats % per_line == 0) begin
        send_frame(0, beats / per_line, 1'b1, -1, 0, 0);
      end else begin
        send_frame(0, beats / per_line + 1, 1'b1, beats / per_line, beats % per_line - 1, 0);
      end
    endtask

    // wait until the camera has sent a number of beats of the current frame
    task wait_beats(input int beats);
      while (bus.camera_busy && bus.camera_beat < beats) begin
        @(posedge bus.clk_cam);
      end
    endtask

    // design state as the bench knows it
    int assign_size;
    logic [31:0] shadow_control;
    logic [31:0] shadow_window;
    bit [31:0] shadow_targets [32];
    bit reset_flag;

    // consecutive words, each fetch sent in one burst with the next write or read, which the node accepts once the
    // fetch that returned DONE has passed; a read burst leaves the words it read in burst_words
    logic [31:0] burst_words [512];
    int burst_gap;

    task ring_burst(input bit write, input logic [15:0] first_address, input int count, input string what);
      logic [7:0] status;
      logic [3:0] command;
      logic [15:0] address;
      logic [31:0] data;
      string kind;
      int index;
      int tries;
      bit more;
      command = write ? CMD_WRITE : CMD_READ;
      kind = write ? "write" : "read";
      while (bus.access_lock) begin
        @(posedge bus.clk_ring);
      end
      bus.access_lock = 1'b1;
      bus.ring_acquire();

      // first request alone
      bus.ring_packet_slots(0, command, NODE_ID, first_address, write ? burst_words[0] : '0);
      bus.ring_send(4, 1'b0);
      status = bus.ring_aborted ? RING_LOST : bus.judge_request(0, what);
      index = status == RING_ACCEPTED ? 0 : count;
      if (status != RING_ACCEPTED) begin
        fail($sformatf("%s: first %s got status %h", what, kind, status));
      end

      // fetch word n together with the request of word n + 1
      tries = 0;
      while (index < count) begin
        repeat (burst_gap) @(posedge bus.clk_ring);
        more = index + 1 < count;
        bus.ring_packet_slots(0, CMD_FETCH, NODE_ID, 16'(planner.random_word()), planner.random_word());
        if (more) begin
          bus.ring_packet_slots(4, command, NODE_ID, first_address + 16'(index + 1),
                                write ? burst_words[index + 1] : '0);
        end
        bus.ring_send(more ? 8 : 4, 1'b0);
        status = bus.judge_fetch(0, what, address, data);
        tries++;
        if (status == RING_PENDING) begin
          if (more && bus.judge_request(4, what) != RING_BUSY) begin
            fail($sformatf("%s: a %s right after a PENDING fetch was not refused as BUSY", what, kind));
          end
          burst_gap += burst_gap < 40 ? 1 : 0;
          if (tries > 200) begin
            fail($sformatf("%s: word %0d still pending", what, index));
            break;
          end
          continue;
        end
        if (status != RING_DONE || address !== first_address + 16'(index) || (write && data !== '0)) begin
          fail($sformatf("%s: word %0d ended with status %h, address %h, data %h", what, index, status, address, data));
        end
        if (!write) begin
          burst_words[index] = data;
        end
        if (more && bus.judge_request(4, what) != RING_ACCEPTED) begin
          fail($sformatf("%s: a %s right after a DONE fetch was not accepted", what, kind));
          break;
        end
        tries = 0;
        index++;
      end
      bus.ring_release();
      bus.access_lock = 1'b0;
    endtask

    // thresholds over the ring, with the ring at the core's rate and the idle camera on core edges meanwhile, except
    // in the run that keeps every clock at its period
    task load_thresholds();
      if (run_name != "workload") begin
        bus.ring_period = core_multiple(2);
        bus.ring_origin = 0.0;
        bus.camera_period = core_multiple(2);
        bus.camera_origin = 0.0;
      end
      for (int word = 0; word < table_words; word++) begin
        burst_words[word] = planner.threshold_word(word);
      end
      ring_burst(1'b1, REG_THRESHOLD, table_words, "threshold load");
      bus.ring_period = ring_base_period;
      bus.ring_origin = bus.ring_offset;
      bus.camera_period = camera_base_period;
      bus.camera_origin = bus.camera_offset;
      ring_wait(2);
    endtask

    task write_geometry(input int x0, input int y0, input int px, input int py, input int width,
                        input int height);
      planner.set_shape(x0, y0, px, py, width, height);
      reg_write(REG_GRID_ORIGIN, planner.origin_word());
      reg_write(REG_GRID_PITCH, planner.pitch_word());
    endtask

    task write_window(input logic [31:0] window);
      reg_write(REG_WINDOW, window);
      shadow_window = window;
    endtask

    task write_control(input bit full);
      reg_write(REG_CONTROL, {31'b0, full});
      shadow_control = {31'b0, full};
    endtask

    task write_targets(input bit [31:0] targets [32]);
      for (int row = 0; row < grid_rows; row++) begin
        if (targets[row] != shadow_targets[row]) begin
          reg_write(REG_TARGET_MAP + 16'(row), targets[row]);
          shadow_targets[row] = targets[row];
        end
      end
    endtask

    function logic [31:0] window_word(input int row_min, input int row_max, input int column_min,
                                      input int column_max);
      return {3'b0, 5'(column_max), 3'b0, 5'(column_min), 3'b0, 5'(row_max), 3'b0, 5'(row_min)};
    endfunction

    // bench state after a core reset
    function void forget_core_state();
      shadow_control = '0;
      shadow_window = WINDOW_RESET;
      for (int row = 0; row < 32; row++) begin
        shadow_targets[row] = '0;
      end
      bus.mv_expect.delete();
      reset_flag = 1'b1;
    endfunction

    // wait until seq_busy falls after a core reset
    task wait_core_ready(input int limit_cycles);
      int cycles;
      cycles = 0;
      while (!(bus.busy_settled && bus.rst_core_n === 1'b1)) begin
        @(posedge bus.clk_core);
        cycles++;
        if (cycles > limit_cycles) begin
          fail($sformatf("seq_busy still high %0d cycles after the core reset", limit_cycles));
          break;
        end
      end
    endtask

    // all resets asserted together and released after their own lengths
    task reset_all(input real core_length, input real camera_length, input real ring_reset_length);
      bus.rst_core_n = 1'b0;
      bus.rst_cam_n = 1'b0;
      bus.rst_ring_n = 1'b0;
      bus.camera_abort = bus.camera_busy;
      forget_core_state();
      fork
        begin
          #(core_length);
          bus.rst_core_n = 1'b1;
        end
        begin
          #(camera_length);
          bus.rst_cam_n = 1'b1;
        end
        begin
          #(ring_reset_length);
          bus.rst_ring_n = 1'b1;
        end
      join
      wait_core_ready(2000);
      bus.core_judge = 1'b1;
      ring_wait(3);
      bus.ring_judge = 1'b1;
    endtask

    // a core reset alone, asserted between clock edges
    task core_reset(input real length);
      @(posedge bus.clk_core);
      #(bus.core_period * 0.25);
      bus.rst_core_n = 1'b0;
      forget_core_state();
      #(length);
      bus.rst_core_n = 1'b1;
    endtask

    // after a core reset: flag, configuration and maps back to their reset values
    task judge_core_reset_state(input bit busy, input string what);
      logic [31:0] data;
      reg_expect(REG_STATUS, {23'h0, busy, 8'h01}, 32'h0000_01ff, what);
      reg_expect(REG_CONTROL, 32'h0, 32'h0000_0001, what);
      reg_expect(REG_GRID_ORIGIN, 32'h0, ORIGIN_FIELDS, what);
      reg_expect(REG_GRID_PITCH, PITCH_RESET, PITCH_FIELDS, what);
      reg_expect(REG_WINDOW, WINDOW_RESET, WINDOW_FIELDS, what);
      reg_expect(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, what);
      reg_expect(REG_TARGET_MAP + 16'(planner.random_range(0, 31)), 32'h0, 32'hffff_ffff, what);
      reg_expect(REG_OCC_MAP + 16'(planner.random_range(0, 31)), 32'h0, 32'hffff_ffff, what);

      // thresholds are not named among what a core reset clears, so they are checked and reloaded if lost
      for (int check = 0; check < 4; check++) begin
        reg_read(REG_THRESHOLD + 16'(check * 97), data);
        if (data !== planner.threshold_word(check * 97)) begin
          note("thresholds changed across a core reset, reloading them");
          load_thresholds();
          break;
        end
      end
    endtask

    // clear the reset flag
    task clear_reset_flag();
      reg_write(REG_STATUS, 32'h0000_0001);
      reset_flag = 1'b0;
    endtask

    // runs
    int run_frame_index;
    int last_solve_cycles;
    bit [31:0] run_occupancy [32];

    // pulse seq_start at the first cycle with seq_busy low and wait for its acceptance
    task start_run();
      int cycles;
      @(posedge bus.clk_core);
      bus.seq_pulse_seen = 1'b0;
      bus.seq_request_idle = 1'b1;
      cycles = 0;
      while (!bus.seq_pulse_seen) begin
        @(posedge bus.clk_core);
        cycles++;
        if (cycles > 100000) begin
          fail("seq_start could not be pulsed: seq_busy stayed high");
          verdict.stop_requested = 1'b1;
          bus.seq_request_idle = 1'b0;
          return;
        end
      end
      if (!bus.seq_pulse_accepted) begin
        fail("seq_start with seq_busy low was not accepted");
      end
      run_frame_index = bus.frames_started + 1;
    endtask

    // wait for the seq_done that ends the run
    task wait_run_done(input int done_before, input int limit_cycles, output bit done);
      longint begin_cycle;
      begin_cycle = bus.core_cycle;
      done = 1'b0;
      while (bus.runs_done == done_before) begin
        @(posedge bus.clk_core);
        if (bus.core_cycle - begin_cycle > longint'(limit_cycles)) begin
          fail($sformatf("no seq_done within %0d cycles", limit_cycles));
          verdict.stop_requested = 1'b1;
          return;
        end
        if (verdict.stop_requested) begin
          return;
        end
      end
      done = 1'b1;
    endtask

    // no seq_done for a while
    task expect_no_done(input int done_before, input int cycles, input string what);
      core_wait(cycles);
      if (bus.runs_done != done_before) begin
        fail($sformatf("%s: seq_done came", what));
      end
    endtask

    // wait until every expected descriptor has come out
    task wait_moves(input int limit_cycles);
      longint begin_cycle;
      begin_cycle = bus.core_cycle;
      while (bus.mv_expect.size() > 0) begin
        @(posedge bus.clk_core);
        if (bus.core_cycle - begin_cycle > longint'(limit_cycles)) begin
          fail($sformatf("%0d descriptors still missing after %0d cycles", bus.mv_expect.size(), limit_cycles));
          bus.mv_expect.delete();
          return;
        end
      end
      core_wait(8);
    endtask

    // expected moves of a full run on run_occupancy
    function void expect_moves();
      reference.size = assign_size;
      reference.window = shadow_window;
      for (int row = 0; row < 32; row++) begin
        reference.occupancy[row] = run_occupancy[row];
        reference.targets[row] = shadow_targets[row];
      end
      reference.run();
      if (reference.certificate_error != "") begin
        fail($sformatf("the reference assignment is not optimal: %s", reference.certificate_error));
      end
      for (int row = 0; row < reference.row_count; row++) begin
        bus.mv_expect.push_back(reference.descriptors[row]);
      end
    endfunction

    function void take_planned_occupancy();
      for (int row = 0; row < 32; row++) begin
        run_occupancy[row] = planner.occupancy[row];
      end
    endfunction

    // STATUS after a run
    task judge_status(input logic [7:0] expected_bits, input string what);
      logic [31:0] status;
      logic [8:0] expected;
      reg_read(REG_STATUS, status);
      expected = {1'b0, expected_bits[7:1], reset_flag};
      if (status[8:0] !== expected) begin
        fail($sformatf("%s: STATUS reads %h, expected %h", what, status[8:0], expected));
      end
    endtask

    function logic [7:0] overflow_bits();
      return {reference.target_overflow, reference.source_overflow, 6'b0};
    endfunction

    // the occupancy map over the ring
    task judge_map(input string what);
      logic [31:0] data;
      int row;
      for (int index = 0; index < map_sample; index++) begin
        row = map_sample >= grid_rows ? index : (index == map_sample - 1 ? 31 : planner.random_range(0, 30));
        reg_read(REG_OCC_MAP + 16'(row), data);
        if (data !== planner.occupancy[row]) begin
          fail($sformatf("%s: OCC_MAP row %0d reads %h, expected %h", what, row, data, planner.occupancy[row]));
        end
      end
    endtask

    // every sum of one site row
    task judge_sum_row(input int row, input string what);
      logic [31:0] data;
      for (int word = 16 * row; word < 16 * row + 16; word++) begin
        reg_read(REG_SUM + 16'(word), data);
        if (data !== planner.sum_word(word)) begin
          fail($sformatf("%s: SUM word %0d reads %h, expected %h", what, word, data, planner.sum_word(word)));
        end
      end
    endtask

    // some sums over the ring, the last word always
    task judge_sums(input int words, input string what);
      logic [31:0] data;
      int word;
      for (int index = 0; index <= words; index++) begin
        word = index == words ? 511 : planner.random_range(0, 510);
        reg_read(REG_SUM + 16'(word), data);
        if (data !== planner.sum_word(word)) begin
          fail($sformatf("%s: SUM word %0d reads %h, expected %h", what, word, data, planner.sum_word(word)));
        end
      end
    endtask

    // moves, cost, STATUS and RESULT of a finished full run
    task judge_full_run(input longint cost_before, input string what);
      if (bus.mv_mismatches != 0) begin
        fail($sformatf("%s: %0d descriptors differ from the reference", what, bus.mv_mismatches));
        bus.mv_mismatches = 0;
      end
      if (bus.mv_policy != 2) begin
        wait_moves(8000);
        if (bus.mv_cost_total - cost_before != longint'(reference.total_cost)) begin
          fail($sformatf("%s: the moves cost %0d in all, the optimum is %0d", what, bus.mv_cost_total - cost_before,
                         reference.total_cost));
        end
      end
      judge_status(overflow_bits(), what);
      reg_expect(REG_RESULT, {8'h00, reference.result_word()}, 32'h00ff_ffff, what);
      note($sformatf("%s: %0d pairs, %0d row steps", what, reference.row_count, reference.row_steps));
    endtask

    // a whole run on the planned frame, judged completely
    task run_planned(input int idle_percent, input bit read_map, input int sum_words, input string what);
      int done_before;
      bit done;
      longint cost_before;
      done_before = bus.runs_done;
      cost_before = bus.mv_cost_total;
      take_planned_occupancy();
      if (shadow_control[0]) begin
        expect_moves();
      end
      start_run();
      send_whole_frame(idle_percent);
      last_solve_cycles = -1;
      wait_run_done(done_before, RUN_LIMIT, done);
      if (!done) begin
        return;
      end
      last_solve_cycles = int'(bus.done_cycle - bus.frame_last_cycle[run_frame_index % 256]);
      if (shadow_control[0]) begin
        judge_full_run(cost_before, what);
      end else begin
        judge_status(8'h00, what);
      end
      if (read_map) begin
        judge_map(what);
      end
      if (sum_words > 0) begin
        judge_sums(sum_words, what);
      end
    endtask

    // a run on a frame of random sums, judged by its sums
    task run_sums(input int sum_words, input string what);
      planner.plan_sums();
      run_planned(0, 1'b0, sum_words, what);
    endtask

    // a run that must end with an error status
    task expect_error_end(input int done_before, input logic [7:0] bits, input int limit_cycles,
                          input string what);
      bit done;
      wait_run_done(done_before, limit_cycles, done);
      if (done) begin
        judge_status(bits, what);
      end
      bus.mv_expect.delete();
    endtask

    // case files
    logic [31:0] case_words [0:132];
    bit [31:0] case_targets [32];

    // read one case of the design's size and plan its frame
    task load_case(input string name, output bit usable);
      string path;
      int handle;
      usable = 1'b0;
      path = $sformatf("tests/cases/size%0d/%s.mem", assign_size, name);
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s is missing", path));
        return;
      end
      $fclose(handle);
      for (int word = 0; word <= 132; word++) begin
        case_words[word] = 32'hxxxx_xxxx;
      end
      $readmemh(path, case_words);
      if (case_words[0] !== 32'h0ca5_e001) begin
        fail($sformatf("case file %s does not begin with the format tag", path));
        return;
      end
      for (int word = 0; word <= 132; word++) begin
        if ($isunknown(case_words[word])) begin
          fail($sformatf("case file %s has no word %0d", path, word));
          return;
        end
      end
      if (int'(case_words[2][6:0]) > assign_size || int'(case_words[2][14:8]) > assign_size) begin
        fail($sformatf("case file %s was written for a larger ASSIGN_SIZE than %0d", path, assign_size));
        return;
      end
      for (int row = 0; row < 32; row++) begin
        planner.draft[row] = case_words[3 + row];
        case_targets[row] = case_words[35 + row];
      end
      planner.plan_frame();
      if (planner.problem != "") begin
        fail(planner.problem);
      end
      usable = 1'b1;
    endtask

    // the bench's own assignment against the case file
    function void judge_case(input string name);
      logic [31:0] counts;
      counts = {6'b0, reference.target_overflow, reference.source_overflow, reference.result_word()};
      if (counts !== case_words[2]) begin
        fail($sformatf("case %s: reference counts %h, case file %h", name, counts, case_words[2]));
      end
      if (32'(reference.total_cost) !== case_words[67]) begin
        fail($sformatf("case %s: reference total %0d, case file %0d", name, reference.total_cost, case_words[67]));
      end
      if (32'(reference.row_steps) !== case_words[68]) begin
        note($sformatf("case %s: %0d row steps here, %0d in the case file", name, reference.row_steps,
                       case_words[68]));
      end
      for (int pair = 0; pair < 64; pair++) begin
        if (reference.descriptors[pair] !== case_words[69 + pair]) begin
          fail($sformatf("case %s: pair %0d is %s in the reference, %s in the case file", name, pair,
                         describe_move(reference.descriptors[pair]), describe_move(case_words[69 + pair])));
        end
      end
    endfunction

    // one full run on a case file
    task run_case(input string name, input int idle_percent);
      bit usable;
      load_case(name, usable);
      if (!usable) begin
        return;
      end
      write_window(case_words[1]);
      write_targets(case_targets);
      if (!shadow_control[0]) begin
        write_control(1'b1);
      end
      take_planned_occupancy();
      expect_moves();
      bus.mv_expect.delete();
      judge_case(name);
      run_planned(idle_percent, 1'b0, 0, {"case ", name});
      note($sformatf("case %s: %0d pairs, cost %0d, %0d row steps, %0d cycles from the last beat to seq_done", name,
                     reference.row_count, reference.total_cost, reference.row_steps, last_solve_cycles));
    endtask

    // common start of every run
    task bench_start(input bit with_thresholds, input real reset_scale);
      logic [31:0] data;
      real begin_time;
      reset_all(CORE_RESET_MINIMUM * reset_scale, CAMERA_RESET_MINIMUM * reset_scale,
                RING_RESET_MINIMUM * reset_scale);
      reg_read(REG_ID, data);
      if (data[31:16] !== 16'h0a5a || data[7:0] !== 8'h01) begin
        fail($sformatf("ID reads %h", data));
      end
      assign_size = int'(data[15:8]);
      if (assign_size != 48 && assign_size != 56 && assign_size != 64) begin
        fail($sformatf("ID gives ASSIGN_SIZE %0d", assign_size));
        assign_size = 64;
      end
      judge_status(8'h00, "after the first reset");
      clear_reset_flag();
      judge_status(8'h00, "after clearing the reset flag");
      if (with_thresholds) begin
        planner.random_thresholds();
        begin_time = $realtime;
        load_thresholds();
        note($sformatf("thresholds loaded in %0.1f us", ($realtime - begin_time) / 1000.0));
      end
    endtask

    // solve time against the row-step schedule: N/8 + 4 cycles a row step, N/8 a row of cost fill, at most 2s + 3
    // cycles for a phase end of s steps, and about 400 for compaction and emission, to which 100 are added for the
    // imager's latency after the last beat
    function void judge_solve_time(input int cycles, input string what);
      int words;
      int lowest;
      int highest;
      words = assign_size / 8;
      lowest = reference.row_steps * (words + 4) + reference.row_count * words;
      highest = lowest + 2 * reference.row_steps + 3 * reference.row_count + 500;
      if (cycles < lowest || cycles > highest) begin
        fail($sformatf("%s: %0d cycles from the last beat to seq_done, outside %0d to %0d for %0d row steps", what,
                       cycles, lowest, highest, reference.row_steps));
      end
    endfunction

    // the last line of a figure frame carries the last site row's region
    function void assert_figure_frame();
      if (planner.origin_y + 31 * planner.step_y + planner.roi_height != planner.frame_lines) begin
        fail("the figure frame does not end with the last site row's region");
      end
    endfunction

    // atoms only in a band of rows, which keeps a solve short
    function void band_draft(input int first_row, input int last_row, input int percent);
      planner.random_draft(percent);
      for (int row = 0; row < 32; row++) begin
        if (row < first_row || row > last_row) begin
          planner.draft[row] = '0;
        end
      end
    endfunction

    function void set_targets(output bit [31:0] targets [32], input int first_row, input int last_row,
                              input bit [31:0] pattern);
      for (int row = 0; row < 32; row++) begin
        targets[row] = row >= first_row && row <= last_row ? pattern : 32'h0;
      end
    endfunction

    // workload: sustained frames and full solves back to back
    bit stream_on;
    bit [31:0] stream_occupancy [64][32];
    int workload_runs;

    task stream_frames();
      while (stream_on) begin
        planner.crowded_draft(shadow_targets, assign_size, 42);
        planner.plan_frame();
        for (int row = 0; row < 32; row++) begin
          stream_occupancy[(bus.frames_started + 1) % 64][row] = planner.occupancy[row];
        end
        send_whole_frame(0);
        repeat (4) @(negedge bus.clk_cam);
      end
    endtask

    task test_workload();
      bit [31:0] targets [32];
      int done_before;
      bit done;
      int frame;
      int cycles;
      int largest;
      longint cost_before;
      bench_start(1'b1, 1.5);
      write_geometry(2, 1, 4, 2, 2, 2);
      assert_figure_frame();
      set_targets(targets, 10, 21, 32'h003f_fc00);
      write_targets(targets);
      write_control(1'b1);
      stream_on = 1'b1;
      fork
        stream_frames();
      join_none
      largest = 0;
      for (int run = 0; run < workload_runs; run++) begin

        // start late in a frame but away from its end, so that the next frame is the run's
        while (!(bus.camera_busy && bus.camera_beats_total - bus.camera_beat > 64
                 && bus.camera_beats_total - bus.camera_beat < 256)) begin
          @(posedge bus.clk_core);
        end
        done_before = bus.runs_done;
        cost_before = bus.mv_cost_total;
        start_run();
        frame = run_frame_index;
        while (bus.frames_started < frame) begin
          @(posedge bus.clk_core);
        end
        for (int row = 0; row < 32; row++) begin
          run_occupancy[row] = stream_occupancy[frame % 64][row];
        end
        expect_moves();
        if (reference.row_count != assign_size) begin
          fail($sformatf("workload frame %0d gives %0d pairs", frame, reference.row_count));
        end
        wait_run_done(done_before, RUN_LIMIT, done);
        if (!done) begin
          break;
        end

        // solve time from the frame's last beat
        cycles = int'(bus.done_cycle - bus.frame_last_cycle[frame % 256]);
        if (bus.frames_sampled < frame || cycles <= 0) begin
          fail("seq_done came before the run's frame was complete");
        end
        largest = cycles > largest ? cycles : largest;
        note($sformatf("run %0d: %0d pairs, cost %0d, %0d row steps, %0d cycles from the last beat to seq_done", run,
                       reference.row_count, reference.total_cost, reference.row_steps, cycles));
        judge_solve_time(cycles, $sformatf("workload run %0d", run));
        judge_full_run(cost_before, $sformatf("workload run %0d", run));
      end
      stream_on = 1'b0;
      wait (!bus.camera_busy);
      verdict.solve_cycles = largest;
      verdict.solve_valid = 1'b1;
    endtask

    // worst_solve: the near-worst case of the model's generator
    task test_worst_solve();
      bench_start(1'b1, 1.5);
      write_geometry(0, 0, 4, 1, 1, 1);
      assert_figure_frame();
      run_case("near_worst", 0);
      if (last_solve_cycles >= 0) begin
        judge_solve_time(last_solve_cycles, "near_worst");
      end

      // check for a full N x N load
      note($sformatf("near_worst: %0d rows, %0d columns at ASSIGN_SIZE %0d", reference.row_count,
                     reference.column_count, assign_size));
      if (reference.row_count != assign_size || reference.column_count != assign_size) begin
        fail($sformatf("near_worst is not a full %0d x %0d load", assign_size, assign_size));
      end
      verdict.solve_cycles = last_solve_cycles;
      verdict.solve_valid = 1'b1;
    endtask

    // ingest: 512 x 256 frame, camera at the core rate
    task test_ingest();
      int done_before;
      bit done;
      longint cycles;
      bench_start(1'b0, 1.5);
      write_geometry(6, 4, 16, 8, 4, 4);
      planner.frame_width = 512;
      if (planner.frame_lines != 256) begin
        fail($sformatf("the ingest frame has %0d lines", planner.frame_lines));
      end
      assert_figure_frame();
      write_control(1'b0);
      planner.plan_sums();
      done_before = bus.runs_done;
      start_run();
      send_whole_frame(0);
      wait_run_done(done_before, 100000, done);
      if (done) begin
        cycles = bus.done_cycle - bus.frame_first_cycle[run_frame_index % 256];
        if (bus.frame_beats[run_frame_index % 256] != 512 / 4 * 256) begin
          fail($sformatf("the ingest frame had %0d beats", bus.frame_beats[run_frame_index % 256]));
        end
        verdict.ingest = 131072.0 / real'(cycles);
        verdict.ingest_valid = 1'b1;
        note($sformatf("%0d core cycles from the first beat to seq_done", cycles));
        judge_status(8'h00, "ingest");
        judge_sums(24, "ingest");
      end
    endtask

    // regions: every region size, pitches below their floor, the full-scale sum
    int roi_limit;

    task test_regions();
      int px;
      int py;
      string what;
      bench_start(1'b0, 1.5);
      planner.random_thresholds();
      planner.threshold[FULL_SCALE_SITE] = 65520;
      planner.threshold[BELOW_SCALE_SITE] = 65520;
      load_thresholds();
      write_control(1'b0);
      for (int height = 1; height <= roi_limit; height++) begin
        for (int width = 1; width <= roi_limit; width++) begin

          // pitches: x below 4 twice, y below the region height twice, and a few wider ones
          px = width == 2 && height == 1 ? 2 : (width == 3 && height == 3 ? 0 : (width == 1 && height == 2 ? 7 : 4));
          py = width == 1 && height == 3 ? 1 : (width == 4 && height == 2 ? 0 : (width == 2 && height == 2 ? 5 : height));
          map_sample = width == height && (width == 1 || width == 4) ? 32 : 6;
          write_geometry(planner.random_range(0, 9), planner.random_range(0, 5), px, py, width, height);
          what = $sformatf("region %0dx%0d, pitch %0d,%0d", width, height, px, py);
          note(what);

          // full-scale pixels reach 65,520 only in a 4 x 4 region
          planner.random_draft(50);
          planner.draft[FULL_SCALE_SITE / 32][FULL_SCALE_SITE % 32] = width * height == 16;
          planner.draft[BELOW_SCALE_SITE / 32][BELOW_SCALE_SITE % 32] = 1'b0;
          planner.plan_frame();
          if (planner.problem != "") begin
            fail(planner.problem);
          end
          if (width * height == 16) begin
            planner.plan_pixels(FULL_SCALE_SITE, 65520);
            planner.plan_pixels(BELOW_SCALE_SITE, 65519);
          end
          run_planned(5, 1'b1, 4, what);
          reg_expect(REG_SUM + 16'(FULL_SCALE_SITE / 2), planner.sum_word(FULL_SCALE_SITE / 2), 32'hffff_ffff, what);
        end
      end
      reg_expect(REG_THRESHOLD + 16'(FULL_SCALE_SITE / 2), {16'd65520, 16'd65520}, 32'hffff_ffff, "threshold 65,520");
      map_sample = 32;
    endtask

    // ties: equal distances and rectangular solves
    task run_lattice(input int rows, input int columns, input int source_count, input int target_count,
                     input int target_row, input int target_column, input string what);
      bit [31:0] targets [32];
      int placed;
      for (int row = 0; row < 32; row++) begin
        planner.draft[row] = '0;
        targets[row] = '0;
      end
      placed = 0;
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          if (placed < source_count) begin
            planner.draft[2 * row][2 * column] = 1'b1;
            placed++;
          end
        end
      end
      placed = 0;
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          if (placed < target_count) begin
            targets[2 * row + target_row][2 * column + target_column] = 1'b1;
            placed++;
          end
        end
      end
      write_targets(targets);
      write_window(WINDOW_RESET);
      planner.plan_frame();
      run_planned(10, 1'b0, 0, what);
      note($sformatf("%s: %0d rows, %0d columns, cost %0d", what, reference.row_count, reference.column_count,
                     reference.total_cost));
    endtask

    task test_ties();
      bench_start(1'b1, 1.5);
      write_geometry(1, 0, 4, 1, 1, 1);
      write_control(1'b1);
      run_case("ties_equal", 10);
      run_case("ties_lane", 10);
      run_case("rect_partial", 10);
      run_lattice(10, 5, 50, 30, 1, 1, "diagonal ties, 50 source columns");
      run_lattice(10, 5, 20, 50, 1, 1, "diagonal ties, 50 target columns");
      run_lattice(4, 8, 32, 32, 0, 1, "row ties, square");
      run_lattice(6, 6, 36, 30, 1, 0, "column ties, rectangular");
      run_blocks(0, 4, 12, "block onto the block below");
      run_blocks(10, 13, 16, "block onto an offset block");
      run_near_minimum();
    endtask

    // eight sources in a row, each with target column j at distance 5 and column j + 8 of the same lane at distance
    // 4: every lane must let the later, smaller word replace its running minimum
    task run_near_minimum();
      bit [31:0] targets [32];
      for (int row = 0; row < 32; row++) begin
        planner.draft[row] = '0;
        targets[row] = '0;
      end
      for (int source = 0; source < 8; source++) begin
        planner.draft[12][4 * source] = 1'b1;
        targets[10][4 * source + 1] = 1'b1;
        targets[14][4 * source] = 1'b1;
      end
      write_targets(targets);
      write_window(WINDOW_RESET);
      planner.plan_frame();
      run_planned(0, 1'b0, 0, "near-equal minima in every lane");
      for (int row = 0; row < reference.row_count; row++) begin
        if (reference.column_of_row[row] != row + 8) begin
          fail($sformatf("near-equal minima: the reference gives row %0d column %0d", row,
                         reference.column_of_row[row]));
        end
      end
      note($sformatf("near-equal minima in every lane: %0d rows, %0d columns, cost %0d", reference.row_count,
                     reference.column_count, reference.total_cost));
    endtask

    // sources in a block of rows and targets in the rows below: long phases full of equal distances
    task run_blocks(input int first_row, input int target_row, input int columns, input string what);
      bit [31:0] targets [32];
      bit [31:0] pattern;
      pattern = (32'h1 << columns) - 32'h1;
      for (int row = 0; row < 32; row++) begin
        planner.draft[row] = row >= first_row && row < first_row + 4 ? pattern : 32'h0;
        targets[row] = row >= target_row && row < target_row + 4 ? pattern << (target_row - first_row) : 32'h0;
      end
      write_targets(targets);
      write_window(WINDOW_RESET);
      planner.plan_frame();
      run_planned(0, 1'b0, 0, what);
      note($sformatf("%s: %0d rows, %0d columns, cost %0d, %0d row steps", what, reference.row_count,
                     reference.column_count, reference.total_cost, reference.row_steps));
    endtask

    // masking: windows, partly loaded targets, overflow
    task run_masked(input logic [31:0] window, input bit [31:0] targets [32], input string what);
      write_window(window);
      write_targets(targets);
      planner.plan_frame();
      run_planned(5, 1'b0, 0, what);
      note($sformatf("%s: %0d sources, %0d targets, overflow %b%b, cost %0d", what, reference.source_count,
                     reference.target_count, reference.source_overflow, reference.target_overflow, reference.total_cost));
    endtask

    task test_masking();
      bit [31:0] targets [32];
      bench_start(1'b1, 1.5);
      write_geometry(3, 2, 5, 1, 1, 1);
      write_control(1'b1);
      run_case("partly_loaded_targets", 5);
      run_case("overflow", 5);
      run_case("edge_window", 5);

      // targets partly loaded inside and outside a small window
      planner.random_draft(35);
      set_targets(targets, 8, 11, 32'h0000_ffff);
      run_masked(window_word(2, 9, 3, 12), targets, "window over part of the targets");

      // more sources than N, few targets
      planner.random_draft(45);
      set_targets(targets, 30, 30, 32'h0f0f_0f0f);
      run_masked(WINDOW_RESET, targets, "source overflow");

      // more targets than N, few sources
      planner.random_draft(40);
      set_targets(targets, 16, 31, 32'hffff_ffff);
      run_masked(window_word(0, 3, 0, 7), targets, "target overflow");

      // windows on the grid's edges
      planner.random_draft(50);
      set_targets(targets, 0, 31, 32'h0001_0000);
      targets[0] = 32'hffff_ffff;
      targets[31] = 32'hffff_ffff;
      run_masked(window_word(31, 31, 0, 31), targets, "last row window");
      run_masked(window_word(0, 31, 31, 31), targets, "last column window");
      run_masked(window_word(0, 0, 0, 0), targets, "first site window");
    endtask

    // after a core reset: seq_start in the first cycle that seq_busy is low, and a ring write in the first ring
    // cycle; the run uses the reset configuration and is ended by a short frame after its first site rows
    task first_accesses_after_core_reset(input string what);
      logic [7:0] status;
      int done_before;
      done_before = bus.runs_done;
      bus.seq_pulse_seen = 1'b0;
      bus.seq_request_idle = 1'b1;
      fork
        begin
          ring_wait(2);
          reg_request_only(1'b1, REG_THRESHOLD, planner.threshold_word(0), 1'b1, status);
          if (status != RING_ACCEPTED) begin
            fail($sformatf("%s: ring write in the first cycle after the core reset got status %h", what, status));
          end else begin
            complete_access(1'b1, REG_THRESHOLD, what, status);
            if (status != RING_DONE) begin
              fail($sformatf("%s: ring write in the first cycle after the core reset ended with %h", what, status));
            end
          end
        end
        begin
          while (!bus.seq_pulse_seen) begin
            @(posedge bus.clk_core);
          end
          if (!bus.seq_pulse_accepted) begin
            fail($sformatf("%s: seq_start in the first idle cycle was not accepted", what));
          end
        end
      join
      judge_core_reset_state(1'b1, what);

      // image the first two site rows with the reset geometry, then cut the frame
      planner.set_shape(0, 0, 16, 8, 2, 2);
      planner.plan_sums();
      send_frame(0, 10, 1'b1, -1, 0, 0);
      send_frame(0, 1, 1'b1, -1, 0, 0);
      expect_error_end(done_before, END_SHORT_FRAME, 4000, {what, ", run cut short"});
      for (int check = 0; check < 6; check++) begin
        reg_expect(REG_SUM + 16'(check * 5 + 3), planner.sum_word(check * 5 + 3), 32'hffff_ffff,
                   {what, ", sums of the first rows"});
      end
      clear_reset_flag();
    endtask

    // run_ends: seq_done on every kind of run
    task test_run_ends();
      bit [31:0] targets [32];
      int done_before;
      bit done;
      bench_start(1'b1, 1.5);
      write_geometry(0, 1, 4, 1, 1, 1);

      // image-only run
      note("image-only run");
      write_control(1'b0);
      planner.random_draft(50);
      planner.plan_frame();
      run_planned(0, 1'b1, 8, "image-only run");

      // full runs with no pair
      note("full runs with no pair");
      write_control(1'b1);
      for (int row = 0; row < 32; row++) begin
        targets[row] = planner.random_word();
      end
      run_masked(window_word(20, 10, 0, 31), targets, "window with row_min above row_max");
      run_masked(window_word(0, 31, 20, 4), targets, "window with column_min above column_max");
      for (int row = 0; row < 6; row++) begin
        planner.draft[row] = '0;
      end
      run_masked(window_word(0, 5, 0, 31), targets, "window with no atom");
      set_targets(targets, 0, -1, 32'h0);
      run_masked(WINDOW_RESET, targets, "empty target map");
      for (int row = 0; row < 32; row++) begin
        targets[row] = planner.draft[row];
      end
      run_masked(WINDOW_RESET, targets, "every target already loaded");
      run_case("empty", 0);

      // seq_start on every cycle of a run, the seq_done cycle included
      note("seq_start on every cycle of a run, the seq_done cycle included");
      for (int row = 0; row < 32; row++) begin
        planner.draft[row] = row == 13 ? planner.random_word() : 32'h0;
      end
      set_targets(targets, 14, 14, 32'hffff_ffff);
      write_window(WINDOW_RESET);
      write_targets(targets);
      planner.plan_frame();
      take_planned_occupancy();
      expect_moves();
      done_before = bus.runs_done;
      start_run();
      core_wait(2);
      bus.seq_hammer = 1'b1;
      send_whole_frame(0);
      wait_run_done(done_before, RUN_LIMIT, done);
      core_wait(200);
      bus.seq_hammer = 1'b0;
      if (bus.runs_done != done_before + 1 || bus.run_active) begin
        fail("seq_start while busy started another run");
      end
      wait_moves(8000);
      judge_status(overflow_bits(), "run with seq_start on every cycle");
      judge_map("run with seq_start on every cycle");
      reg_expect(REG_RESULT, {8'h00, reference.result_word()}, 32'h00ff_ffff, "run with seq_start on every cycle");

      // a frame cut by pix_sof ends the run with an error
      note("a frame cut by pix_sof ends the run with an error");
      write_control(1'b0);
      planner.random_draft(50);
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      send_frame(0, planner.frame_lines / 2, 1'b1, -1, 0, 0);
      send_whole_frame(0);
      expect_error_end(done_before, END_SHORT_FRAME, 100000, "frame cut short by pix_sof");
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "image-only run after a short frame");

      // a frame cut by a camera reset
      note("a frame cut by a camera reset");
      done_before = bus.runs_done;
      start_run();
      start_whole_frame(0);
      wait_beats(300);
      #(bus.camera_period * 0.3);
      bus.rst_cam_n = 1'b0;
      bus.camera_pause = 1'b1;
      #(CAMERA_RESET_MINIMUM * 2.0);
      bus.rst_cam_n = 1'b1;
      bus.camera_abort = 1'b1;
      bus.camera_pause = 1'b0;
      wait (!bus.camera_busy);
      expect_error_end(done_before, END_FRAME_RESET, 4000, "frame cut by a camera reset");
      reg_expect(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, "drop count after a camera reset");
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "image-only run after a camera reset");

      // seq_start in the first cycle after a core reset
      note("seq_start in the first cycle after a core reset");
      core_reset(CORE_RESET_MINIMUM * 1.25);
      first_accesses_after_core_reset("core reset while idle");
    endtask

    // resets_alone: each reset alone in mid-traffic
    task test_resets_alone();
      bit [31:0] targets [32];
      logic [7:0] status;
      logic [31:0] data;
      logic [31:0] old_word;
      logic [31:0] new_word;
      bit [31:0] emit_targets [32];
      int done_before;
      int emit_cycles;
      bit done;
      longint cost_before;
      bench_start(1'b1, 1.5);
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b0);

      // camera reset mid-frame, then the next run's first beat in the first cycle after it
      note("camera reset mid-frame, then a beat in the first cycle after it");
      planner.random_draft(50);
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      start_whole_frame(0);
      wait_beats(300);
      #(bus.camera_period * 0.3);
      bus.rst_cam_n = 1'b0;
      bus.camera_pause = 1'b1;
      bus.camera_abort = 1'b1;
      bus.camera_pause = 1'b0;
      wait (!bus.camera_busy);
      expect_error_end(done_before, END_FRAME_RESET, 4000, "camera reset mid-frame");
      planner.random_draft(50);
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      @(negedge bus.clk_cam);
      bus.rst_cam_n = 1'b1;
      @(posedge bus.clk_cam);
      @(posedge bus.clk_cam);
      start_whole_frame(0);
      wait (!bus.camera_busy);
      wait_run_done(done_before, 20000, done);
      if (bus.frame_first_cycle[run_frame_index % 256] == 0 || bus.frames_sampled != run_frame_index) begin
        fail("the frame after the camera reset was not the one sent");
      end
      judge_status(8'h00, "first beat in the first cycle after a camera reset");
      judge_map("first beat in the first cycle after a camera reset");
      judge_sums(4, "first beat in the first cycle after a camera reset");
      reg_expect(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, "drop count after a camera reset");

      // camera reset and ring resets during a full run: the run goes on
      note("camera reset and ring resets during a full run: the run goes on");
      write_control(1'b1);
      set_targets(targets, 20, 23, 32'h0ff0_0ff0);
      write_targets(targets);
      band_draft(17, 19, 40);
      planner.plan_frame();
      take_planned_occupancy();
      expect_moves();
      cost_before = bus.mv_cost_total;
      done_before = bus.runs_done;
      start_run();
      start_whole_frame(0);
      wait_beats(500);
      ring_reset_pulse(RING_RESET_MINIMUM * 1.25);
      wait (!bus.camera_busy);
      core_wait(20);
      if (bus.runs_done != done_before) begin
        fail("the run ended before its solve could be disturbed");
      end
      @(negedge bus.clk_cam);
      bus.rst_cam_n = 1'b0;
      #(CAMERA_RESET_MINIMUM * 1.5);
      bus.rst_cam_n = 1'b1;
      ring_reset_pulse(RING_RESET_MINIMUM * 1.25);
      wait_run_done(done_before, RUN_LIMIT, done);
      judge_full_run(cost_before, "full run through camera and ring resets");

      // ring reset mid-access, then a write in the first ring cycle after it
      note("ring reset mid-access, then a write in the first ring cycle after it");
      old_word = planner.threshold_word(5);
      new_word = {16'(planner.random_range(300, 4000)), 16'(planner.random_range(300, 4000))};
      reg_request_only(1'b1, REG_THRESHOLD + 16'd5, new_word, 1'b0, status);
      if (status != RING_ACCEPTED) begin
        fail($sformatf("ring write before the ring reset got status %h", status));
      end
      #(bus.ring_period * 0.6);
      bus.rst_ring_n = 1'b0;
      #(RING_RESET_MINIMUM * 1.25);
      @(negedge bus.clk_ring);
      bus.rst_ring_n = 1'b1;
      @(posedge bus.clk_ring);
      @(posedge bus.clk_ring);
      reg_request_only(1'b1, REG_THRESHOLD + 16'd6, planner.threshold_word(6), 1'b1, status);
      if (status != RING_ACCEPTED) begin
        fail($sformatf("ring write in the first cycle after a ring reset got status %h", status));
      end else begin
        complete_access(1'b1, REG_THRESHOLD + 16'd6, "write after a ring reset", status);
        if (status != RING_DONE) begin
          fail($sformatf("ring write in the first cycle after a ring reset ended with %h", status));
        end
      end
      take_threshold_word(5, old_word, new_word, "ring reset mid-access");

      // a ring reset leaves no access outstanding
      note("a ring reset leaves no access outstanding");
      reg_request_only(1'b0, REG_ID, 32'h0, 1'b0, status);
      ring_reset_pulse(RING_RESET_MINIMUM);
      ring_wait(3);
      fetch_once("fetch after a ring reset", status, data);
      if (status != RING_NO_ACCESS) begin
        fail($sformatf("fetch after a ring reset got status %h, expected NO_ACCESS", status));
      end

      // core reset mid-solve: refused ring accesses and ignored seq_start during it
      note("core reset mid-solve");
      write_control(1'b1);
      planner.random_draft(40);
      planner.plan_frame();
      take_planned_occupancy();
      expect_moves();
      done_before = bus.runs_done;
      start_run();
      send_whole_frame(0);
      core_wait(1500);
      if (bus.runs_done != done_before) begin
        fail("the run ended before the core reset could reach its solve");
      end
      @(posedge bus.clk_core);
      #(bus.core_period * 0.25);
      bus.rst_core_n = 1'b0;
      forget_core_state();
      bus.seq_hammer = 1'b1;
      ring_wait(3);
      reg_request_only(1'b1, REG_GRID_ORIGIN, 32'h0000_0123, 1'b0, status);
      if (status != RING_REFUSED) begin
        fail($sformatf("ring write during a core reset got status %h, expected REFUSED_RESET", status));
      end
      reg_request_only(1'b0, REG_ID, 32'h0, 1'b0, status);
      if (status != RING_REFUSED) begin
        fail($sformatf("ring read during a core reset got status %h, expected REFUSED_RESET", status));
      end
      fetch_once("fetch during a core reset", status, data);
      if (status != RING_NO_ACCESS) begin
        fail($sformatf("fetch during a core reset got status %h, expected NO_ACCESS", status));
      end
      @(posedge bus.clk_core);
      #(bus.core_period * 0.25);
      bus.seq_hammer = 1'b0;
      bus.rst_core_n = 1'b1;
      if (bus.runs_done != done_before) begin
        fail("a core reset ended the run with seq_done");
      end
      first_accesses_after_core_reset("core reset mid-solve");

      // core reset mid-frame: the rest of the frame is not taken
      note("core reset mid-frame: the rest of the frame is not taken");
      write_geometry(0, 0, 4, 1, 1, 1);
      planner.random_draft(50);
      planner.plan_frame();
      start_run();
      start_whole_frame(0);
      wait_beats(400);
      core_reset(CORE_RESET_MINIMUM * 1.25);
      first_accesses_after_core_reset("core reset mid-frame");

      // core reset mid-access: the access ends with ERROR, or DONE when it finished first
      note("core reset mid-access");
      write_geometry(0, 0, 4, 1, 1, 1);
      old_word = planner.threshold_word(9);
      new_word = {16'(planner.random_range(300, 4000)), 16'(planner.random_range(300, 4000))};
      reg_request_only(1'b1, REG_THRESHOLD + 16'd9, new_word, 1'b0, status);
      core_reset(CORE_RESET_MINIMUM * 1.25);
      wait_core_ready(2000);
      ring_wait(3);
      fetch_once("fetch after a core reset mid-access", status, data);
      if (status != RING_ERROR && status != RING_DONE) begin
        fail($sformatf("fetch after a core reset mid-access got status %h, expected ERROR or DONE", status));
      end
      take_threshold_word(9, old_word, new_word, "core reset mid-access");
      clear_reset_flag();

      // core reset while the solver hands pairs to the emitter: a first run gives the cycle of seq_done, which the
      // last descriptor's write sets, and the same run again is reset half its pair count of cycles before it
      note("core reset while the solver hands pairs to the emitter");
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b1);
      set_targets(emit_targets, 9, 9, 32'hffff_ffff);
      write_targets(emit_targets);
      for (int row = 0; row < 32; row++) begin
        planner.draft[row] = row == 8 ? 32'hffff_ffff : 32'h0;
      end
      planner.plan_frame();
      run_planned(0, 1'b0, 0, "run before a core reset during emission");
      emit_cycles = last_solve_cycles;
      run_into_emission(emit_cycles, done_before);
      core_reset(CORE_RESET_MINIMUM * 1.25);
      wait_core_ready(2000);
      if (bus.runs_done != done_before) begin
        fail("a core reset during emission ended the run with seq_done");
      end

      // the same run reset at the same point in scan mode, with the core clock stopped from before the reset until
      // after it, so that only the port can clear the core; mv_ready stays low from the run before, whose
      // descriptors wait with mv_valid high
      note("core reset in scan mode during emission, with the core clock stopped");
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b1);
      write_targets(emit_targets);
      bus.mv_policy = 2;
      planner.plan_frame();
      run_planned(0, 1'b0, 0, "run with mv_ready low before a core reset in scan mode");
      run_into_emission(emit_cycles, done_before);
      if (bus.mv_valid !== 1'b1) begin
        fail("mv_valid is not 1 with descriptors waiting, so the reset's clear of it was not tested");
      end
      scan_mode_core_reset(CORE_RESET_MINIMUM * 1.25, "core reset in scan mode");
      bus.mv_policy = 0;
      if (bus.runs_done != done_before) begin
        fail("a core reset in scan mode during emission ended the run with seq_done");
      end
      first_accesses_after_core_reset("core reset in scan mode during emission");

      // Run the emission case again before any other core reset. Pairs that the solver had read from its row table
      // when the port cleared the stopped core belong to the lost run and must not come out in this one.
      note("the emission case again after the core reset in scan mode");
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b1);
      write_targets(emit_targets);
      planner.plan_frame();
      run_planned(0, 1'b0, 0, "run after a core reset in scan mode during emission");

      // site tables through core resets between edges
      site_tables_through_core_resets();

      // a full run after all of it, with every descriptor exact
      note("a full run after all of it, with every descriptor exact");
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b1);
      write_targets(targets);
      band_draft(17, 19, 40);
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "full run after the resets");
    endtask

    // the planned full run again, up to half its pair count of cycles before the seq_done that a first run of it gave
    task run_into_emission(input int emit_cycles, output int done_before);
      planner.plan_frame();
      take_planned_occupancy();
      expect_moves();
      done_before = bus.runs_done;
      start_run();
      send_whole_frame(0);
      while (bus.core_cycle < bus.frame_last_cycle[run_frame_index % 256] + emit_cycles - reference.row_count / 2
             && bus.runs_done == done_before) begin
        @(posedge bus.clk_core);
      end
      if (bus.runs_done != done_before) begin
        fail("the run ended before its emission could be reset");
      end
    endtask

    // outputs that a core reset sets
    function void judge_core_reset_outputs(input string what);
      if (bus.seq_busy !== 1'b1 || bus.seq_done !== 1'b0 || bus.mv_valid !== 1'b0) begin
        fail($sformatf("%s: seq_busy %b, seq_done %b, mv_valid %b, expected 1, 0, 0", what, bus.seq_busy,
                       bus.seq_done, bus.mv_valid));
      end
    endfunction

    // A core reset in scan mode, with scan_en low. The reset synchronizers are bypassed, so the port clears the core
    // with no clock edge. The core clock stops low before the reset and starts again after its release; the camera
    // and ring clocks keep running for the copies of the reset in their domains.
    task scan_mode_core_reset(input real length, input string what);
      longint stopped_cycle;
      @(posedge bus.clk_core);
      bus.core_hold = 1'b1;
      #(bus.core_period);
      stopped_cycle = bus.core_cycle;
      bus.scan_en = 1'b0;
      bus.scan_mode = 1'b1;
      #(bus.core_period * 0.5);
      bus.rst_core_n = 1'b0;
      forget_core_state();

      // the bench's view of the sequencer and the stream, which its monitor updates only on core edges
      bus.run_active = 1'b0;
      bus.busy_settled = 1'b0;
      bus.mv_stall_prev = 1'b0;
      bus.seq_start_prev = 1'b0;
      bus.seq_done_prev = 1'b0;
      #(bus.core_period * 0.5);
      judge_core_reset_outputs({what, ", at once with the core clock stopped"});
      #(length);
      judge_core_reset_outputs({what, ", at its end"});
      bus.rst_core_n = 1'b1;
      #(bus.core_period * 0.5);
      judge_core_reset_outputs({what, ", after its release"});
      if (bus.core_cycle != stopped_cycle || bus.clk_core !== 1'b0) begin
        fail($sformatf("%s: the core clock did not stay stopped", what));
      end
      bus.core_hold = 1'b0;

      // leave scan mode once every synchronizer has taken the release
      ring_wait(8);
      bus.scan_mode = 1'b0;
    endtask

    // a ring reset, asserted between edges
    task ring_reset_pulse(input real length);
      @(posedge bus.clk_ring);
      #(bus.ring_period * 0.3);
      bus.rst_ring_n = 1'b0;
      #(length);
      bus.rst_ring_n = 1'b1;
    endtask

    // a threshold word written by an interrupted access holds the old or the new value
    task take_threshold_word(input int word, input logic [31:0] old_word, input logic [31:0] new_word,
                             input string what);
      logic [31:0] data;
      reg_read(REG_THRESHOLD + 16'(word), data);
      if (data === new_word) begin
        planner.threshold[2 * word] = int'(new_word[15:0]);
        planner.threshold[2 * word + 1] = int'(new_word[31:16]);
      end else if (data !== old_word) begin
        fail($sformatf("%s: threshold word %0d reads %h, neither the old %h nor the new %h", what, word, data, old_word,
                       new_word));
      end
    endtask

    // site tables across core resets: the sums that the SUM table holds, and the beats sent before the last reset
    int table_sum [1024];
    int reset_beat;

    // a whole table over the ring at the core's rate
    task read_table(input logic [15:0] first_address, input string what);
      bus.ring_period = core_multiple(2);
      bus.ring_origin = 0.0;
      ring_burst(1'b0, first_address, table_words, what);
      bus.ring_period = ring_base_period;
      bus.ring_origin = bus.ring_offset;
      ring_wait(2);
    endtask

    // every THRESHOLD word as loaded, except that the word of an interrupted write may hold its new value
    task judge_thresholds(input int open_word, input logic [31:0] new_word, input string what);
      int wrong;
      read_table(REG_THRESHOLD, {what, ", THRESHOLD read back"});
      wrong = 0;
      for (int word = 0; word < table_words; word++) begin
        if (word == open_word && burst_words[word] === new_word) begin
          planner.threshold[2 * word] = int'(new_word[15:0]);
          planner.threshold[2 * word + 1] = int'(new_word[31:16]);
        end else if (burst_words[word] !== planner.threshold_word(word)) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s: THRESHOLD word %0d reads %h, expected %h%s", what, word, burst_words[word],
                           planner.threshold_word(word), word == open_word ? $sformatf(" or %h", new_word) : ""));
          end
        end
      end
      if (wrong > 4) begin
        fail($sformatf("%s: %0d THRESHOLD words changed in all", what, wrong));
      end
    endtask

    // every SUM word: each site holds its last sum or the interrupted frame's, and the sites with the frame's sum are
    // the first that the imager completes, row by row and column by column
    task judge_interrupted_sums(input string what);
      int value;
      int completed;
      int first_old;
      int wrong;
      read_table(REG_SUM, {what, ", SUM read back"});
      completed = 0;
      first_old = -1;
      wrong = 0;
      for (int site = 0; site < 1024; site++) begin
        value = int'(site % 2 == 0 ? burst_words[site / 2][15:0] : burst_words[site / 2][31:16]);
        if (value == planner.sum[site] && first_old < 0) begin
          completed = site + 1;
        end else if (value == planner.sum[site]) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s: site %0d holds the frame's sum %0d, but site %0d, completed before it, its last sum",
                           what, site, value, first_old));
          end
        end else if (value == table_sum[site]) begin
          first_old = first_old < 0 ? site : first_old;
        end else begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s: site %0d holds sum %0d, neither its last sum %0d nor the frame's %0d", what, site,
                           value, table_sum[site], planner.sum[site]));
          end
        end
        table_sum[site] = value;
      end
      if (wrong > 4) begin
        fail($sformatf("%s: %0d sites in all hold a wrong sum", what, wrong));
      end
      note($sformatf("%s: sites 0 to %0d hold the frame's sums, the rest their last, %0d beats sent before the reset",
                     what, completed - 1, reset_beat));
      if (completed == 0 || completed == 1024) begin
        fail($sformatf("%s: %0d sites completed before the reset, so it did not meet the imager at work", what,
                       completed));
      end

      // site n completes with beat n
      if (completed > reset_beat) begin
        fail($sformatf("%s: %0d sites hold the frame's sums, but only %0d beats came before the reset", what,
                       completed, reset_beat));
      end
    endtask

    // sums of a frame whose sites complete one a beat, each different from the sum that its site holds
    function void plan_changed_sums();
      planner.plan_sums();
      for (int site = 0; site < 1024; site++) begin
        if (planner.sum[site] == table_sum[site]) begin
          planner.plan_pixels(site, (table_sum[site] + 1) % 4096);
        end
      end
    endfunction

    // a core reset of the minimum length between core edges in mid-frame; the rest of the frame is not sent
    task core_reset_while_imaging(input int done_before, input string what);
      @(posedge bus.clk_core);
      #(bus.core_period * 0.35);
      bus.rst_core_n = 1'b0;
      forget_core_state();
      reset_beat = bus.camera_beat;
      bus.camera_abort = bus.camera_busy;
      #(CORE_RESET_MINIMUM);
      bus.rst_core_n = 1'b1;
      wait (!bus.camera_busy);
      wait_core_ready(2000);
      ring_wait(3);
      if (bus.runs_done != done_before) begin
        fail($sformatf("%s: the core reset ended the run with seq_done", what));
      end
    endtask

    // Core resets between core edges while the imager completes a site in every cycle, once alone and once while a
    // ring write waits for the tables. THRESHOLD and SUM keep their contents.
    task site_tables_through_core_resets();
      logic [7:0] status;
      logic [31:0] data;
      logic [31:0] new_word;
      int word;
      int done_before;
      longint request_cycle;
      string what;

      // known thresholds, written last, and known sums from a whole frame, the camera at the core's rate
      note("site tables through core resets: thresholds and a whole frame of sums");
      planner.random_thresholds();
      load_thresholds();
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b0);
      bus.camera_period = core_multiple(2);
      bus.camera_origin = 0.0;
      if (planner.frame_width != 128 || planner.frame_lines != 32) begin
        fail($sformatf("the frame of one site a beat is %0d pixels by %0d lines", planner.frame_width,
                       planner.frame_lines));
      end
      planner.plan_sums();
      run_planned(0, 1'b0, 4, "whole frame before the core resets");
      for (int site = 0; site < 1024; site++) begin
        table_sum[site] = planner.sum[site];
      end

      // core reset while sites complete
      what = "core reset while sites complete";
      note(what);
      plan_changed_sums();
      done_before = bus.runs_done;
      start_run();
      start_whole_frame(0);
      wait_beats(500);
      core_reset_while_imaging(done_before, what);
      judge_thresholds(-1, '0, what);
      judge_interrupted_sums(what);
      clear_reset_flag();

      // core reset while a threshold write waits for the imager to leave the tables free
      what = "core reset while a threshold write waits";
      note(what);
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b0);
      plan_changed_sums();
      word = planner.random_range(0, 511);
      new_word = planner.threshold_word(word)
                 ^ {16'(planner.random_range(1, 4095)), 16'(planner.random_range(1, 4095))};
      done_before = bus.runs_done;
      start_run();
      start_whole_frame(0);
      wait_beats(200);
      reg_request_only(1'b1, REG_THRESHOLD + 16'(word), new_word, 1'b0, status);
      if (status != RING_ACCEPTED) begin
        fail($sformatf("%s: write request got status %h", what, status));
      end
      request_cycle = bus.core_cycle;
      fetch_once(what, status, data);
      if (status != RING_PENDING) begin
        fail($sformatf("%s: fetch while the imager takes every cycle got status %h, expected PENDING", what, status));
      end
      note($sformatf("%s: reset %0d core cycles after the write packet", what, bus.core_cycle + 1 - request_cycle));
      core_reset_while_imaging(done_before, what);

      // the outstanding write ends with ERROR, or with DONE if the core had finished it
      complete_access(1'b1, REG_THRESHOLD + 16'(word), what, status);
      if (status != RING_ERROR && status != RING_DONE) begin
        fail($sformatf("%s: fetch after the reset got status %h, expected ERROR or DONE", what, status));
      end
      if (bus.access_read_data !== '0) begin
        fail($sformatf("%s: fetch after the reset returned data %h", what, bus.access_read_data));
      end
      judge_thresholds(word, new_word, what);
      if (status == RING_DONE && planner.threshold_word(word) !== new_word) begin
        fail($sformatf("%s: the write ended with DONE, but THRESHOLD word %0d kept its old value", what, word));
      end
      note($sformatf("%s: the write ended with %s, and THRESHOLD word %0d holds its %s value", what,
                     status == RING_DONE ? "DONE" : "ERROR", word,
                     planner.threshold_word(word) === new_word ? "new" : "old"));
      judge_interrupted_sums(what);
      clear_reset_flag();
      bus.camera_period = camera_base_period;
      bus.camera_origin = bus.camera_offset;
    endtask

    // resets_min: minimum lengths, alone and together, across the ring handshake and the pixel buffer
    int ring_sweep_points;
    int pixel_sweep_points;

    task test_resets_min();
      logic [7:0] status;
      logic [7:0] status_fetch;
      logic [31:0] data;
      logic [31:0] old_origin;
      logic [31:0] new_origin;
      int kind;
      int done_before;
      bit done;
      bit core_was_reset;
      real phase;
      string what;

      // all resets together at their minimum from the start state
      note("all resets together at their minimum from the start state");
      bench_start(1'b0, 1.0);
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b0);
      run_sums(4, "after minimum resets together");

      // ring handshake: a reset in each cycle of a write's crossing
      note("ring handshake: a reset in each cycle of a write's crossing");
      old_origin = planner.origin_word();
      for (int point = 0; point < ring_sweep_points; point++) begin
        kind = point % 3;
        phase = bus.core_period * 1.0625 * real'(point);
        new_origin = planner.random_word() & ORIGIN_FIELDS;
        what = $sformatf("%s reset %0.1f ns after a write", kind == 0 ? "ring" : (kind == 1 ? "core" : "core and ring"),
                         phase);
        reg_request_only(1'b1, REG_GRID_ORIGIN, new_origin, 1'b0, status);
        if (status != RING_ACCEPTED) begin
          fail($sformatf("%s: request status %h", what, status));
        end
        #(phase);
        if (kind != 1) begin
          bus.rst_ring_n = 1'b0;
        end
        if (kind != 0) begin
          bus.rst_core_n = 1'b0;
          forget_core_state();
        end
        #(CORE_RESET_MINIMUM);
        bus.rst_ring_n = 1'b1;
        bus.rst_core_n = 1'b1;
        if (kind != 0) begin
          wait_core_ready(2000);
        end
        ring_wait(3);
        fetch_once(what, status, data);
        if (kind == 1 && status != RING_ERROR && status != RING_DONE) begin
          fail($sformatf("%s: fetch got status %h, expected ERROR or DONE", what, status));
        end
        if (kind != 1 && status != RING_NO_ACCESS) begin
          fail($sformatf("%s: fetch got status %h, expected NO_ACCESS", what, status));
        end
        reg_read(REG_GRID_ORIGIN, data);
        if (kind != 0 && (data & ORIGIN_FIELDS) !== 32'h0) begin
          fail($sformatf("%s: GRID_ORIGIN reads %h after a core reset", what, data));
        end
        if (kind == 0 && (data & ORIGIN_FIELDS) !== old_origin && (data & ORIGIN_FIELDS) !== new_origin) begin
          fail($sformatf("%s: GRID_ORIGIN reads %h, neither %h nor %h", what, data, old_origin, new_origin));
        end
        old_origin = planner.random_word() & ORIGIN_FIELDS;
        reg_write(REG_GRID_ORIGIN, old_origin);
        reg_expect(REG_GRID_ORIGIN, old_origin, ORIGIN_FIELDS, {what, ", write after it"});
        if (kind != 0) begin
          clear_reset_flag();
        end
      end

      // core reset while a request passes the node: REFUSED_RESET, or ACCEPTED and then ERROR without the write
      note("core reset while a request passes the node");
      for (int point = 0; point < 8; point++) begin
        what = $sformatf("core reset %0.1f ring cycles into a request", 0.3 * real'(point));
        new_origin = (planner.random_word() & ORIGIN_FIELDS) | 32'h1;
        fork
          reg_request_only(1'b1, REG_GRID_ORIGIN, new_origin, 1'b0, status);
          begin
            @(posedge bus.clk_ring);
            #(bus.ring_period * 0.3 * real'(point));
            bus.rst_core_n = 1'b0;
            forget_core_state();
          end
        join
        if (status != RING_ACCEPTED && status != RING_REFUSED) begin
          fail($sformatf("%s: request status %h", what, status));
        end
        #(CORE_RESET_MINIMUM);
        bus.rst_core_n = 1'b1;
        wait_core_ready(2000);
        ring_wait(3);
        fetch_once(what, status_fetch, data);
        if (status == RING_ACCEPTED && status_fetch != RING_ERROR) begin
          fail($sformatf("%s: fetch got status %h, expected ERROR", what, status_fetch));
        end
        if (status == RING_REFUSED && status_fetch != RING_NO_ACCESS) begin
          fail($sformatf("%s: fetch after a refused request got status %h", what, status_fetch));
        end
        reg_expect(REG_GRID_ORIGIN, 32'h0, ORIGIN_FIELDS, {what, ", GRID_ORIGIN"});
        clear_reset_flag();
      end

      // pixel buffer: a reset in each cycle of a beat's crossing
      note("pixel buffer: a reset in each cycle of a beat's crossing");
      core_was_reset = 1'b1;
      for (int point = 0; point < pixel_sweep_points; point++) begin
        kind = point % 3;
        phase = bus.core_period * 0.33 * real'(point);
        what = $sformatf("%s reset %0.1f ns after a beat", kind == 0 ? "camera" : (kind == 1 ? "core" : "core and camera"),
                         phase);
        if (core_was_reset) begin
          write_geometry(0, 0, 4, 1, 1, 1);
          write_control(1'b0);
          core_was_reset = 1'b0;
        end
        planner.plan_sums();
        done_before = bus.runs_done;
        start_run();
        start_whole_frame(0);
        wait_beats(60);
        #(phase);
        if (kind != 1) begin
          bus.rst_cam_n = 1'b0;
          bus.camera_pause = 1'b1;
        end
        if (kind != 0) begin
          bus.rst_core_n = 1'b0;
          forget_core_state();
        end
        #(CAMERA_RESET_MINIMUM);
        bus.rst_cam_n = 1'b1;
        bus.camera_pause = 1'b0;
        if (kind != 0) begin
          #(CORE_RESET_MINIMUM - CAMERA_RESET_MINIMUM);
          bus.rst_core_n = 1'b1;
          wait_core_ready(2000);
          core_was_reset = 1'b1;
        end
        bus.camera_abort = bus.camera_busy;
        wait (!bus.camera_busy);
        if (kind == 0) begin
          expect_error_end(done_before, END_FRAME_RESET, 4000, what);
        end else begin
          if (bus.runs_done != done_before) begin
            fail($sformatf("%s: the run ended with seq_done", what));
          end
          judge_status(8'h00, what);
          clear_reset_flag();
          write_geometry(0, 0, 4, 1, 1, 1);
          write_control(1'b0);
          core_was_reset = 1'b0;
        end
        reg_expect(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, what);
        run_sums(4, {what, ", next frame"});
      end

      // all three at their minimum in mid-traffic
      note("all three at their minimum in mid-traffic");
      planner.plan_sums();
      start_run();
      start_whole_frame(0);
      wait_beats(100);
      reg_request_only(1'b0, REG_THRESHOLD + 16'd3, 32'h0, 1'b0, status);
      reset_all(CORE_RESET_MINIMUM, CAMERA_RESET_MINIMUM, RING_RESET_MINIMUM);
      wait (!bus.camera_busy);
      reg_expect(REG_ID, 32'h0a5a_0001, 32'hffff_00ff, "after all resets in mid-traffic");
      clear_reset_flag();
      write_geometry(0, 0, 4, 1, 1, 1);
      write_control(1'b0);
      run_sums(4, "after all resets in mid-traffic");
    endtask

    // frame_errors: dropped beats, beats without pix_sof, short frames and lines
    task test_frame_errors();
      bit [31:0] targets [32];
      logic [31:0] data;
      logic [31:0] drops;
      int done_before;
      int expected_drops;
      int extra;
      bit done;
      longint cost_before;
      bench_start(1'b1, 1.5);
      write_geometry(1, 0, 4, 2, 1, 1);
      planner.frame_width = planner.frame_width + 8;

      // a frame during a solve is drained without drops and is not taken
      note("a frame during a solve is drained without drops and is not taken");
      write_control(1'b1);
      set_targets(targets, 10, 13, 32'h003f_0000);
      write_targets(targets);
      planner.random_draft(42);
      for (int row = 10; row < 14; row++) begin
        planner.draft[row] &= ~targets[row];
      end
      planner.plan_frame();
      take_planned_occupancy();
      expect_moves();
      note($sformatf("%0d rows, %0d columns, %0d row steps", reference.row_count, reference.column_count,
                     reference.row_steps));
      cost_before = bus.mv_cost_total;
      done_before = bus.runs_done;
      start_run();
      send_whole_frame(0);
      planner.random_draft(50);
      planner.plan_frame();
      send_whole_frame(0);
      if (bus.runs_done != done_before) begin
        fail("the solve ended before the frame sent during it did, so that frame was not tested");
      end
      wait_run_done(done_before, RUN_LIMIT, done);
      judge_full_run(cost_before, "run with a frame during its solve");
      reg_expect(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, "drop count after a frame during a solve");
      write_control(1'b0);
      planner.random_draft(50);
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "run after a frame during a solve");

      // a camera twice as fast as the core overruns the buffer
      note("a camera twice as fast as the core overruns the buffer");
      planner.random_draft(50);
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      bus.camera_period = bus.core_period * 0.5;
      start_whole_frame(0);
      wait_beats(1600);

      // the rest of the frame slower than the core, so that the buffer drains and drops stop
      bus.camera_period = bus.core_period * 1.25;
      wait (!bus.camera_busy);
      bus.camera_period = camera_base_period;
      expect_error_end(done_before, END_DROP, 20000, "overrun");
      reg_read(REG_DROP_COUNT, drops);
      expected_drops = 1600 - 800 - 512;
      if (int'(drops[15:0]) < expected_drops - 32 || int'(drops[15:0]) > expected_drops + 32) begin
        fail($sformatf("DROP_COUNT reads %0d after the overrun, expected about %0d", drops[15:0], expected_drops));
      end
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "run after an overrun");
      reg_expect(REG_DROP_COUNT, drops, 32'h0000_ffff, "drop count one run later");

      // beats without pix_sof after a camera reset are not taken
      note("beats without pix_sof after a camera reset are not taken");
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      start_whole_frame(0);
      wait_beats(200);
      #(bus.camera_period * 0.3);
      bus.rst_cam_n = 1'b0;
      bus.camera_pause = 1'b1;
      #(CAMERA_RESET_MINIMUM * 1.5);
      bus.rst_cam_n = 1'b1;
      bus.camera_pause = 1'b0;
      expect_error_end(done_before, END_FRAME_RESET, 4000, "camera reset before beats without pix_sof");
      done_before = bus.runs_done;
      start_run();
      if (!bus.camera_busy) begin
        fail("the frame ended before the next run was armed, so its beats without pix_sof were not tested");
      end
      wait (!bus.camera_busy);
      if (bus.runs_done != done_before) begin
        fail("the run took beats without pix_sof after a camera reset");
      end
      reg_expect(REG_STATUS, {23'h0, 1'b1, 7'h00, reset_flag}, 32'h0000_01ff, "run started after a camera reset");
      reg_expect(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, "drop count after a camera reset");
      planner.random_draft(50);
      planner.plan_frame();
      send_whole_frame(0);
      wait_run_done(done_before, 20000, done);
      judge_status(8'h00, "run after beats without pix_sof");
      judge_map("run after beats without pix_sof");
      judge_sums(4, "run after beats without pix_sof");

      // exact drop counts, odd and even: with the core clock held the buffer takes 512 beats and drops the rest
      note("exact drop counts, odd and even");
      expected_drops = 0;
      for (int burst = 0; burst < 2; burst++) begin
        extra = burst == 0 ? 37 : 21;
        core_wait(600);
        bus.core_hold = 1'b1;
        note($sformatf("core clock held for %0d beats", 512 + extra));
        send_beats(512 + extra);
        bus.core_hold = 1'b0;
        expected_drops += extra;
        reg_expect(REG_DROP_COUNT, 32'(expected_drops), 32'h0000_ffff,
                   $sformatf("DROP_COUNT after %0d beats beyond a full buffer", extra));
      end

      // a drop before the armed frame does not break it
      note("a drop before the armed frame does not break it");
      planner.random_draft(50);
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "run whose pix_sof beat follows dropped beats");
      reg_expect(REG_DROP_COUNT, 32'(expected_drops), 32'h0000_ffff, "DROP_COUNT one run after the drops");

      // pix_sof in the middle of site row 27 leaves part sums in every column, which the next frame must not see
      note("pix_sof in the middle of a site row");
      write_geometry(1, 0, 4, 2, 1, 2);
      planner.frame_width = planner.frame_width + 8;
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      send_frame(0, planner.frame_lines - 9, 1'b1, -1, 0, 0);
      send_frame(0, 1, 1'b1, -1, 0, 0);
      expect_error_end(done_before, END_SHORT_FRAME, 4000, "short frame");
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "run after a short frame");
      judge_sum_row(0, "first site row after a short frame");
      write_geometry(1, 0, 4, 2, 1, 1);
      planner.frame_width = planner.frame_width + 8;

      // a first line of one beat, which is a region line
      note("a first line of one beat, which is a region line");
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      send_frame(0, 2, 1'b1, 0, 0, 0);
      expect_error_end(done_before, END_SHORT_LINE, 4000, "first line of one beat");

      // pix_eol before the last region column on a region line
      note("pix_eol before the last region column on a region line");
      if (!planner.region_line(20) || planner.region_line(21)) begin
        fail("the frame_errors geometry does not alternate region lines");
      end
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      send_frame(0, planner.frame_lines, 1'b1, 20, planner.last_region_beat() - 1, 0);
      expect_error_end(done_before, END_SHORT_LINE, 4000, "short line");
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "run after a short line");

      // a short line without regions, and a line that ends on the last region column: no error
      note("a short line without regions, and a line that ends on the last region column");
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      send_frame(0, planner.frame_lines, 1'b1, 21, 0, 0);
      wait_run_done(done_before, 20000, done);
      judge_status(8'h00, "short line without regions");
      judge_map("short line without regions");
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      send_frame(0, planner.frame_lines, 1'b1, 14, planner.last_region_beat(), 0);
      wait_run_done(done_before, 20000, done);
      judge_status(8'h00, "line ending on the last region column");
      judge_map("line ending on the last region column");

      // a line of 2,100 beats without regions, longer than the imager counts beats
      note("a line of 2,100 beats without regions");
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      send_frame(0, planner.frame_lines, 1'b1, 15, 2099, 0);
      wait_run_done(done_before, 20000, done);
      judge_status(8'h00, "line of 2,100 beats");
      judge_map("line of 2,100 beats");
      judge_sums(4, "line of 2,100 beats");
    endtask

    // ring: codes, other nodes, accesses during runs, the full move buffer
    task test_ring();
      bit [31:0] targets [32];
      logic [7:0] status;
      logic [7:0] second;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] window_during;
      logic [31:0] pitch_during;
      logic [31:0] target_row_during;
      logic [15:0] address;
      logic [15:0] addresses [8];
      logic [15:0] read_only [5];
      int previous_sum [1024];
      int done_before;
      int pending;
      int pending_seen;
      int word;
      bit done;
      longint cost_before;
      bench_start(1'b1, 1.5);
      map_sample = 8;

      // reset values, then each configuration register written and read back
      note("reset values, then each configuration register written and read back");
      reg_expect(REG_CONTROL, 32'h0, 32'h0000_0001, "CONTROL after reset");
      reg_expect(REG_GRID_ORIGIN, 32'h0, ORIGIN_FIELDS, "GRID_ORIGIN after reset");
      reg_expect(REG_GRID_PITCH, PITCH_RESET, PITCH_FIELDS, "GRID_PITCH after reset");
      reg_expect(REG_WINDOW, WINDOW_RESET, WINDOW_FIELDS, "WINDOW after reset");
      reg_expect(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, "DROP_COUNT after reset");
      reg_expect(REG_TARGET_MAP + 16'd7, 32'h0, 32'hffff_ffff, "TARGET_MAP after reset");
      value = planner.random_word();
      reg_write(REG_GRID_ORIGIN, value);
      reg_expect(REG_GRID_ORIGIN, value, ORIGIN_FIELDS, "GRID_ORIGIN");
      value = planner.random_word();
      reg_write(REG_GRID_PITCH, value);
      reg_expect(REG_GRID_PITCH, value, PITCH_FIELDS, "GRID_PITCH");
      value = planner.random_word();
      reg_write(REG_WINDOW, value);
      reg_expect(REG_WINDOW, value, WINDOW_FIELDS, "WINDOW");
      reg_write(REG_CONTROL, 32'h1);
      reg_expect(REG_CONTROL, 32'h1, 32'h0000_0001, "CONTROL");
      value = planner.random_word();
      reg_write(REG_TARGET_MAP + 16'd31, value);
      reg_expect(REG_TARGET_MAP + 16'd31, value, 32'hffff_ffff, "TARGET_MAP");
      reg_write(REG_TARGET_MAP + 16'd31, 32'h0);

      // unmapped addresses, and writes to read-only registers
      note("unmapped addresses, and writes to read-only registers");
      addresses = '{16'h0008, 16'h00ff, 16'h0120, 16'h01ff, 16'h0220, 16'h0fff, 16'h1400, 16'hffff};
      for (int index = 0; index < 8; index++) begin
        reg_expect_error(1'b0, addresses[index]);
        reg_expect_error(1'b1, addresses[index]);
      end
      reg_read(REG_SUM + 16'd5, value);
      read_only = '{REG_ID, REG_RESULT, REG_DROP_COUNT, REG_OCC_MAP + 16'd3, REG_SUM + 16'd5};
      for (int index = 0; index < 5; index++) begin
        reg_expect_error(1'b1, read_only[index]);
      end
      reg_expect(REG_ID, 32'h0a5a_0001, 32'hffff_00ff, "ID after a write");
      reg_expect(REG_SUM + 16'd5, value, 32'hffff_ffff, "SUM after a write");
      reg_expect(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, "DROP_COUNT after a write");

      // NO_ACCESS, then PENDING right after a request
      note("NO_ACCESS, then PENDING right after a request");
      fetch_once("fetch with nothing outstanding", status, data);
      if (status != RING_NO_ACCESS) begin
        fail($sformatf("fetch with nothing outstanding got status %h", status));
      end
      bus.ring_acquire();
      bus.ring_packet_slots(0, CMD_WRITE, NODE_ID, REG_THRESHOLD + 16'd3, planner.threshold_word(3));
      bus.ring_packet_slots(4, CMD_FETCH, NODE_ID, 16'h5a5a, 32'h1234_5678);
      bus.ring_send(8, 1'b0);
      bus.ring_release();
      status = bus.judge_request(0, "write followed at once by a fetch");
      second = bus.judge_fetch(4, "fetch right after a write", address, data);
      if (status != RING_ACCEPTED || second != RING_PENDING) begin
        fail($sformatf("write then fetch back to back got %h then %h, expected ACCEPTED then PENDING", status, second));
      end
      complete_access(1'b1, REG_THRESHOLD + 16'd3, "write after PENDING", status);
      if (status != RING_DONE) begin
        fail($sformatf("write after PENDING ended with %h", status));
      end

      // BUSY while an access is outstanding
      note("BUSY while an access is outstanding");
      reg_read(REG_WINDOW, window_during);
      value = planner.random_word() & ORIGIN_FIELDS;
      bus.ring_acquire();
      bus.ring_packet_slots(0, CMD_WRITE, NODE_ID, REG_GRID_ORIGIN, value);
      bus.ring_packet_slots(4, CMD_WRITE, NODE_ID, REG_WINDOW, ~window_during);
      bus.ring_packet_slots(8, CMD_READ, NODE_ID, REG_ID, 32'h0);
      bus.ring_send(12, 1'b0);
      bus.ring_release();
      if (bus.judge_request(0, "first write") != RING_ACCEPTED) begin
        fail("the first of three requests was not accepted");
      end
      if (bus.judge_request(4, "second write") != RING_BUSY || bus.judge_request(8, "read") != RING_BUSY) begin
        fail("requests while an access is outstanding did not get BUSY");
      end
      complete_access(1'b1, REG_GRID_ORIGIN, "write before BUSY", status);
      reg_expect(REG_GRID_ORIGIN, value, ORIGIN_FIELDS, "GRID_ORIGIN written before BUSY");
      reg_expect(REG_WINDOW, window_during, 32'hffff_ffff, "WINDOW after a write refused as BUSY");

      // packets for other nodes, and other commands for this node, pass unchanged
      note("packets for other nodes, and other commands for this node, pass unchanged");
      bus.ring_acquire();
      bus.ring_packet_slots(0, CMD_WRITE, 4'h2, REG_CONTROL, planner.random_word());
      bus.ring_packet_slots(4, CMD_READ, 4'h0, REG_ID, planner.random_word());
      bus.ring_packet_slots(8, CMD_FETCH, 4'hf, 16'h0, planner.random_word());
      bus.ring_packet_slots(12, CMD_WRITE, 4'h7, REG_THRESHOLD, planner.random_word());
      bus.ring_send(16, 1'b0);
      bus.judge_unchanged(0, "write for node 2");
      bus.judge_unchanged(4, "read for node 0");
      bus.judge_unchanged(8, "fetch for node 15");
      bus.judge_unchanged(12, "write for node 7");
      bus.ring_packet_slots(0, CMD_EMPTY, NODE_ID, REG_CONTROL, planner.random_word());
      bus.ring_packet_slots(4, 4'h4, NODE_ID, REG_CONTROL, planner.random_word());
      bus.ring_packet_slots(8, 4'h9, NODE_ID, REG_ID, planner.random_word());
      bus.ring_packet_slots(12, 4'hf, NODE_ID, REG_WINDOW, planner.random_word());
      bus.ring_send(16, 1'b0);
      bus.judge_unchanged(0, "empty packet");
      bus.judge_unchanged(4, "command 4");
      bus.judge_unchanged(8, "command 9");
      bus.judge_unchanged(12, "command 15");
      bus.ring_release();
      fetch_once("fetch after foreign packets", status, data);
      if (status != RING_NO_ACCESS) begin
        fail($sformatf("foreign packets started an access: fetch got status %h", status));
      end

      // packets for other nodes while a result is pending lose nothing
      note("packets for other nodes while a result is pending lose nothing");
      reg_request_only(1'b0, REG_THRESHOLD + 16'd10, 32'h0, 1'b0, status);
      ring_wait(40);
      bus.ring_acquire();
      for (int round = 0; round < 3; round++) begin
        for (int slot = 0; slot < 16; slot += 4) begin
          bus.ring_packet_slots(slot, 4'(planner.random_range(1, 3)), 4'(planner.random_range(2, 15)), 16'(planner.random_word()),
                            planner.random_word());
        end
        bus.ring_send(16, 1'b0);
        for (int slot = 0; slot < 16; slot += 4) begin
          bus.judge_unchanged(slot, "packet for another node while a result is pending");
        end
      end
      bus.ring_release();
      complete_access(1'b0, REG_THRESHOLD + 16'd10, "read with packets for other nodes", status);
      if (status != RING_DONE || bus.access_read_data !== planner.threshold_word(10)) begin
        fail($sformatf("pending read ended with %h and data %h, expected DONE and %h", status, bus.access_read_data,
                       planner.threshold_word(10)));
      end
      fetch_once("fetch after DONE", status, data);
      if (status != RING_NO_ACCESS) begin
        fail($sformatf("fetch after DONE got status %h, expected NO_ACCESS", status));
      end

      // thresholds and sums read back
      note("thresholds and sums read back");
      write_geometry(0, 0, 4, 1, 1, 1);
      write_window(WINDOW_RESET);
      write_control(1'b0);
      planner.random_draft(50);
      planner.plan_frame();
      run_planned(0, 1'b1, 6, "image-only run");
      for (int index = 0; index < 6; index++) begin
        word = planner.random_range(0, 511);
        reg_expect(REG_THRESHOLD + 16'(word), planner.threshold_word(word), 32'hffff_ffff, "THRESHOLD");
      end

      // sums read while the imager writes them hold the old or the new value
      note("sums read while the imager writes them hold the old or the new value");
      for (int site = 0; site < 1024; site++) begin
        previous_sum[site] = planner.sum[site];
      end
      planner.random_draft(50);
      planner.plan_frame();
      done_before = bus.runs_done;
      start_run();
      start_whole_frame(0);
      while (bus.camera_busy) begin
        word = (bus.camera_beat < 1024 ? bus.camera_beat / 32 : 31) * 16 + planner.random_range(0, 15);
        reg_read(REG_SUM + 16'(word), data);
        if ((int'(data[15:0]) != previous_sum[2 * word] && int'(data[15:0]) != planner.sum[2 * word])
            || (int'(data[31:16]) != previous_sum[2 * word + 1] && int'(data[31:16]) != planner.sum[2 * word + 1])) begin
          fail($sformatf("SUM word %0d read during imaging is %h", word, data));
        end
      end
      wait_run_done(done_before, 20000, done);
      judge_sums(8, "sums after reads during imaging");

      // accesses during a full run; the run keeps its own configuration
      note("accesses during a full run; the run keeps its own configuration");
      write_control(1'b1);
      set_targets(targets, 16, 17, 32'hffff_ffff);
      write_targets(targets);
      write_window(window_word(0, 15, 0, 31));
      band_draft(14, 15, 50);
      planner.plan_frame();
      take_planned_occupancy();
      expect_moves();
      cost_before = bus.mv_cost_total;
      done_before = bus.runs_done;
      start_run();
      start_whole_frame(5);
      reg_read(REG_STATUS, data);
      if (data[8:1] !== 8'h80) begin
        fail($sformatf("STATUS reads %h during a run", data[8:0]));
      end
      window_during = window_word(3, 28, 2, 30);
      pitch_during = {12'h000, 2'd0, 2'd0, 2'b00, 6'd1, 2'b00, 6'd5};
      reg_write(REG_WINDOW, window_during);
      reg_write(REG_GRID_PITCH, pitch_during);
      reg_write(REG_CONTROL, 32'h0);
      reg_expect(REG_WINDOW, window_during, WINDOW_FIELDS, "WINDOW written during a run");

      // unmapped accesses during the run end with ERROR and change nothing
      note("unmapped accesses during the run end with ERROR and change nothing");
      reg_expect_error(1'b0, 16'h1403);
      reg_expect_error(1'b1, 16'h1400 + 16'(planner.random_range(0, 255)));
      reg_expect_error(1'b0, 16'h0220);
      reg_expect_error(1'b1, 16'h0008);
      for (int index = 0; index < 8; index++) begin
        word = planner.random_range(0, 511);
        reg_expect(REG_THRESHOLD + 16'(word), planner.threshold_word(word), 32'hffff_ffff, "THRESHOLD during a run");
      end

      // a target map write is held until the run ends
      note("a target map write is held until the run ends");
      target_row_during = planner.random_word();
      if (bus.runs_done != done_before) begin
        fail("the run ended before the target map write, so the hold was not tested");
      end
      reg_request_only(1'b1, REG_TARGET_MAP + 16'd21, target_row_during, 1'b0, status);
      if (status != RING_ACCEPTED) begin
        fail($sformatf("target map write during a run got status %h", status));
      end
      pending_seen = 0;
      forever begin
        ring_wait(6);
        fetch_once("fetch of a held target map write", status, data);
        if (status == RING_PENDING) begin
          pending_seen++;
          if (bus.runs_done != done_before) begin
            core_wait(200);
          end
          if (pending_seen > 4000) begin
            fail("the target map write never completed");
            break;
          end
        end else begin
          if (status != RING_DONE) begin
            fail($sformatf("held target map write ended with %h", status));
          end else if (bus.runs_done == done_before) begin
            fail("the target map write completed during the run");
          end
          break;
        end
      end
      if (pending_seen == 0) begin
        fail("the target map write during a run was never PENDING");
      end
      wait_run_done(done_before, RUN_LIMIT, done);
      judge_full_run(cost_before, "run with accesses during it");
      shadow_targets[21] = target_row_during;
      shadow_window = window_during;
      shadow_control = 32'h0;
      reg_expect(REG_TARGET_MAP + 16'd21, target_row_during, 32'hffff_ffff, "TARGET_MAP written during a run");

      // the next run takes the configuration written during the last
      note("the next run takes the configuration written during the last");
      planner.set_shape(planner.origin_x, planner.origin_y, 5, 1, 1, 1);
      planner.random_draft(50);
      planner.plan_frame();
      run_planned(0, 1'b1, 4, "run with the configuration written during the last");

      // the move buffer fills with mv_ready low, and the run that finds it full waits
      note("the move buffer fills with mv_ready low, and the run that finds it full waits");
      write_geometry(0, 0, 4, 1, 1, 1);
      write_window(WINDOW_RESET);
      write_control(1'b1);
      bus.mv_policy = 2;
      pending = 0;
      for (int run = 0; run < 8; run++) begin
        set_targets(targets, 0, -1, 32'h0);
        for (int row = 0; row < 32; row++) begin
          planner.draft[row] = '0;
        end
        planner.draft[8 * (run % 3)] = 32'hffff_ffff;
        planner.draft[8 * (run % 3) + 4] = 32'hffff_ffff;
        targets[8 * (run % 3) + 1] = 32'hffff_ffff;
        targets[8 * (run % 3) + 5] = 32'hffff_ffff;
        write_targets(targets);
        planner.plan_frame();
        take_planned_occupancy();
        expect_moves();
        pending += reference.row_count;
        done_before = bus.runs_done;
        start_run();
        send_whole_frame(0);
        if (pending <= 256) begin
          wait_run_done(done_before, 100000, done);
          judge_status(overflow_bits(), $sformatf("run %0d with mv_ready low", run));
        end else begin
          expect_no_done(done_before, 3000, "run with the move buffer full");
          note($sformatf("%0d descriptors pending with mv_ready low", pending));
          bus.mv_policy = 1;
          bus.mv_ready_percent = 70;
          wait_run_done(done_before, 100000, done);
          wait_moves(20000);
          judge_status(overflow_bits(), "run that found the move buffer full");
          break;
        end
      end
      bus.mv_policy = 0;
    endtask

    // mixed: random seeds of the above
    int mixed_seeds;
    bit chatter_on;

    // random ring traffic alongside a run
    task chatter();
      logic [31:0] data;
      int word;
      while (chatter_on) begin
        if (planner.random_chance(50)) begin
          word = planner.random_range(0, 511);
          reg_expect(REG_THRESHOLD + 16'(word), planner.threshold_word(word), 32'hffff_ffff, "THRESHOLD in mixed traffic");
        end else begin
          bus.ring_acquire();
          for (int slot = 0; slot < 8; slot += 4) begin
            bus.ring_packet_slots(slot, 4'(planner.random_range(0, 15)), 4'(planner.random_range(2, 15)),
                              16'(planner.random_word()), planner.random_word());
          end
          bus.ring_send(8, 1'b0);
          bus.judge_unchanged(0, "packet for another node in mixed traffic");
          bus.judge_unchanged(4, "packet for another node in mixed traffic");
          bus.ring_release();
        end
        ring_wait(planner.random_range(0, 20));
      end
    endtask

    task test_mixed();
      bit [31:0] targets [32];
      int kind;
      int done_before;
      int row_min;
      int column_min;
      bit done;
      string what;
      bench_start(1'b1, 1.5);
      for (int seed = 0; seed < mixed_seeds; seed++) begin
        planner.random_state = 32'h9e37_79b9 * 32'(seed + 1) ^ planner.random_state;
        note($sformatf("seed %0d: %h", seed, planner.random_state));
        write_geometry(planner.random_range(0, 7), planner.random_range(0, 3), planner.random_range(3, 6),
                       planner.random_range(0, 3), planner.random_range(1, 4), planner.random_range(1, 3));
        for (int run = 0; run < 2; run++) begin
          kind = planner.random_range(0, 99);
          what = $sformatf("mixed seed %0d run %0d", seed, run);
          note(what);
          for (int row = 0; row < 32; row++) begin
            targets[row] = planner.random_word() & planner.random_word() & planner.random_word();
          end
          write_targets(targets);
          if (planner.random_chance(60)) begin
            write_window(WINDOW_RESET);
          end else begin
            row_min = planner.random_range(0, 31);
            column_min = planner.random_range(0, 31);
            write_window(window_word(row_min, planner.random_range(row_min, 31), column_min,
                                     planner.random_range(column_min, 31)));
          end
          write_control(kind < 75);
          bus.mv_policy = planner.random_range(0, 1);
          bus.mv_ready_percent = planner.random_range(30, 90);
          planner.random_draft(planner.random_range(20, 60));
          planner.plan_frame();
          if (kind < 90) begin
            chatter_on = 1'b1;
            fork
              begin
                run_planned(planner.random_range(0, 20), kind >= 75, 2, what);
                chatter_on = 1'b0;
              end
              chatter();
            join
          end else begin
            done_before = bus.runs_done;
            start_run();
            send_frame(0, planner.frame_lines, 1'b1, planner.origin_y + planner.step_y * planner.random_range(0, 31),
                       planner.random_range(0, planner.last_region_beat() - 1), 0);
            expect_error_end(done_before, END_SHORT_LINE, 40000, {what, ", short line"});
          end
        end
      end
      bus.mv_policy = 0;
    endtask

    // fetch to completion for an access left outstanding
    task complete_access(input bit write, input logic [15:0] address, input string what,
                         output logic [7:0] status);
      logic [31:0] read_data;
      logic [7:0] request_status;
      while (bus.access_lock) begin
        @(posedge bus.clk_ring);
      end
      bus.access_fetch_only = 1'b1;
      reg_access(write, address, 32'h0, 400000.0, request_status, status, read_data);
    endtask

    // a period of whole core half periods as the simulator rounds them to picoseconds
    function real core_multiple(input int halves);
      return real'(halves) * real'($rtoi(bus.core_period * 500.0 + 0.5)) / 1000.0;
    endfunction

    // clocks of each run: the functional periods where timing between the clocks is the subject, and elsewhere the
    // camera and ring edges on core edges, which keeps the runs short because the simulators pay for every distinct
    // edge time. The ring run keeps the ring near its own rate, four core periods.
    function void choose_clocks(input string name);
      run_name = name;
      if (name == "workload" || name == "resets_alone" || name == "resets_min") begin
        camera_base_period = CAMERA_PERIOD_DEFAULT;
        ring_base_period = RING_PERIOD_DEFAULT;
        bus.camera_offset = 1.3;
        bus.ring_offset = RING_PERIOD_DEFAULT * 0.37;
      end else begin
        camera_base_period = core_multiple(2);
        ring_base_period = core_multiple(name == "ring" ? 8 : 4);
        bus.camera_offset = 0.0;
        bus.ring_offset = 0.0;
      end
      bus.camera_period = camera_base_period;
      bus.camera_origin = bus.camera_offset;
      bus.ring_period = ring_base_period;
      bus.ring_origin = bus.ring_offset;
    endfunction

    // the run named by the plusarg
    task run(input string name);
      case (name)
        "workload": test_workload();
        "worst_solve": test_worst_solve();
        "ingest": test_ingest();
        "resets_alone": test_resets_alone();
        "resets_min": test_resets_min();
        "run_ends": test_run_ends();
        "masking": test_masking();
        "frame_errors": test_frame_errors();
        "regions": test_regions();
        "ties": test_ties();
        "ring": test_ring();
        "mixed": test_mixed();
        default: fail($sformatf("no run named %s", name));
      endcase
    endtask

  endclass

endpackage
