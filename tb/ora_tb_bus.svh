// Signals of ora_top with the bench's drivers, monitors and servers

interface ora_tb_bus;

  import ora_tb_reference::*;
  import ora_tb_support::*;

  // bench objects
  bench_verdict verdict;
  frame_planner planner;

  // design under test
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_cam = 1'b0;
  logic rst_cam_n = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic pix_valid;
  logic pix_sof;
  logic pix_eol;
  logic [47:0] pix_data;
  logic mv_valid;
  logic [31:0] mv_data;
  logic mv_ready;
  logic seq_start;
  logic seq_busy;
  logic seq_done;
  logic ring_in_valid;
  logic ring_in_sop;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  // clocks
  real core_period;
  real camera_period;
  real ring_period;
  real camera_offset;
  real camera_origin;
  real ring_offset;
  real ring_origin;
  longint core_cycle;

  // the core clock stops low while core_hold is set, so that the pixel buffer's reader stands still
  bit core_hold = 1'b0;

  task automatic start_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        if (!core_hold || clk_core) begin
          clk_core = ~clk_core;
        end
      end
      begin
        #(camera_offset);
        forever begin
          #(edge_wait(camera_period, camera_origin));
          clk_cam = ~clk_cam;
        end
      end
      begin
        #(ring_offset);
        forever begin
          #(edge_wait(ring_period, ring_origin));
          clk_ring = ~clk_ring;
        end
      end
    join_none
  endtask

  // time to the next edge on a grid of half periods from an origin, so that a clock keeps its phase when its period
  // changes, and one of whole core half periods from the origin 0 shares the core's time steps, which the simulator
  // pays for one by one
  function automatic real edge_wait(input real period, input real origin);
    real half;
    real elapsed;
    half = period / 2.0;
    elapsed = $realtime - origin;
    return ($floor(elapsed / half + 0.001) + 1.0) * half - elapsed;
  endfunction

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
  end

  // sequencer and move stream state
  bit core_judge = 1'b0;
  int core_reset_edges = 0;
  bit busy_settled;
  bit seq_request = 1'b0;
  bit seq_request_idle = 1'b0;
  bit seq_hammer = 1'b0;
  bit seq_pulse_seen;
  bit seq_pulse_accepted;
  bit seq_start_prev;
  bit seq_busy_prev;
  bit seq_done_prev;
  bit run_active = 1'b0;
  int runs_started;
  int runs_done;
  longint done_cycle;
  int mv_policy;
  int mv_ready_percent;
  bit mv_stall_prev;
  logic [31:0] mv_data_prev;
  logic [31:0] mv_expect [$];
  int mv_count;
  int mv_mismatches;
  longint mv_cost_total;
  bit [31:0] mv_random_state;

  function automatic void take_descriptor(input logic [31:0] descriptor);
    logic [31:0] expected;
    int source;
    int target;
    source = int'(descriptor[19:15]) * 32 + int'(descriptor[14:10]);
    target = int'(descriptor[9:5]) * 32 + int'(descriptor[4:0]);
    if (int'(descriptor[30:20]) != site_distance(source, target)) begin
      verdict.fail($sformatf("descriptor %s carries a cost that is not its squared distance", describe_move(descriptor)));
    end
    if (mv_expect.size() == 0) begin
      verdict.fail($sformatf("descriptor %s was not expected", describe_move(descriptor)));
    end else begin
      expected = mv_expect.pop_front();
      if (descriptor !== expected) begin
        mv_mismatches++;
        if (mv_mismatches <= 3) begin
          verdict.fail($sformatf("descriptor %0d is %s, expected %s", mv_count, describe_move(descriptor),
                                 describe_move(expected)));
        end
      end
    end
    mv_count++;
    mv_cost_total += longint'(descriptor[30:20]);
  endfunction

  // sequencer and move stream, driven and judged at the falling edge
  always @(negedge clk_core) begin : core_port
    if (rst_core_n !== 1'b1) begin

      // during a core reset
      core_reset_edges++;
      run_active = 1'b0;
      busy_settled = 1'b0;
      if (core_judge && core_reset_edges >= 2) begin
        if (seq_busy !== 1'b1) begin
          verdict.fail("seq_busy is not 1 during a core reset");
        end
        if (seq_done !== 1'b0) begin
          verdict.fail("seq_done is not 0 during a core reset");
        end
        if (mv_valid !== 1'b0) begin
          verdict.fail("mv_valid is not 0 during a core reset");
        end
      end
    end else begin
      core_reset_edges = 0;
      if (core_judge) begin

        // known control outputs
        if ($isunknown({seq_busy, seq_done, mv_valid})) begin
          verdict.fail($sformatf("unknown control output: seq_busy %b seq_done %b mv_valid %b", seq_busy, seq_done,
                         mv_valid));
        end

        // acceptance of the pulse driven at the previous edge
        if (seq_start_prev) begin
          seq_pulse_accepted = !seq_busy_prev;
          seq_pulse_seen = 1'b1;
          if (seq_pulse_accepted) begin
            if (seq_busy !== 1'b1) begin
              verdict.fail("seq_busy did not rise in the cycle after an accepted seq_start");
            end
            run_active = 1'b1;
            runs_started++;
          end
        end

        // one-cycle seq_done and seq_busy around it
        if (seq_done === 1'b1) begin
          if (!run_active) begin
            verdict.fail("seq_done with no run in progress");
          end
          if (seq_done_prev) begin
            verdict.fail("seq_done is longer than one cycle");
          end
          if (seq_busy !== 1'b1) begin
            verdict.fail("seq_busy is low together with seq_done");
          end
          run_active = 1'b0;
          runs_done++;
          done_cycle = core_cycle;
        end else if (seq_done_prev) begin
          if (seq_busy !== 1'b0) begin
            verdict.fail("seq_busy did not fall in the cycle after seq_done");
          end
        end else if (run_active && seq_busy !== 1'b1) begin
          verdict.fail("seq_busy fell during a run");
        end else if (!run_active && busy_settled && seq_busy === 1'b1) begin
          verdict.fail("seq_busy rose with no accepted seq_start");
        end

        // valid and ready rules
        if (mv_stall_prev) begin
          if (mv_valid !== 1'b1) begin
            verdict.fail("mv_valid fell while mv_ready was low");
          end else if (mv_data !== mv_data_prev) begin
            verdict.fail($sformatf("mv_data changed from %h to %h while mv_ready was low", mv_data_prev, mv_data));
          end
        end
        if (mv_valid === 1'b1 && $isunknown(mv_data)) begin
          verdict.fail("mv_data is unknown while mv_valid is 1");
        end
      end
      if (seq_busy === 1'b0) begin
        busy_settled = 1'b1;
      end
    end

    // seq_start for the next rising edge
    if (seq_request) begin
      seq_start = 1'b1;
      seq_request = 1'b0;
    end else if (seq_request_idle && rst_core_n === 1'b1 && busy_settled && seq_busy === 1'b0) begin
      seq_start = 1'b1;
      seq_request_idle = 1'b0;
    end else if (seq_hammer) begin
      seq_start = 1'b1;
      if (seq_done === 1'b1) begin
        seq_hammer = 1'b0;
      end
    end else begin
      seq_start = 1'b0;
    end

    // mv_ready, and a transfer at the next rising edge
    mv_random_state ^= mv_random_state << 13;
    mv_random_state ^= mv_random_state >> 17;
    mv_random_state ^= mv_random_state << 5;
    case (mv_policy)
      0: mv_ready = 1'b1;
      1: mv_ready = (mv_random_state % 100) < 32'(mv_ready_percent);
      default: mv_ready = 1'b0;
    endcase
    if (core_judge && rst_core_n === 1'b1 && mv_valid === 1'b1 && mv_ready) begin
      take_descriptor(mv_data);
    end
    mv_stall_prev = core_judge && rst_core_n === 1'b1 && mv_valid === 1'b1 && !mv_ready;
    mv_data_prev = mv_data;
    seq_start_prev = seq_start === 1'b1 && rst_core_n === 1'b1;
    seq_busy_prev = seq_busy === 1'b1;
    seq_done_prev = seq_done === 1'b1 && rst_core_n === 1'b1;
  end

  // ring state
  bit ring_judge = 1'b0;
  int ring_quiet = 4;
  int ring_reset_count;
  bit ring_go = 1'b0;
  bit ring_active = 1'b0;
  bit ring_done;
  bit ring_aborted;
  int ring_length;
  int ring_position;
  int ring_mark;
  int ring_index_prev;
  logic [15:0] ring_flits [16];
  bit ring_sops [16];
  logic [15:0] ring_replies [16];
  bit ring_lock;
  int fetch_gap;

  always @(negedge rst_ring_n) begin
    ring_reset_count++;
  end

  // ring flits, driven and judged at the falling edge
  always @(negedge clk_ring) begin : ring_port
    if (rst_ring_n !== 1'b1) begin
      ring_quiet = 4;
    end else if (ring_quiet > 0) begin
      ring_quiet--;
    end

    // a ring reset ends the transfer in progress
    if (ring_active && (rst_ring_n !== 1'b1 || ring_reset_count != ring_mark)) begin
      ring_active = 1'b0;
      ring_aborted = 1'b1;
      ring_done = 1'b1;
      ring_index_prev = -1;
    end

    // the flit driven at the previous edge, one cycle later
    if (ring_active && ring_index_prev >= 0) begin
      if (ring_out_valid !== 1'b1) begin
        verdict.fail($sformatf("flit %0d (%h) did not come out of the node one cycle later", ring_index_prev,
                       ring_flits[ring_index_prev]));
      end else if (ring_out_sop !== ring_sops[ring_index_prev]) begin
        verdict.fail($sformatf("ring_out_sop is %b on flit %0d", ring_out_sop, ring_index_prev));
      end
      ring_replies[ring_index_prev] = ring_out_data;
      if (ring_index_prev == ring_length - 1) begin
        ring_active = 1'b0;
        ring_done = 1'b1;
      end
    end else if (ring_judge && ring_quiet == 0) begin
      if (ring_out_valid !== 1'b0) begin
        verdict.fail($sformatf("ring_out_valid is %b with no flit sent", ring_out_valid));
      end
    end

    // the next flit
    ring_index_prev = -1;
    if (!ring_active && ring_go) begin
      ring_go = 1'b0;
      if (rst_ring_n === 1'b1) begin
        ring_active = 1'b1;
        ring_position = 0;
        ring_mark = ring_reset_count;
      end else begin
        ring_aborted = 1'b1;
        ring_done = 1'b1;
      end
    end
    if (ring_active && ring_position < ring_length) begin
      ring_in_valid = 1'b1;
      ring_in_sop = ring_sops[ring_position];
      ring_in_data = ring_flits[ring_position];
      ring_index_prev = ring_position;
      ring_position++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sop = 1'b0;
      ring_in_data = 16'(planner.random_word());
    end
  end

  // send prepared flits back to back and collect what the node forwards
  task automatic ring_send(input int length, input bit at_once);
    if (!at_once) begin
      @(posedge clk_ring);
    end
    ring_length = length;
    ring_done = 1'b0;
    ring_aborted = 1'b0;
    ring_go = 1'b1;
    wait (ring_done);
  endtask

  task automatic ring_acquire();
    while (ring_lock) begin
      @(posedge clk_ring);
    end
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // one packet into the send slots
  function automatic void ring_packet_slots(input int slot, input logic [3:0] command, input logic [3:0] node,
                                            input logic [15:0] address, input logic [31:0] data);
    ring_flits[slot] = {command, node, 8'(planner.random_word())};
    ring_sops[slot] = 1'b1;
    ring_flits[slot + 1] = address;
    ring_sops[slot + 1] = 1'b0;
    ring_flits[slot + 2] = data[31:16];
    ring_sops[slot + 2] = 1'b0;
    ring_flits[slot + 3] = data[15:0];
    ring_sops[slot + 3] = 1'b0;
  endfunction

  // a packet that the node must forward unchanged
  function automatic void judge_unchanged(input int slot, input string what);
    for (int flit = 0; flit < 4; flit++) begin
      if (ring_replies[slot + flit] !== ring_flits[slot + flit]) begin
        verdict.fail($sformatf("%s: flit %0d came back as %h, sent %h", what, flit, ring_replies[slot + flit],
                       ring_flits[slot + flit]));
      end
    end
  endfunction

  // a request to this node: status byte set, the rest unchanged
  function automatic logic [7:0] judge_request(input int slot, input string what);
    if (ring_replies[slot][15:8] !== ring_flits[slot][15:8]) begin
      verdict.fail($sformatf("%s: flit 0 came back as %h, sent %h", what, ring_replies[slot], ring_flits[slot]));
    end
    for (int flit = 1; flit < 4; flit++) begin
      if (ring_replies[slot + flit] !== ring_flits[slot + flit]) begin
        verdict.fail($sformatf("%s: flit %0d came back as %h, sent %h", what, flit, ring_replies[slot + flit],
                       ring_flits[slot + flit]));
      end
    end
    return ring_replies[slot][7:0];
  endfunction

  // a fetch: status, and the access's address and data once complete
  function automatic logic [7:0] judge_fetch(input int slot, input string what, output logic [15:0] address,
                                            output logic [31:0] data);
    logic [7:0] status;
    status = ring_replies[slot][7:0];
    address = ring_replies[slot + 1];
    data = {ring_replies[slot + 2], ring_replies[slot + 3]};
    if (ring_replies[slot][15:8] !== ring_flits[slot][15:8]) begin
      verdict.fail($sformatf("%s: fetch flit 0 came back as %h, sent %h", what, ring_replies[slot], ring_flits[slot]));
    end
    if (status == RING_NO_ACCESS || status == RING_PENDING) begin
      for (int flit = 1; flit < 4; flit++) begin
        if (ring_replies[slot + flit] !== ring_flits[slot + flit]) begin
          verdict.fail($sformatf("%s: fetch with status %h changed flit %0d to %h", what, status, flit,
                         ring_replies[slot + flit]));
        end
      end
    end else if (status != RING_DONE && status != RING_ERROR) begin
      verdict.fail($sformatf("%s: fetch came back with status %h", what, status));
    end
    return status;
  endfunction

  // one packet to this node; RING_LOST after a ring reset
  task automatic ring_request(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                              input bit at_once, input string what, output logic [7:0] status);
    ring_packet_slots(0, command, NODE_ID, address, data);
    ring_send(4, at_once);
    if (ring_aborted) begin
      status = RING_LOST;
    end else begin
      status = judge_request(0, what);
    end
  endtask

  task automatic ring_fetch(input string what, output logic [7:0] status, output logic [15:0] address,
                            output logic [31:0] data);
    ring_packet_slots(0, CMD_FETCH, NODE_ID, 16'(planner.random_word()), planner.random_word());
    ring_send(4, 1'b0);
    if (ring_aborted) begin
      status = RING_LOST;
      address = '0;
      data = '0;
    end else begin
      status = judge_fetch(0, what, address, data);
    end
  endtask

  // register access requests, served one at a time
  bit access_request = 1'b0;
  bit access_done;
  bit access_lock;
  bit access_write;
  bit access_at_once;
  bit access_request_only;
  bit access_fetch_only;
  logic [15:0] access_address;
  logic [31:0] access_data;
  real access_limit;
  logic [7:0] access_request_status;
  logic [7:0] access_fetch_status;
  logic [31:0] access_read_data;

  initial begin : ring_server
    string what;
    logic [15:0] fetched_address;
    real begin_time;
    int tries;
    forever begin
      wait (access_request);
      access_request = 1'b0;
      what = $sformatf("%s %h", access_write ? "write" : "read", access_address);
      ring_acquire();

      // request, unless it was left outstanding earlier
      if (access_fetch_only) begin
        access_request_status = RING_ACCEPTED;
      end else begin
        ring_request(access_write ? CMD_WRITE : CMD_READ, access_address, access_data, access_at_once, what,
                     access_request_status);
      end
      access_fetch_status = 8'h00;
      access_read_data = '0;

      // fetch until complete
      if (access_request_status == RING_ACCEPTED && !access_request_only) begin
        begin_time = $realtime;
        tries = 0;
        if (!access_fetch_only) begin
          repeat (fetch_gap) @(posedge clk_ring);
        end
        forever begin
          ring_fetch(what, access_fetch_status, fetched_address, access_read_data);
          tries++;

          // follow the crossing's latency: wait longer after a PENDING, shorter after a first DONE
          if (access_fetch_status != RING_PENDING) begin
            if (tries == 1 && fetch_gap > 0 && !access_fetch_only) begin
              fetch_gap--;
            end
            break;
          end
          if (tries == 1 && fetch_gap < 10 && !access_fetch_only) begin
            fetch_gap++;
          end
          if ($realtime - begin_time > access_limit) begin
            verdict.fail($sformatf("%s: still pending after %0.0f ns", what, access_limit));
            break;
          end
        end
        if (access_fetch_status == RING_DONE || access_fetch_status == RING_ERROR) begin
          if (fetched_address !== access_address) begin
            verdict.fail($sformatf("%s: fetch returned address %h", what, fetched_address));
          end
          if (access_write && access_fetch_status == RING_DONE && access_read_data !== '0) begin
            verdict.fail($sformatf("%s: fetch of a write returned data %h", what, access_read_data));
          end
        end
      end
      ring_release();
      access_done = 1'b1;
    end
  end

  // camera state
  bit camera_busy;
  bit camera_pause;
  bit camera_abort;
  int frames_started;
  int frames_sampled;
  int camera_beat;
  int camera_beats_total;
  longint frame_first_cycle [256];
  longint frame_last_cycle [256];
  int frame_beats [256];

  // core cycle of each frame's first and last beat
  always @(posedge clk_cam) begin : camera_record
    if (pix_valid === 1'b1) begin
      if (pix_sof === 1'b1) begin
        frames_sampled++;
        frame_first_cycle[frames_sampled % 256] = core_cycle;
        frame_beats[frames_sampled % 256] = 0;
      end
      frame_last_cycle[frames_sampled % 256] = core_cycle;
      frame_beats[frames_sampled % 256]++;
    end
  end

  task automatic camera_idle();
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_data = {16'(planner.random_word()), planner.random_word()};
  endtask

  // frame requests, served one at a time
  bit frame_request = 1'b0;
  int frame_first_line;
  int frame_end_line;
  bit frame_with_sof;
  int frame_odd_line;
  int frame_odd_beat;
  int frame_idle_percent;

  initial begin : camera_server
    int beats_per_line;
    int last_beat;
    bit first;
    forever begin
      wait (frame_request);
      frame_request = 1'b0;
      beats_per_line = planner.frame_width / 4;
      camera_beat = 0;
      camera_beats_total = (frame_end_line - frame_first_line) * beats_per_line;
      first = 1'b1;
      for (int line = frame_first_line; line < frame_end_line && !camera_abort; line++) begin
        last_beat = line == frame_odd_line ? frame_odd_beat : beats_per_line - 1;
        for (int beat = 0; beat <= last_beat && !camera_abort; beat++) begin
          @(negedge clk_cam);
          while ((frame_idle_percent > 0 && planner.random_chance(frame_idle_percent)) || camera_pause) begin
            camera_idle();
            @(negedge clk_cam);
          end
          if (!camera_abort) begin
            pix_valid = 1'b1;
            pix_sof = frame_with_sof && first;
            pix_eol = beat == last_beat;
            pix_data = planner.beat_data(beat, line);
            if (frame_with_sof && first) begin
              frames_started++;
            end
            first = 1'b0;
            camera_beat++;
          end
        end
      end
      @(negedge clk_cam);
      camera_idle();
      camera_abort = 1'b0;
      camera_busy = 1'b0;
    end
  end

  // inputs at rest, resets asserted, bench state cleared
  function automatic void init_state();
    clk_core = 1'b0;
    clk_cam = 1'b0;
    clk_ring = 1'b0;
    rst_core_n = 1'b0;
    rst_cam_n = 1'b0;
    rst_ring_n = 1'b0;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_data = '0;
    mv_ready = 1'b1;
    seq_start = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    core_hold = 1'b0;
    core_judge = 1'b0;
    core_reset_edges = 0;
    busy_settled = 1'b0;
    seq_request = 1'b0;
    seq_request_idle = 1'b0;
    seq_hammer = 1'b0;
    seq_pulse_seen = 1'b0;
    seq_pulse_accepted = 1'b0;
    seq_start_prev = 1'b0;
    seq_busy_prev = 1'b0;
    seq_done_prev = 1'b0;
    run_active = 1'b0;
    runs_started = 0;
    runs_done = 0;
    done_cycle = 0;
    mv_policy = 0;
    mv_ready_percent = 70;
    mv_stall_prev = 1'b0;
    mv_data_prev = '0;
    mv_count = 0;
    mv_mismatches = 0;
    mv_cost_total = 0;
    mv_random_state = 32'h5bd1_e995;
    mv_expect.delete();
    ring_judge = 1'b0;
    ring_quiet = 4;
    ring_reset_count = 0;
    ring_go = 1'b0;
    ring_active = 1'b0;
    ring_done = 1'b0;
    ring_aborted = 1'b0;
    ring_length = 0;
    ring_position = 0;
    ring_mark = 0;
    ring_index_prev = -1;
    ring_lock = 1'b0;
    fetch_gap = 3;
    access_request = 1'b0;
    access_done = 1'b0;
    access_lock = 1'b0;
    access_write = 1'b0;
    access_at_once = 1'b0;
    access_request_only = 1'b0;
    access_fetch_only = 1'b0;
    camera_busy = 1'b0;
    camera_pause = 1'b0;
    camera_abort = 1'b0;
    frame_request = 1'b0;
    frames_started = 0;
    frames_sampled = 0;
    camera_beat = 0;
    camera_beats_total = 0;
    for (int frame = 0; frame < 256; frame++) begin
      frame_first_cycle[frame] = 0;
      frame_last_cycle[frame] = 0;
      frame_beats[frame] = 0;
    end
  endfunction

endinterface
