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
// second frame start after the stream resumes.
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
  change_pending = 1'b1;
  change_late = 1'b0;
  change_frame = int'(frame);
  change_anchor = anchor;
  change_length = 8;
  integration_anchor <= FRAME_WIDTH'(anchor);
  integration_length <= 18'd8;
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
    change_pending = 1'b1;
    change_late = 1'b0;
    change_frame = change_at;
    change_anchor = anchor;
    change_length = length;
    integration_anchor <= FRAME_WIDTH'(anchor);
    integration_length <= 18'(length);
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
  change_pending = 1'b1;
  change_late = 1'b0;
  change_frame = EPOCH - 38;
  change_anchor = anchor;
  change_length = 16;
  integration_anchor <= FRAME_WIDTH'(anchor);
  integration_length <= 18'd16;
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
endtask
