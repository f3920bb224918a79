// Directed cases for the accumulators, checked against a reference integration of the combined stream.
`timescale 1ns / 1ps

module tb_accumulators;
  import fsc_pkg::*;

  localparam int    EPOCH = FRAMES_PER_EPOCH;
  localparam int    RING = 64;
  localparam int    TIMEBASE_LEAD = 2;            // timebase frame ahead of the combined frame
  localparam int    BRIDGE_LIMIT = 24;            // cpu_clk cycles for a bridge access
  localparam real   DP_PERIOD = 8.333;
  localparam real   CPU_PERIOD = 16.9;            // not locked to dp_clk, so the crossing phase drifts

  // CLOCKS AND RESETS
  logic dp_clk = 1'b0;
  logic cpu_clk = 1'b0;
  logic dp_rst = 1'b1;
  logic cpu_rst = 1'b1;

  always #(DP_PERIOD / 2) dp_clk = !dp_clk;
  always #(CPU_PERIOD / 2) cpu_clk = !cpu_clk;

  // DEVICE
  logic                          cb_valid = 1'b0;
  logic [7:0]                    cb_channel = '0;
  logic [FRAME_WIDTH-1:0]        cb_frame = '0;
  logic [ANTENNAS-1:0][15:0]     cb_y = '0;
  logic [2*Z_WIDTH-1:0]          cb_z = '0;
  logic [ANTENNAS-1:0]           cb_member = '0;
  logic [ANTENNAS-1:0]           cb_valid_mask = '0;
  logic [FRAME_WIDTH-1:0]        frame = '0;
  logic [FRAME_WIDTH-1:0]        integration_anchor = '0;
  logic [17:0]                   integration_length = 18'(MAX_INTEGRATION_FRAMES);
  logic                          bus_request = 1'b0;
  logic                          bus_write = 1'b0;
  logic [17:0]                   bus_address = '0;
  logic [31:0]                   bus_write_data = '0;
  logic                          bus_acknowledge;
  logic [31:0]                   bus_read_data;
  logic                          dp_access_error;

  accumulators dut (.*);

  // CHECKS
  int failures = 0;
  int checks = 0;
  string test_name = "start";

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s (t = %0t)", test_name, message, $time);
    end
  endtask

  // REFERENCE INTEGRATIONS
  typedef struct {
    bit                   complete;
    longint               number;
    int                   first_frame;
    int                   frames;
    bit [ANTENNAS-1:0]    valid_mask;
    int                   ready_frames [ANTENNAS];
  } record_t;

  record_t   ring [RING];
  longint    ring_sum [RING][ANTENNAS][CHANNELS][2];
  record_t   current;
  longint    current_sum [ANTENNAS][CHANNELS][2];
  bit        running = 1'b0;
  int        boundaries_seen = 0;
  int        grid_next = 0;
  longint    grid_number = 0;
  int        schedule_length = MAX_INTEGRATION_FRAMES;
  bit        change_pending = 1'b0;
  bit        change_late = 1'b0;
  bit        change_met = 1'b0;                   // a dp_rst met the pending change
  int        change_frame = 0;
  int        change_anchor = 0;
  int        change_length = 0;
  bit        restart_rule = 1'b0;                 // from dp_rst to the first boundary after it
  int        restart_from = 0;                    // last frame decided before dp_rst
  int        restart_reach = 0;                   // furthest decided frame since dp_rst, ahead of restart_from
  int        slow_next = 0;                       // grid stepped at the slowest catch-up rate
  longint    slow_number = 0;
  longint    dp_cycles = 0;
  longint    last_start_cycle = 0;

  typedef struct {
    int frame;
    bit boundary;
  } decision_t;

  decision_t decisions_due [$];                   // frame starts sent and not yet decided
  int        decisions_checked = 0;
  bit        decided_any = 1'b0;
  bit        decided_since_reset = 1'b0;
  int        last_decided = 0;

  always @(posedge dp_clk) dp_cycles++;

  function automatic int wrap(input int value);
    return ((value % EPOCH) + EPOCH) % EPOCH;
  endfunction

  function automatic bit behind(input int target, input int now);
    return wrap(now - target) < EPOCH / 2;
  endfunction

  function automatic int find_record(input longint number);
    for (int i = 0; i < RING; i++)
      if (ring[i].complete && ring[i].number == number) return i;
    return -1;
  endfunction

  // While the stream runs, a grid point or anchor less than half an epoch behind the last decided frame has
  // passed. From a dp_rst to the first boundary after it, other than that of a change the reset met, it has
  // passed when the stream lies less than the epoch less one length past it and it lay less than half an epoch
  // behind the last frame decided before the reset, or no further ahead of that frame than the stream has
  // reached since the reset.
  function automatic bit passed(input int target, input int decided);
    if (!restart_rule) return behind(target, decided);
    return wrap(decided - target) < EPOCH - schedule_length &&
           (behind(target, restart_from) || wrap(target - restart_from) <= restart_reach);
  endfunction

  task automatic catch_up(inout int next, inout longint number, input longint steps);
    for (longint i = 0; i < steps && passed(next, last_decided); i++) begin
      next = wrap(next + schedule_length);
      number++;
    end
  endtask

  // Mirrors the boundary rule: a pending change at its frame, or at the frame start after one that found its
  // frame passed or met a dp_rst; else the grid frame if it is the next one.
  task automatic reference_frame_start(input int f, input bit [ANTENNAS-1:0] valid_mask,
                                       input bit [ANTENNAS-1:0] member);
    bit     boundary, change_boundary;
    longint number, clocks;

    // CATCH-UP SINCE THE LAST FRAME START
    // The unit steps one grid point every four clocks. A slow copy of the grid, held eight clocks around every
    // frame start, bounds the rate from below, and a frame that only one copy would take is reported, because
    // the case then depends on the exact clock of the catch-up.
    clocks = dp_cycles - last_start_cycle;
    last_start_cycle = dp_cycles;
    if (decided_any) begin
      catch_up(grid_next, grid_number, clocks / 4 + 1);
      catch_up(slow_next, slow_number, clocks > 8 ? (clocks - 8) / 4 : 0);
    end

    // BOUNDARY
    boundary = 1'b0;
    change_boundary = 1'b0;
    number = 0;
    // A change applied after dp_rst and before the first decision is judged only against that decision.
    if (change_pending && decided_since_reset && behind(change_frame, last_decided)) change_late = 1'b1;
    if (change_pending && (f == change_frame || change_late)) begin
      boundary = 1'b1;
      change_boundary = 1'b1;
      change_pending = 1'b0;
      change_late = 1'b0;
      schedule_length = change_length;
      if (f == change_anchor) begin
        number = 0;
        grid_next = wrap(change_anchor + schedule_length);
        grid_number = 1;
      end else begin
        number = -1;
        grid_next = change_anchor;
        grid_number = 0;
      end
    end else begin
      if ((f == grid_next) != (f == slow_next))
        check(1'b0, $sformatf("catch-up ends too close to frame %0d to tell whether it is a boundary", f));
      if (f == grid_next) begin
        boundary = 1'b1;
        number = grid_number;
        grid_next = wrap(grid_next + schedule_length);
        grid_number++;
      end
    end
    if (boundary) begin
      slow_next = grid_next;
      slow_number = grid_number;
      if (!(change_boundary && change_met)) restart_rule = 1'b0;
    end
    if (change_boundary) change_met = 1'b0;
    if (change_pending && behind(change_frame, f)) change_late = 1'b1;
    decisions_due.push_back('{f, boundary});

    if (boundary) begin
      boundaries_seen++;
      if (running) begin
        int slot;
        slot = int'(current.number % RING + RING) % RING;
        ring[slot] = current;
        ring[slot].complete = 1'b1;
        ring_sum[slot] = current_sum;
      end
      running = 1'b1;
      current.complete = 1'b0;
      current.number = number;
      current.first_frame = f;
      current.frames = 1;
      current.valid_mask = valid_mask;
      for (int a = 0; a < ANTENNAS; a++)
        current.ready_frames[a] = int'(valid_mask[a] && (member & ~(ANTENNAS'(1) << a)) != 0);
      for (int a = 0; a < ANTENNAS; a++)
        for (int k = 0; k < CHANNELS; k++) begin
          current_sum[a][k][0] = 0;
          current_sum[a][k][1] = 0;
        end
    end else if (running) begin
      current.frames++;
      current.valid_mask &= valid_mask;
      for (int a = 0; a < ANTENNAS; a++)
        current.ready_frames[a] += int'(valid_mask[a] && (member & ~(ANTENNAS'(1) << a)) != 0);
    end
  endtask

  task automatic reference_channel(input int k, input logic [ANTENNAS-1:0][15:0] y,
                                   input logic [2*Z_WIDTH-1:0] z, input bit [ANTENNAS-1:0] member);
    longint yr, yi, sr, si;
    if (!running) return;
    for (int a = 0; a < ANTENNAS; a++) begin
      yr = longint'($signed(y[a][15:8]));
      yi = longint'($signed(y[a][7:0]));
      sr = longint'($signed(z[21:11])) - (member[a] ? yr : 0);
      si = longint'($signed(z[10:0])) - (member[a] ? yi : 0);
      current_sum[a][k][0] += yr * sr + yi * si;
      current_sum[a][k][1] += yr * si - yi * sr;
    end
  endtask

  // COMBINED STREAM
  // One channel every two clocks, then a gap. The stream stops while dp_rst is asserted and the running
  // reference integration is lost with it.
  int  stream_channels = CHANNELS;
  int  stream_gap = 64;
  bit  stream_on = 1'b0;
  int  next_frame = 1000;
  int  frames_sent = 0;
  bit [ANTENNAS-1:0] admit_pattern = 6'b111011;
  bit                random_masks = 1'b1;        // each antenna invalid in one frame of eight

  task automatic send_frame();
    logic [ANTENNAS-1:0][15:0] y;
    logic signed [Z_WIDTH-1:0] z_re, z_im;
    bit [ANTENNAS-1:0] member, valid_mask;
    valid_mask = '1;
    if (random_masks)
      for (int a = 0; a < ANTENNAS; a++) valid_mask[a] = ($urandom % 8) != 0;
    member = valid_mask & admit_pattern;
    frame <= FRAME_WIDTH'(wrap(next_frame + TIMEBASE_LEAD));
    for (int k = 0; k < stream_channels; k++) begin
      @(posedge dp_clk);
      #1;
      if (dp_rst) return;
      for (int a = 0; a < ANTENNAS; a++) y[a] = 16'($urandom);
      z_re = '0;
      z_im = '0;
      for (int a = 0; a < ANTENNAS; a++)
        if (member[a]) begin
          z_re += Z_WIDTH'($signed(y[a][15:8]));
          z_im += Z_WIDTH'($signed(y[a][7:0]));
        end
      if (k == 0) reference_frame_start(next_frame, valid_mask, member);
      reference_channel(k, y, {z_re, z_im}, member);
      cb_valid      <= 1'b1;
      cb_channel    <= 8'(k);
      cb_frame      <= FRAME_WIDTH'(next_frame);
      cb_y          <= y;
      cb_z          <= {z_re, z_im};
      cb_member     <= member;
      cb_valid_mask <= valid_mask;
      @(posedge dp_clk);
      #1;
      cb_valid <= 1'b0;
    end
    repeat (stream_gap) @(posedge dp_clk);
    next_frame = wrap(next_frame + 1);
    frames_sent++;
  endtask

  initial begin
    forever begin
      if (stream_on && !dp_rst) begin
        send_frame();
      end else begin
        @(posedge dp_clk);
        #1;
        cb_valid <= 1'b0;
      end
    end
  end

  always @(posedge dp_rst) running = 1'b0;

  // A change that dp_rst meets acts at the first frame start after the restart.
  always @(posedge dp_clk)
    if (dp_rst && change_pending) begin
      change_late = 1'b1;
      change_met = 1'b1;
    end

  // A reset before the first decision leaves the running rule.
  always @(posedge dp_rst) begin
    restart_rule = decided_any;
    restart_from = last_decided;
    restart_reach = 0;
    decided_since_reset = 1'b0;
  end

  // BOUNDARY MONITOR
  // Every frame start sent is decided once and in order, and it is a boundary exactly when the reference
  // takes one, so no boundary is missed or taken twice whatever the unit's internal latency. Frame starts
  // still in flight when dp_rst rises are lost with the stream.
  always @(posedge dp_rst) decisions_due.delete();

  always @(posedge dp_clk)
    if (!dp_rst && dut.core.decision) begin
      decision_t due;
      decisions_checked++;
      if (decisions_due.size() == 0) begin
        check(1'b0, $sformatf("frame %0d decided, no frame start outstanding", dut.core.in_frame));
      end else begin
        due = decisions_due.pop_front();
        decided_any = 1'b1;
        decided_since_reset = 1'b1;
        last_decided = due.frame;
        if (wrap(due.frame - restart_from) > restart_reach) restart_reach = wrap(due.frame - restart_from);
        check(int'(dut.core.in_frame) == due.frame,
              $sformatf("frame %0d decided, frame %0d expected", dut.core.in_frame, due.frame));
        check(dut.core.boundary == due.boundary,
              $sformatf("frame %0d decided as %s", due.frame, due.boundary ? "no boundary" : "a boundary"));
      end
    end

  task automatic wait_frames(input int count);
    int target;
    target = frames_sent + count;
    while (frames_sent < target) @(posedge dp_clk);
  endtask

  task automatic apply_schedule(input int anchor, input int length);
    change_pending = 1'b1;
    change_late = 1'b0;
    change_met = 1'b0;
    change_frame = int'(frame);
    change_anchor = anchor;
    change_length = length;
    integration_anchor <= FRAME_WIDTH'(anchor);
    integration_length <= 18'(length);
  endtask

  // Changed away from a frame start, so the timebase frame that the unit latches is the one recorded.
  task automatic set_schedule(input int anchor, input int length);
    wait (cb_valid && cb_channel == 8'd2);
    @(posedge dp_clk);
    #1;
    apply_schedule(anchor, length);
  endtask

  // REGISTER BUS
  // A refusal raises dp_access_error in the clock of its acknowledge.
  int longest_access = 0;

  task automatic bus_access(input bit write, input logic [17:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused);
    int cycles;
    @(posedge cpu_clk);
    #1;
    bus_request    <= 1'b1;
    bus_write      <= write;
    bus_address    <= address;
    bus_write_data <= data;
    cycles = 0;
    do begin
      @(posedge cpu_clk);
      #1;
      cycles++;
    end while (!bus_acknowledge && cycles < 1000);
    check(bus_acknowledge, $sformatf("no acknowledge for address %05h", address));
    read_data = bus_read_data;
    refused = dp_access_error;
    bus_request <= 1'b0;
    if (!refused && cycles > longest_access) longest_access = cycles;
    check(refused || cycles <= BRIDGE_LIMIT, $sformatf("access to %05h took %0d clocks", address, cycles));
  endtask

  task automatic bus_read(input logic [17:0] address, output logic [31:0] data, output bit refused);
    bus_access(1'b0, address, '0, data, refused);
  endtask

  task automatic bus_write32(input logic [17:0] address, input logic [31:0] data, output bit refused);
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused, refused);
  endtask

  // DUMP
  typedef struct {
    longint               number;
    int                   first_frame;
    int                   frames;
    bit [ANTENNAS-1:0]    valid_mask;
    bit                   valid;
    int                   ready_frames [ANTENNAS];
  } stamp_t;

  task automatic read_stamp(output stamp_t stamp, inout bit refused);
    logic [31:0] word;
    bit r;
    bus_read(18'h210, word, r); refused |= r; stamp.number = longint'(word);
    if (word == 32'hFFFF_FFFF) stamp.number = -1;
    bus_read(18'h211, word, r); refused |= r; stamp.first_frame = int'(word);
    bus_read(18'h212, word, r); refused |= r; stamp.frames = int'(word);
    bus_read(18'h213, word, r); refused |= r; stamp.valid = word[31]; stamp.valid_mask = word[5:0];
    for (int a = 0; a < ANTENNAS; a++) begin
      bus_read(18'h218 + 18'(a), word, r); refused |= r; stamp.ready_frames[a] = int'(word);
    end
  endtask

  task automatic read_entry(input int a, input int k, output longint re, output longint im, inout bit refused);
    logic [31:0] word [4];
    bit r;
    logic [17:0] base;
    base = 18'h20000 + 18'(1024 * a + 4 * k);
    for (int j = 0; j < 4; j++) begin
      bus_read(base + 18'(j), word[j], r);
      refused |= r;
    end
    check(word[1][31:4] == {28{word[1][3]}} && word[3][31:4] == {28{word[3][3]}},
          "upper words not sign-extended");
    re = longint'($signed({word[1][3:0], word[0]}));
    im = longint'($signed({word[3][3:0], word[2]}));
  endtask

  // Returns accepted when the stamps agree, are valid and no access was refused, and then checks the data.
  task automatic dump(input bit use_hold, input int channel_count, output bit accepted, output stamp_t stamp_start);
    stamp_t stamp_end;
    bit refused;
    bit r;
    int slot;
    longint re [ANTENNAS][CHANNELS];
    longint im [ANTENNAS][CHANNELS];
    refused = 1'b0;
    if (use_hold) begin
      bus_write32(18'h200, 32'd1, r);
      refused |= r;
    end
    read_stamp(stamp_start, refused);
    for (int a = 0; a < ANTENNAS; a++)
      for (int k = 0; k < channel_count; k++)
        read_entry(a, k, re[a][k], im[a][k], refused);
    read_stamp(stamp_end, refused);
    if (use_hold) begin
      bus_write32(18'h200, 32'd2, r);
      refused |= r;
    end

    accepted = stamp_start.valid && stamp_end.valid && stamp_start.number == stamp_end.number && !refused;
    if (!accepted) return;
    slot = find_record(stamp_start.number);
    check(slot >= 0, $sformatf("stamp names integration %0d, which the reference never finished",
                               stamp_start.number));
    if (slot < 0) return;
    check(stamp_start.first_frame == ring[slot].first_frame, "stamp first frame");
    check(stamp_start.frames == ring[slot].frames, $sformatf("stamp frames %0d, expected %0d", stamp_start.frames,
                                                        ring[slot].frames));
    check(stamp_start.valid_mask == ring[slot].valid_mask, "stamp valid mask");
    for (int a = 0; a < ANTENNAS; a++)
      check(stamp_start.ready_frames[a] == ring[slot].ready_frames[a], $sformatf("ready frames of antenna %0d", a));
    for (int a = 0; a < ANTENNAS; a++)
      for (int k = 0; k < channel_count; k++) begin
        check(re[a][k] == ring_sum[slot][a][k][0] && im[a][k] == ring_sum[slot][a][k][1],
              $sformatf("integration %0d antenna %0d channel %0d: %0d %0d, expected %0d %0d", stamp_start.number,
                        a, k, re[a][k], im[a][k], ring_sum[slot][a][k][0], ring_sum[slot][a][k][1]));
      end
  endtask

  task automatic read_status(output bit held, output bit fresh, output int dropped);
    logic [31:0] word;
    bit r;
    bus_read(18'h201, word, r);
    check(!r, "DUMP_STATUS refused");
    held = word[0];
    fresh = word[1];
    dropped = int'(word[31:16]);
  endtask

  // RESETS
  task automatic pulse_dp_reset(input int clocks, input int skipped_frames);
    @(posedge dp_clk);
    #1;
    dp_rst <= 1'b1;
    repeat (clocks) @(posedge dp_clk);
    #1;
    dp_rst <= 1'b0;
    next_frame = wrap(next_frame + skipped_frames);
  endtask

  task automatic pulse_cpu_reset(input int clocks);
    @(posedge cpu_clk);
    #1;
    cpu_rst <= 1'b1;
    repeat (clocks) @(posedge cpu_clk);
    #1;
    cpu_rst <= 1'b0;
  endtask

  // CASES
  `include "tb_accumulators_cases.svh"

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (20) @(posedge cpu_clk);
    #1;
    dp_rst <= 1'b0;
    cpu_rst <= 1'b0;
    repeat (10) @(posedge cpu_clk);
    run_cases();
    test_name = "end";
    check(decisions_due.size() <= 1, $sformatf("%0d frame starts never decided", decisions_due.size()));
    $display("longest bridge access %0d cpu_clk cycles", longest_access);
    $display("frame starts decided and checked %0d", decisions_checked);
    if (failures == 0) $display("PASS tb_accumulators: %0d checks", checks);
    else               $display("FAIL tb_accumulators: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL tb_accumulators: time-out in %s", test_name);
    $finish;
  end

endmodule
