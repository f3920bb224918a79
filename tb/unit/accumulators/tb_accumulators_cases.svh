// Directed cases of tb_accumulators, one task each, run in order by run_cases.

task automatic start_stream(input int channels, input int gap, input int length);
  stream_channels = channels;
  stream_gap = gap;
  stream_on = 1'b1;
  wait_frames(1);
  set_schedule(wrap(int'(frame) + 3), length);
  wait_frames(2 * length + 6);
endtask

task automatic expect_accepted(input bit use_hold, input int channels, output stamp_t stamp);
  bit accepted;
  dump(use_hold, channels, accepted, stamp);
  check(accepted, "dump not accepted");
endtask

// A dump of every entry under hold matches the reference.
task automatic case_basic();
  stamp_t stamp;
  bit held, fresh, refused;
  int dropped;
  logic [31:0] word;
  test_name = "basic";
  bus_read(18'h213, word, refused);
  check(!refused && word[31] == 1'b0, "stamp valid before the first integration");
  start_stream(CHANNELS, 64, 16);
  read_status(held, fresh, dropped);
  check(!held && fresh, "a finished integration is waiting and not held");
  expect_accepted(1'b1, CHANNELS, stamp);
  check(stamp.frames == 16, "whole integration");
  read_status(held, fresh, dropped);
  check(!held, "released after the dump");
endtask

// Holding over two boundaries drops both integrations and keeps the held one; the next one is whole.
task automatic case_hold_over_boundary();
  stamp_t first, held_stamp, later;
  bit held, fresh, refused;
  int dropped_before, dropped_after, boundary_target;
  test_name = "hold_over_boundary";
  read_status(held, fresh, dropped_before);
  bus_write32(18'h200, 32'd1, refused);
  boundary_target = boundaries_seen + 2;
  read_stamp(first, refused);
  while (boundaries_seen < boundary_target) @(posedge dp_clk);
  wait_frames(2);
  read_status(held, fresh, dropped_after);
  check(held, "hold shown in DUMP_STATUS");
  check(dropped_after - dropped_before == 2, $sformatf("%0d integrations dropped, expected 2",
                                                       dropped_after - dropped_before));
  expect_accepted(1'b1, CHANNELS, held_stamp);
  check(held_stamp.number == first.number, "held integration changed");
  wait_frames(2 * 16 + 2);
  expect_accepted(1'b1, 16, later);
  check(later.number > first.number + 2, "first integration after the drops published");
endtask

// Bank reads with the request held high from one access to the next.
task automatic case_back_to_back_reads();
  stamp_t stamp_start, stamp_end;
  bit refused, r;
  int slot, cycles;
  logic [31:0] word;
  test_name = "back_to_back_reads";
  refused = 1'b0;
  bus_write32(18'h200, 32'd1, r);
  read_stamp(stamp_start, refused);
  @(posedge cpu_clk);
  #1;
  bus_request <= 1'b1;
  bus_write <= 1'b0;
  bus_address <= 18'h20000;
  slot = find_record(stamp_start.number);
  for (int k = 0; k < 8; k++) begin
    cycles = 0;
    do begin
      @(posedge cpu_clk);
      #1;
      cycles++;
    end while (!bus_acknowledge && cycles < 100);
    word = bus_read_data;
    if (slot >= 0)
      check(word == ring_sum[slot][0][k][0][31:0], $sformatf("back-to-back read of channel %0d", k));
    bus_address <= 18'h20000 + 18'(4 * (k + 1));
  end
  bus_request <= 1'b0;
  read_stamp(stamp_end, refused);
  bus_write32(18'h200, 32'd2, r);
  check(slot >= 0 && stamp_start.number == stamp_end.number && !refused, "bank kept over the reads");
endtask

// A cpu_rst while an access waits fires nothing and releases the hold; an access in the first clock stamp_end
// the release is served.
task automatic case_reset_cpu_request();
  bit held, fresh, refused;
  int dropped_before, dropped_after, cycles;
  logic [31:0] word;
  test_name = "reset_cpu_request";
  read_status(held, fresh, dropped_before);
  bus_write32(18'h200, 32'd1, refused);
  @(posedge cpu_clk);
  #1;
  bus_request <= 1'b1;
  bus_write <= 1'b0;
  bus_address <= 18'h210;
  repeat (4) @(posedge cpu_clk);
  #1;
  bus_request <= 1'b0;
  cpu_rst <= 1'b1;
  repeat (8) @(posedge cpu_clk);
  #1;
  cpu_rst <= 1'b0;
  bus_request <= 1'b1;
  bus_address <= 18'h201;
  cycles = 0;
  do begin
    @(posedge cpu_clk);
    #1;
    cycles++;
  end while (!bus_acknowledge && cycles < 100);
  word = bus_read_data;
  bus_request <= 1'b0;
  check(cycles <= BRIDGE_LIMIT, "access in the first clock after cpu_rst answered");
  check(!dp_access_error, "access after cpu_rst not refused");
  check(word[0] == 1'b0, "cpu_rst released the hold");
  wait_frames(16 + 2);
  read_status(held, fresh, dropped_after);
  check(dropped_after == dropped_before, "no integration dropped after the hold was released");
endtask

// A dp_rst in each of the first eight dp_clk cycles after the entry read's acknowledge rises.
task automatic case_reset_dp_response();
  stamp_t stamp_start;
  test_name = "reset_dp_response";
  for (int offset = 0; offset < 8; offset++) begin
    bit refused, r;
    logic [31:0] word;
    int slot;
    refused = 1'b0;
    bus_write32(18'h200, 32'd1, r);
    read_stamp(stamp_start, refused);
    slot = find_record(stamp_start.number);
    fork
      bus_read(18'h20000 + 18'(1024 * 3 + 4 * 17), word, r);
      begin
        wait (dut.bridge.acknowledge);
        repeat (offset) @(posedge dp_clk);
        pulse_dp_reset(40, 0);
      end
    join
    if (!r && slot >= 0)
      check(word == ring_sum[slot][3][17][0][31:0], $sformatf("entry after dp_rst at offset %0d", offset));
    if (r) check(word == 32'd0, "refused read returns zero");
    repeat (4) @(posedge cpu_clk);
    bus_write32(18'h200, 32'd2, r);
    wait_frames(2 * 16 + 2);
  end
endtask

// cpu_rst and dp_rst overlap; a bank read in the first cpu_clk after cpu_rst is served once the dp_clk end
// leaves its coupled reset.
task automatic case_reset_dp_request();
  stamp_t stamp_start, stamp_end;
  bit refused;
  int cycles, slot;
  logic [31:0] word;
  test_name = "reset_dp_request";
  refused = 1'b0;
  read_stamp(stamp_start, refused);
  @(posedge cpu_clk);
  #1;
  cpu_rst <= 1'b1;
  dp_rst <= 1'b1;
  repeat (6) @(posedge cpu_clk);
  #1;
  dp_rst <= 1'b0;
  repeat (6) @(posedge cpu_clk);
  #1;
  cpu_rst <= 1'b0;
  bus_request <= 1'b1;
  bus_write <= 1'b0;
  bus_address <= 18'h20000 + 18'(1024 * 5 + 4 * 200);
  cycles = 0;
  do begin
    @(posedge cpu_clk);
    #1;
    cycles++;
  end while (!bus_acknowledge && cycles < 100);
  word = bus_read_data;
  bus_request <= 1'b0;
  check(cycles <= BRIDGE_LIMIT, $sformatf("read after the resets answered in %0d clocks", cycles));
  check(!dp_access_error, "read after the resets served");
  read_stamp(stamp_end, refused);
  slot = find_record(stamp_end.number);
  if (stamp_end.valid && stamp_end.number == stamp_start.number && slot >= 0)
    check(word == ring_sum[slot][5][200][0][31:0], "entry after the resets");
  wait_frames(2 * 16 + 2);
endtask

// A dp_rst in mid-dump under hold keeps the bank, its stamp and the hold; accesses during the reset are
// refused; an access in the first cpu_clk after the release is refused or served; the next integration is
// whole.
task automatic case_reset_dp_hold();
  stamp_t stamp_start, stamp_end, later;
  bit held, fresh, refused, r;
  int dropped, slot;
  longint re, im;
  logic [31:0] word;
  test_name = "reset_dp_hold";
  refused = 1'b0;
  bus_write32(18'h200, 32'd1, r);
  read_stamp(stamp_start, refused);
  slot = find_record(stamp_start.number);
  check(slot >= 0, "held integration in the reference");
  for (int k = 0; k < 64; k++) begin
    read_entry(k % ANTENNAS, k, re, im, refused);
    if (slot >= 0) check(re == ring_sum[slot][k % ANTENNAS][k][0] && im == ring_sum[slot][k % ANTENNAS][k][1],
                         "entry before dp_rst");
  end
  @(posedge dp_clk);
  #1;
  dp_rst <= 1'b1;
  repeat (20) @(posedge cpu_clk);
  bus_read(18'h20000, word, r);
  check(r && word == 32'd0, "read during dp_rst refused with zero");
  @(posedge dp_clk);
  #1;
  dp_rst <= 1'b0;
  bus_read(18'h201, word, r);
  check(r || word[0], "first access after dp_rst refused or served with the hold");
  read_status(held, fresh, dropped);
  check(held, "hold kept over dp_rst");
  for (int k = 64; k < 128; k++) begin
    read_entry(k % ANTENNAS, k, re, im, refused);
    if (slot >= 0) check(re == ring_sum[slot][k % ANTENNAS][k][0] && im == ring_sum[slot][k % ANTENNAS][k][1],
                         "entry after dp_rst");
  end
  refused = 1'b0;
  read_stamp(stamp_end, refused);
  check(!refused && stamp_end.valid && stamp_end.number == stamp_start.number && stamp_end.frames == stamp_start.frames,
        "stamp kept over dp_rst");
  bus_write32(18'h200, 32'd2, r);
  wait_frames(3 * 16 + 2);
  expect_accepted(1'b1, 32, later);
  check(later.number > stamp_start.number, "integration after dp_rst published");
endtask

// Without a hold, a dp_rst and two boundaries between the stamp reads are always seen.
task automatic case_unheld_dump_across_reset();
  stamp_t stamp_start, stamp_end;
  bit refused;
  longint re, im;
  test_name = "unheld_dump_across_reset";
  refused = 1'b0;
  read_stamp(stamp_start, refused);
  read_entry(1, 5, re, im, refused);
  pulse_dp_reset(30, 0);
  wait_frames(2 * 16 + 2);
  read_entry(2, 6, re, im, refused);
  read_stamp(stamp_end, refused);
  check(refused || !stamp_end.valid || stamp_end.number != stamp_start.number, "dump across dp_rst would be accepted");
endtask

// Stamp, entry and stamp read without a hold at every phase of a short integration: whenever the stamps
// agree, the entry belongs to that integration.
task automatic case_read_across_swap();
  int agreed, spanned;
  test_name = "read_across_swap";
  set_schedule(wrap(int'(frame) + 3), 2);
  wait_frames(8);
  agreed = 0;
  spanned = 0;
  for (int i = 0; i < 96; i++) begin
    logic [31:0] first, second, word;
    bit refused, r;
    int slot, a, k;
    a = i % ANTENNAS;
    k = i % 4;
    refused = 1'b0;
    repeat (i % 37) @(posedge dp_clk);
    bus_read(18'h210, first, r); refused |= r;
    bus_read(18'h20000 + 18'(1024 * a + 4 * k), word, r); refused |= r;
    bus_read(18'h210, second, r); refused |= r;
    if (!refused && first == second) begin
      agreed++;
      slot = find_record(longint'(first));
      check(slot >= 0, "stamp names a finished integration");
      if (slot >= 0) check(word == ring_sum[slot][a][k][0][31:0], $sformatf("entry %0d %0d across a swap", a, k));
    end else begin
      spanned++;
    end
  end
  $display("read_across_swap: %0d reads within one integration, %0d across a swap", agreed, spanned);
  check(spanned > 0 && agreed > 0, "reads landed both within and across swaps");
  set_schedule(wrap(int'(frame) + 3), 16);
  wait_frames(2 * 16 + 6);
endtask

// A dp_rst at each clock from a boundary decision (edge 1) to past the new integration's first write (edge
// 9): asserted before edge 9 it leaves the stamp invalid, after it the finished integration whole.
task automatic case_reset_dp_swap();
  stamp_t stamp;
  test_name = "reset_dp_swap";
  set_schedule(wrap(int'(frame) + 3), 4);
  wait_frames(10);
  for (int offset = 0; offset < 10; offset++) begin
    bit accepted;
    wait (dut.core.item_swap);
    repeat (offset) @(posedge dp_clk);
    pulse_dp_reset(30, 0);
    repeat (4) @(posedge cpu_clk);
    dump(1'b1, 8, accepted, stamp);
    check(accepted == (offset >= 7), $sformatf("dp_rst %0d clocks into a swap: stamp valid %0b, dump accepted %0b",
                                               offset, stamp.valid, accepted));
    wait_frames(12);
  end
  set_schedule(wrap(int'(frame) + 3), 16);
  wait_frames(2 * 16 + 6);
endtask

// Frames of three channels at the minimum spacing, so a word is read again six clocks after its read.
task automatic case_short_frames();
  stamp_t stamp;
  test_name = "short_frames";
  stream_channels = 3;
  stream_gap = 0;
  set_schedule(wrap(int'(frame) + 3), 4);
  wait_frames(40);
  expect_accepted(1'b1, 3, stamp);
  check(stamp.frames == 4, "short-frame integration whole");
  stream_channels = CHANNELS;
  stream_gap = 64;
  set_schedule(wrap(int'(frame) + 3), 16);
  wait_frames(2 * 16 + 6);
endtask

// A change of schedule ends the running integration at its frame, the next one (number all ones) runs to the
// anchor, and the grid then counts from zero; an anchor behind the stream is stepped forward.
task automatic case_schedule_change();
  stamp_t stamp;
  int anchor;
  bit refused;
  test_name = "schedule_change";
  anchor = wrap(int'(frame) + 10);
  set_schedule(anchor, 8);
  while (int'(cb_frame) != wrap(anchor + 1)) @(posedge dp_clk);
  bus_write32(18'h200, 32'd1, refused);
  expect_accepted(1'b1, 8, stamp);
  check(stamp.number == -1, $sformatf("integration before the anchor numbered %0d", stamp.number));
  wait_frames(3 * 8);
  expect_accepted(1'b1, 8, stamp);
  check(stamp.number >= 1 && stamp.frames == 8, "grid integration after the change");
  set_schedule(wrap(int'(frame) - 50), 16);
  wait_frames(3 * 16 + 4);
  expect_accepted(1'b1, 8, stamp);
  check(stamp.number >= 3 && stamp.frames == 16, "grid stepped forward from an anchor behind the stream");
endtask

// A schedule change applied while dp_rst stops the stream, whose frame passes unseen: it takes effect at the
// first frame start after the stream resumes.
task automatic case_schedule_change_in_reset();
  stamp_t stamp;
  int anchor;
  test_name = "schedule_change_in_reset";
  @(posedge dp_clk);
  #1;
  dp_rst <= 1'b1;
  repeat (10) @(posedge dp_clk);
  #1;
  anchor = wrap(int'(frame) + 20);
  apply_schedule(anchor, 8);
  repeat (10) @(posedge dp_clk);
  #1;
  dp_rst <= 1'b0;
  next_frame = wrap(next_frame + 5);
  while (int'(cb_frame) != wrap(anchor + 1)) @(posedge dp_clk);
  repeat (4) @(posedge cpu_clk);
  expect_accepted(1'b1, 8, stamp);
  check(stamp.number == -1, $sformatf("integration before the anchor numbered %0d", stamp.number));
  wait_frames(3 * 8);
  expect_accepted(1'b1, 8, stamp);
  check(stamp.number >= 1 && stamp.frames == 8, "grid integration after the change");
  set_schedule(wrap(int'(frame) + 3), 16);
  wait_frames(2 * 16 + 6);
endtask

// A schedule change applied at timebase frame f, with dp_rst 15 clocks later, before combined frame f, and the
// stream resuming far from f: just over half an epoch after it, then 197 frames before it. The new schedule must
// start at the first frame after the restart, with a short integration up to the new anchor, and not wait for
// the frame number to come round to f.
task automatic case_schedule_change_across_restart();
  int     jumps [2] = '{312_600, -197};
  stamp_t stamp;
  test_name = "schedule_change_across_restart";
  foreach (jumps[i]) begin
    int change_at, restart, anchor, length;
    wait (cb_valid && cb_channel == 8'd2);
    @(posedge dp_clk);
    #1;
    change_at = int'(frame);
    restart = wrap(change_at + jumps[i]);
    anchor = wrap(restart + 6);
    length = 8 + 4 * i;
    apply_schedule(anchor, length);
    repeat (14) @(posedge dp_clk);
    pulse_dp_reset(200, wrap(restart - next_frame));
    check(next_frame == restart, $sformatf("stream resumes at frame %0d, %0d intended", next_frame, restart));
    while (int'(cb_frame) != wrap(anchor + 1)) @(posedge dp_clk);
    repeat (4) @(posedge cpu_clk);
    expect_accepted(1'b1, 8, stamp);
    check(stamp.number == -1 && stamp.first_frame == restart && stamp.frames == 6,
          $sformatf("change at frame %0d, restart at %0d: first integration %0d from frame %0d, %0d frames",
                    change_at, restart, stamp.number, stamp.first_frame, stamp.frames));
    wait_frames(length + 2);
    expect_accepted(1'b1, 8, stamp);
    check(stamp.number == 0 && stamp.first_frame == anchor && stamp.frames == length,
          $sformatf("change at frame %0d, restart at %0d: integration %0d from frame %0d, %0d frames, anchor %0d",
                    change_at, restart, stamp.number, stamp.first_frame, stamp.frames, anchor));
  end
  set_schedule(wrap(int'(frame) + 3), 16);
  wait_frames(2 * 16 + 6);
endtask

// The stream jumps to the end of the epoch during dp_rst and a schedule anchored there runs across the wrap
// from frame 624,999 to frame 0.
task automatic case_epoch_wrap();
  stamp_t stamp;
  int anchor;
  test_name = "epoch_wrap";
  @(posedge dp_clk);
  #1;
  dp_rst <= 1'b1;
  repeat (10) @(posedge dp_clk);
  #1;
  next_frame = EPOCH - 40;
  frame <= FRAME_WIDTH'(EPOCH - 38);
  repeat (2) @(posedge dp_clk);
  #1;
  anchor = EPOCH - 30;
  apply_schedule(anchor, 16);
  repeat (10) @(posedge dp_clk);
  #1;
  dp_rst <= 1'b0;
  while (int'(cb_frame) != 8) @(posedge dp_clk);
  repeat (4) @(posedge cpu_clk);
  expect_accepted(1'b1, 8, stamp);
  check(stamp.number == 1 && stamp.first_frame == EPOCH - 14 && stamp.frames == 16,
        $sformatf("integration across the wrap: number %0d, first frame %0d, %0d frames", stamp.number,
                  stamp.first_frame, stamp.frames));
  wait_frames(2 * 16 + 2);
  expect_accepted(1'b1, 8, stamp);
  check(stamp.number >= 2 && stamp.frames == 16, "grid continues after the wrap");
endtask

// RESTARTS
// Waits for channel 8 of the frame, by when its frame start is decided, and gives up after limit frames.
task automatic wait_for_frame(input int target, input int limit);
  int start;
  start = frames_sent;
  while (!(cb_valid && int'(cb_frame) == target && cb_channel == 8'd8) && frames_sent - start <= limit)
    @(posedge dp_clk);
  check(frames_sent - start <= limit, $sformatf("stream did not reach frame %0d within %0d frames", target, limit));
endtask

// Places the stream and a new schedule at known frames with a change that dp_rst meets. The anchor lies
// within one length after the restart, so every rule waits for it, and the case goes on after that boundary.
task automatic move_stream(input int restart, input int anchor, input int length);
  wait (cb_valid && cb_channel == 8'd8);
  @(posedge dp_clk);
  #1;
  dp_rst <= 1'b1;
  repeat (10) @(posedge dp_clk);
  #1;
  next_frame = restart;
  frame <= FRAME_WIDTH'(wrap(restart + TIMEBASE_LEAD));
  repeat (2) @(posedge dp_clk);
  #1;
  apply_schedule(anchor, length);
  repeat (10) @(posedge dp_clk);
  #1;
  dp_rst <= 1'b0;
  wait_for_frame(wrap(anchor + 1), wrap(anchor - restart) + 4);
endtask

task automatic set_schedule_from_frame(input int anchor_offset, input int length, output int change_at);
  wait (cb_valid && cb_channel == 8'd2);
  @(posedge dp_clk);
  #1;
  change_at = int'(frame);
  apply_schedule(wrap(change_at + anchor_offset), length);
endtask

// A dump is large and the simulator build inlines it at every call, so the stamp checks below share one
// caller.
stamp_t served_stamp;
bit     stamp_wanted = 1'b0;

initial forever begin
  wait (stamp_wanted);
  expect_accepted(1'b1, 4, served_stamp);
  stamp_wanted = 1'b0;
end

task automatic read_held_stamp(output stamp_t stamp);
  stamp_wanted = 1'b1;
  wait (!stamp_wanted);
  stamp = served_stamp;
endtask

task automatic expect_integration(input longint number, input int first_frame, input int frames, input string label);
  stamp_t stamp;
  read_held_stamp(stamp);
  check(stamp.number == number && stamp.first_frame == first_frame && stamp.frames == frames,
        $sformatf("%s: integration %0d from frame %0d, %0d frames; expected %0d from frame %0d, %0d frames", label,
                  stamp.number, stamp.first_frame, stamp.frames, number, first_frame, frames));
endtask

// Length 64 anchored at 0, dp_rst in frame 154 and the stream resuming at frame 416,667, 416,513 frames on.
// Grid points 3 to 6,510 passed during the reset and 6,511 (frame 416,704) passes during the catch-up, so
// integration 6,512 at frame 416,768 is the first. The hold is kept over the reset and released after it.
task automatic case_restart_past_half_epoch();
  bit refused;
  test_name = "restart_past_half_epoch";
  move_stream(EPOCH - 40, 0, 64);
  wait_for_frame(150, 240);
  bus_write32(18'h200, 32'd1, refused);
  check(!refused, "hold before dp_rst refused");
  wait_for_frame(154, 8);
  pulse_dp_reset(40, wrap(416_667 - next_frame));
  repeat (20) @(posedge cpu_clk);
  bus_write32(18'h200, 32'd2, refused);
  check(!refused, "release after dp_rst refused");
  wait_for_frame(416_833, 300);
  expect_integration(6_512, 416_768, 64, "restart 416,513 frames on");
endtask

// Length 64 anchored at A = 2,000 + 1,000 i for point i, so each point writes a new schedule. dp_rst falls in
// frame A + 63, the next grid point being A + 64 (number 1), and the stream resumes at distances from small to
// just short of a whole epoch. A backward restart is taken as one of nearly an epoch. Grid point 1 is waited for
// when the stream resumes within one length before it. Three frames further back it has passed, so the catch-up
// goes once round the epoch in about 68 frames and the first grid frame after it is A + 88 (number 9,767),
// because the grid moves 24 frames at every wrap.
task automatic case_restart_sweep();
  string  labels   [6] = '{"small distance", "on a grid point", "just over half an epoch",
                           "on a grid point over half an epoch", "within one length before grid point 1",
                           "three frames before that band"};
  int     restarts [6] = '{163, 704, 312_641, 313_024, 3, -3};      // from the anchor
  int     firsts   [6] = '{192, 768, 312_704, 313_088, 64, 88};
  longint numbers  [6] = '{3, 12, 4_886, 4_892, 1, 9_767};
  test_name = "restart_sweep";
  foreach (restarts[i]) begin
    int anchor, restart, first;
    anchor = 2_000 + 1_000 * i;
    restart = wrap(anchor + restarts[i]);
    first = wrap(anchor + firsts[i]);
    move_stream(anchor - 10, anchor, 64);
    wait_for_frame(anchor + 63, 70);
    pulse_dp_reset(40, wrap(restart - next_frame));
    wait_for_frame(wrap(first + 65), 200);
    expect_integration(numbers[i], first, 64,
                       $sformatf("restart at %0d, %0d frames after %0d (%s)", restart, wrap(restart - anchor - 63),
                                 anchor + 63, labels[i]));
  end
endtask

// A change to length 128 anchored at 10,070, 30 frames ahead of frame 10,040, in which dp_rst meets it, and
// the stream resuming at 330,030, 319,960 frames past the anchor. The anchor has passed, so the new grid is
// stepped from it and the -1 integration from the restart ends at grid point 2,500 (frame 330,070).
task automatic case_restart_change_anchor_passed();
  int change_at;
  test_name = "restart_change_anchor_passed";
  move_stream(9_990, 10_000, 32);
  wait_for_frame(10_039, 60);
  set_schedule_from_frame(10_070 - 10_042, 128, change_at);
  check(change_at == 10_042, $sformatf("change at timebase frame %0d, 10042 intended", change_at));
  repeat (14) @(posedge dp_clk);
  pulse_dp_reset(200, wrap(330_030 - next_frame));
  wait_for_frame(330_071, 60);
  expect_integration(-1, 330_030, 40, "change met by dp_rst, anchor passed");
  wait_for_frame(330_199, 140);
  expect_integration(2_500, 330_070, 128, "change met by dp_rst, anchor passed");
endtask

// A change to length 16 anchored at 200,060, 150,040 frames ahead of frame 50,020, in which dp_rst meets it,
// and the stream resuming at 200,020. The anchor lies further ahead than the stream moved, so it is waited for.
task automatic case_restart_change_anchor_ahead();
  int change_at;
  test_name = "restart_change_anchor_ahead";
  move_stream(49_990, 50_000, 16);
  wait_for_frame(50_019, 40);
  set_schedule_from_frame(200_060 - 50_022, 16, change_at);
  repeat (14) @(posedge dp_clk);
  pulse_dp_reset(200, wrap(200_020 - next_frame));
  wait_for_frame(200_061, 60);
  expect_integration(-1, 200_020, 40, "change met by dp_rst, anchor ahead");
  wait_for_frame(200_077, 30);
  expect_integration(0, 200_060, 16, "change met by dp_rst, anchor ahead");
endtask

// dp_rst in frame 80,020, then a change at timebase frame 480,022 applied after the release and before the
// stream resumes at 480,020. Its frame belongs to the restarted counts, so it acts at combined frame 480,022
// and not at the first frame, although it lies within half an epoch behind frame 80,020.
task automatic case_change_before_first_frame();
  int restart;
  test_name = "change_before_first_frame";
  move_stream(79_990, 80_000, 16);
  wait_for_frame(80_020, 40);
  restart = 480_020;
  @(posedge dp_clk);
  #1;
  dp_rst <= 1'b1;
  stream_on = 1'b0;
  repeat (40) @(posedge dp_clk);
  #1;
  dp_rst <= 1'b0;
  next_frame = restart;
  repeat (8) @(posedge dp_clk);
  #1;
  frame <= FRAME_WIDTH'(restart + TIMEBASE_LEAD);
  @(posedge dp_clk);
  #1;
  apply_schedule(restart + TIMEBASE_LEAD + 10, 16);
  repeat (8) @(posedge dp_clk);
  #1;
  stream_on = 1'b1;
  wait_for_frame(480_033, 20);
  expect_integration(-1, 480_022, 10, "change applied before the first frame after dp_rst");
  wait_for_frame(480_049, 30);
  expect_integration(0, 480_032, 16, "change applied before the first frame after dp_rst");
endtask

// dp_rst in frame 20,030 with the stream resuming 399,970 frames on, at 420,000. After the first boundary the
// running rule holds again: an anchor written 390,000 frames behind the stream is waited for, although it lies
// between frame 20,030 and the stream, and one 294,350 frames behind is stepped.
task automatic case_restart_rule_ends();
  stamp_t ended, later;
  int change_at, second_at;
  test_name = "restart_rule_ends";
  move_stream(19_990, 20_000, 16);
  wait_for_frame(20_030, 40);
  move_stream(420_000, 420_010, 16);
  wait_for_frame(420_030, 30);

  // anchor more than half an epoch behind
  set_schedule_from_frame(-390_000, 64, change_at);
  wait_for_frame(wrap(change_at + 1), 4);
  read_held_stamp(ended);
  wait_for_frame(wrap(change_at + 150), 160);
  read_held_stamp(later);
  check(later.number == ended.number && later.first_frame == ended.first_frame,
        $sformatf("anchor 390,000 frames behind frame %0d taken as passed: integration %0d from frame %0d published",
                  change_at, later.number, later.first_frame));

  // anchor less than half an epoch behind
  set_schedule_from_frame(50 - 4_600 * 64, 64, second_at);
  wait_for_frame(wrap(second_at + 51), 60);
  expect_integration(-1, second_at, 50, "anchor 294,350 frames behind the stream");
  wait_for_frame(wrap(second_at + 115), 70);
  expect_integration(4_600, wrap(second_at + 50), 64, "anchor 294,350 frames behind the stream");
endtask

// dp_rst in frame P, a grid point, with the stream resuming one frame behind P at length 64 and two frames
// behind at length 1,024, both outside the one-length band. The stream's reach from P then covers every grid
// point, so the grid is stepped once round the epoch to the first point after the stream. At each wrap the
// grid moves 24 frames at length 64 and 664 frames at length 1,024.
task automatic case_restart_behind_last_frame();
  int     lengths [2] = '{64, 1_024};
  int     lasts   [2] = '{2_576, 3_024};                           // grid points 9 and 1
  int     behinds [2] = '{1, 2};
  int     firsts  [2] = '{2_664, 3_688};
  longint numbers [2] = '{9_776, 612};
  test_name = "restart_behind_last_frame";
  foreach (lengths[i]) begin
    int restart;
    restart = lasts[i] - behinds[i];
    move_stream(1_990, 2_000, lengths[i]);
    wait_for_frame(lasts[i], lasts[i] - 2_000 + 4);
    pulse_dp_reset(40, wrap(restart - next_frame));
    wait_for_frame(firsts[i] + lengths[i] + 1, firsts[i] - restart + lengths[i] + 40);
    expect_integration(numbers[i], firsts[i], lengths[i],
                       $sformatf("length %0d, restart at %0d, %0d behind frame %0d", lengths[i], restart,
                                 behinds[i], lasts[i]));
  end
endtask

// Running rule at half an epoch. An anchor exactly 312,500 frames behind the change frame is taken as ahead
// and waited for, so the -1 integration runs until the next change. One 312,499 frames behind has passed and
// the grid is stepped from it to frame f + 77 (grid point 4,884).
task automatic case_half_epoch_running();
  int first_at, second_at;
  test_name = "half_epoch_running";
  set_schedule_from_frame(-312_500, 64, first_at);
  wait_for_frame(wrap(first_at + 150), 160);
  set_schedule_from_frame(-312_499, 64, second_at);
  wait_for_frame(wrap(second_at + 1), 4);
  expect_integration(-1, first_at, wrap(second_at - first_at), "anchor 312,500 frames behind the change");
  wait_for_frame(wrap(second_at + 77 + 65), 150);
  expect_integration(4_884, wrap(second_at + 77), 64, "anchor 312,499 frames behind the change");
endtask

// Restart rule at half an epoch. A change met by dp_rst in frame P, the stream resuming at P + 10. An anchor
// exactly 312,500 frames behind P lies as far ahead of P, beyond the stream's reach, so it is waited for until
// a later change ends the -1 integration. One 312,499 frames behind P has passed and the grid is stepped from
// it to frame P + 77 (grid point 4,884).
task automatic case_half_epoch_after_restart();
  int change_at, ending_at, last;
  test_name = "half_epoch_after_restart";

  // exactly half an epoch
  set_schedule_from_frame(-TIMEBASE_LEAD - 312_500, 64, change_at);
  last = wrap(change_at - TIMEBASE_LEAD);
  repeat (14) @(posedge dp_clk);
  pulse_dp_reset(200, 10);
  wait_for_frame(wrap(last + 160), 160);
  set_schedule_from_frame(20, 16, ending_at);
  wait_for_frame(wrap(ending_at + 1), 4);
  expect_integration(-1, wrap(last + 10), wrap(ending_at - last - 10), "anchor 312,500 frames behind P");

  // a frame inside
  wait_for_frame(wrap(ending_at + 40), 40);
  set_schedule_from_frame(-TIMEBASE_LEAD - 312_499, 64, change_at);
  last = wrap(change_at - TIMEBASE_LEAD);
  repeat (14) @(posedge dp_clk);
  pulse_dp_reset(200, 10);
  wait_for_frame(wrap(last + 78), 80);
  expect_integration(-1, wrap(last + 10), 67, "anchor 312,499 frames behind P");
  wait_for_frame(wrap(last + 77 + 65), 70);
  expect_integration(4_884, wrap(last + 77), 64, "anchor 312,499 frames behind P");
endtask

// Moves the timebase frame for the clock in which a change of length 16 is applied, in frame d of the stream.
task automatic move_timebase_and_apply(input int behind_decided, input int anchor_offset, output int decided);
  wait (cb_valid && cb_channel == 8'd2);
  @(posedge dp_clk);
  #1;
  decided = int'(cb_frame);
  frame <= FRAME_WIDTH'(wrap(decided - behind_decided));
  @(posedge dp_clk);
  #1;
  apply_schedule(wrap(decided + anchor_offset), 16);
  @(posedge dp_clk);
  #1;
  frame <= FRAME_WIDTH'(wrap(decided + TIMEBASE_LEAD));
endtask

// Lateness of a change at half an epoch. A change whose frame lies exactly 312,500 frames behind the decided
// frame d is not late and waits for its frame while the grid runs on. One 312,499 frames behind takes effect
// at the next frame start, d + 1, and its anchor is d + 20.
task automatic case_half_epoch_change_late();
  stamp_t earlier, later;
  int     decided;
  test_name = "half_epoch_change_late";

  // exactly half an epoch
  read_held_stamp(earlier);
  move_timebase_and_apply(312_500, 20, decided);
  wait_for_frame(wrap(decided + 30), 32);
  read_held_stamp(later);
  check(later.number == earlier.number && later.first_frame == earlier.first_frame,
        $sformatf("change 312,500 frames behind frame %0d taken as late: integration %0d from frame %0d published",
                  decided, later.number, later.first_frame));

  // a frame inside
  move_timebase_and_apply(312_499, 20, decided);
  wait_for_frame(wrap(decided + 21), 24);
  expect_integration(-1, wrap(decided + 1), 19, "change 312,499 frames behind the decided frame");
  wait_for_frame(wrap(decided + 37), 20);
  expect_integration(0, wrap(decided + 20), 16, "change 312,499 frames behind the decided frame");
endtask

task automatic run_cases();
  case_basic();
  case_hold_over_boundary();
  case_back_to_back_reads();
  case_reset_cpu_request();
  case_reset_dp_response();
  case_reset_dp_request();
  case_reset_dp_hold();
  case_unheld_dump_across_reset();
  case_read_across_swap();
  case_reset_dp_swap();
  case_short_frames();
  case_schedule_change();
  case_schedule_change_in_reset();
  case_schedule_change_across_restart();
  case_epoch_wrap();
  case_restart_past_half_epoch();
  case_restart_sweep();
  case_restart_change_anchor_passed();
  case_restart_change_anchor_ahead();
  case_change_before_first_frame();
  case_restart_rule_ends();
  case_restart_behind_last_frame();
  case_half_epoch_running();
  case_half_epoch_after_restart();
  case_half_epoch_change_late();
endtask
