// output_link looped back into link_rx: time tags, beam data, the idle reserved link, and the release
// timing across resets of dp_clk and out_clk.
module tb_output_link;
  import fsc_pkg::*;
  import link_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SECOND = 48_128;                        // scaled second, a multiple of 64 and of 256
  localparam int BEAM_LAG = 20;                          // slots from beam time to its write
  localparam int DP_HALF = 4165;
  localparam int OUT_HALF = 3332;

  // CLOCKS AND RESETS
  logic dp_clk = 1'b0;
  logic out_clk = 1'b0;
  logic dp_rst = 1'b1;
  logic out_rst = 1'b1;

  always #(DP_HALF) dp_clk = ~dp_clk;
  always #(OUT_HALF) out_clk = ~out_clk;

  // TIMEBASE
  logic        pps = 1'b0;
  bit          pps_manual = 1'b0;                        // the PPS move cases drive pps_level instead
  bit          pps_level = 1'b0;
  logic        sample_stb;
  logic [25:0] sec_count;
  logic [26:0] epoch_count;
  logic [31:0] free_count;
  logic        frame_stb;
  logic        superframe_stb;
  logic [19:0] frame;
  logic        time_valid;
  logic [25:0] link_due;
  longint      dp_clocks = 0;

  always @(posedge dp_clk) begin
    dp_clocks <= dp_clocks + 1;
    pps <= pps_manual ? pps_level : (dp_clocks % (3 * SECOND)) >= 100 && (dp_clocks % (3 * SECOND)) < 140;
  end

  timebase #(.SECOND(SECOND), .DUE_LATENCY(LATENCY + LINK_LATENCY)) timebase (
    .dp_clk, .dp_rst, .pps, .epoch_write(1'b0), .epoch_second(2'd0), .sample_stb, .sec_count, .epoch_count,
    .free_count, .frame_stb, .superframe_stb, .frame, .time_valid, .link_due, .pps_second(), .pps_seconds(),
    .pps_missing_count(), .pps_early_count()
  );

  // BEAM SOURCE
  function automatic logic [15:0] beam_of(input logic [31:0] time_value);
    logic [31:0] mixed;
    mixed = time_value * 32'd2246822519;
    return mixed[31:16] ^ 16'hc3a5;
  endfunction

  // After each reset the source holds a stale time, as the synthesis bank does, until it marks a sample valid.
  logic [31:0] beam_time;
  logic [15:0] beam_sample;
  logic        beam_valid;
  int          valid_wait;

  always_ff @(posedge dp_clk)
    if (dp_rst) valid_wait <= 200;
    else if (sample_stb && valid_wait != 0) valid_wait <= valid_wait - 1;

  assign beam_valid = valid_wait == 0;
  assign beam_time = beam_valid ? free_count - 32'(BEAM_LAG) : 32'h7fff_0000;
  assign beam_sample = beam_of(beam_time);

  // OUTPUT LINK
  logic [5:0]  beam_q, aux_q;
  logic        status_sending;
  logic [15:0] cut_count;

  output_link #(.SECOND(SECOND)) dut (.*);

  // LOOPBACK RECEIVERS
  // The receivers' sample due runs LATENCY + LINK_LATENCY behind the timebase, so a sample tagged n is
  // presented at sec_count n + LATENCY + LINK_LATENCY, LINK_LATENCY slots after its release.
  logic [15:0] rx_sample [2];
  logic        rx_valid [2];
  logic        rx_locked [2], rx_aligned [2];
  logic [15:0] rx_crc_errors [2];
  logic [5:0]  looped [2];
  logic [5:0]  delayed [2];

  logic beam_locked, beam_aligned;

  assign beam_locked = rx_locked[0];
  assign beam_aligned = rx_aligned[0];
  assign looped[0] = beam_q;
  assign looped[1] = aux_q;

  for (genvar link = 0; link < 2; link++) begin : receiver
    logic [2:0] loadn, move, direction, cflag;
    for (genvar l = 0; l < LANES; l++) begin : lane
      delay_model delay (
        .clk(out_clk), .data_in(looped[link][2 * l +: 2]), .loadn(loadn[l]), .move(move[l]),
        .direction(direction[l]), .cflag(cflag[l]), .data_out(delayed[link][2 * l +: 2])
      );
    end
    link_rx #(.SECOND(SECOND)) rx (
      .link_clk(out_clk), .link_rst(out_rst), .link_q(delayed[link]), .delay_loadn(loadn), .delay_move(move),
      .delay_direction(direction), .delay_cflag(cflag), .dp_clk, .dp_rst, .sample_stb, .link_due,
      .time_valid, .rx_sample(rx_sample[link]), .rx_valid(rx_valid[link]), .status_clock_alive(), .status_trained(),
      .status_locked(rx_locked[link]), .status_aligned(rx_aligned[link]), .status_source_locked(), .lane_tap(),
      .event_clock_lost(), .event_lock_lost(), .event_mismatch(), .event_overflow(), .event_underflow(),
      .event_idle(), .crc_error_count(rx_crc_errors[link]), .code_error_count(), .alignment_count()
    );
  end

  // DECODED LINKS
  // Each link is decoded into superframes by a receiver that takes its symbol boundary from every K28.5 on lane
  // 0, so a superframe is seen wherever the framer starts it. A superframe is whole when every symbol is a
  // valid code, the control columns are in order and the check byte matches. Times are kept in ns.
  logic [9:0]  symbol_table [1024];                      // {known, control, value}

  initial begin
    logic [10:0] coded;
    for (int s = 0; s < 1024; s++) symbol_table[s] = '0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int v = 0; v < 256; v++) begin
        coded = tb_link_pkg::encode(8'(v), 1'b0, rd[0]);
        symbol_table[coded[9:0]] = {1'b1, 1'b0, 8'(v)};
      end
      coded = tb_link_pkg::encode(tb_link_pkg::K28_5, 1'b1, rd[0]);
      symbol_table[coded[9:0]] = {1'b1, 1'b1, tb_link_pkg::K28_5};
      coded = tb_link_pkg::encode(tb_link_pkg::K28_1, 1'b1, rd[0]);
      symbol_table[coded[9:0]] = {1'b1, 1'b1, tb_link_pkg::K28_1};
    end
  end

  function automatic bit is_k28_5(input logic [9:0] symbol);
    return symbol_table[symbol] == {1'b1, 1'b1, tb_link_pkg::K28_5};
  endfunction

  bit  recording = 1'b0;
  real start_at [2][$];                                  // every K28.5 that starts a superframe
  bit  start_whole [2][$];
  int  start_count [2][$];                               // count field of a whole superframe

  for (genvar link = 0; link < 2; link++) begin : scan
    logic [9:0]      history [3];
    bit              open = 1'b0;
    bit              clean;
    int              bits;
    int              column;
    int              frame_index;
    logic [7:0][7:0] control;
    logic [9:0]      entry;

    always @(posedge out_clk)
      for (int b = 0; b < 2; b++) begin
        for (int l = 0; l < 3; l++) history[l] = {history[l][8:0], looped[link][2 * l + b]};
        if (is_k28_5(history[0])) begin
          if (open && recording) begin
            start_whole[link].push_back(1'b0);
            start_count[link].push_back(-1);
          end
          open = recording;
          if (open) start_at[link].push_back($realtime / 1000.0);
          clean = 1'b1;
          bits = 0;
          column = 0;
          frame_index = 0;
        end else if (open) begin
          bits++;
          if (bits == 10) begin
            bits = 0;
            column++;
            if (column == 9) begin
              column = 0;
              frame_index++;
            end
            entry = symbol_table[history[0]];
            if (column == 0 && entry != {1'b1, 1'b1, tb_link_pkg::K28_1}) clean = 1'b0;
            if (column != 0 && entry[9:8] != 2'b10) clean = 1'b0;
          end
        end
        if (open && bits == 0) begin
          for (int l = 1; l < 3; l++) begin
            entry = symbol_table[history[l]];
            if (entry[9:8] != 2'b10) clean = 1'b0;
            if (column == 0) control[2 * frame_index + l - 1] = entry[7:0];
          end
          if (frame_index == 3 && column == 8) begin
            clean &= tb_link_pkg::crc8(control, 7) == control[7];
            start_whole[link].push_back(clean);
            start_count[link].push_back(clean ? int'({control[3][1:0], control[2], control[1], control[0]}) : -1);
            open = 1'b0;
          end
        end
      end
  end

  // RELEASED SLOTS
  // Every strobe with time is logged with its counts, so that a superframe start can be traced back to the
  // slot that released it.
  localparam int SLOT_LOG = 1 << 15;

  real slot_at [SLOT_LOG];
  int  slot_second_count [SLOT_LOG];
  int  slot_epoch_count [SLOT_LOG];
  int  slots_logged = 0;

  always @(posedge dp_clk)
    if (!dp_rst && sample_stb && time_valid) begin
      slot_at[slots_logged % SLOT_LOG] = $realtime / 1000.0;
      slot_second_count[slots_logged % SLOT_LOG] = int'(sec_count);
      slot_epoch_count[slots_logged % SLOT_LOG] = int'(epoch_count);
      slots_logged++;
    end

  // SCOREBOARD
  // A valid received sample at sec_count S is the beam sample released at S - LINK_LATENCY.
  logic [31:0] free_at [8192];
  int errors = 0;
  int valid_samples = 0;
  int aux_valid = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("%0t ERROR %s", $time, message);
  endtask

  always @(posedge dp_clk) begin
    if (!dp_rst && sample_stb && time_valid) begin
      free_at[sec_count % 8192] <= free_count;
      if (rx_valid[0]) begin
        logic [31:0] released;
        logic [15:0] expected;
        released = free_at[(32'(sec_count) + 8192 - LINK_LATENCY) % 8192];
        expected = beam_of(released - 32'(OUTPUT_DELAY));
        if (rx_sample[0] != expected) fail($sformatf("beam at sec_count %0d is %h, expected %h", sec_count,
                                                     rx_sample[0], expected));
        valid_samples++;
      end
      if (rx_valid[1]) aux_valid++;
    end
  end

  // RELEASE TO WIRE TIMING
  // Time from a superframe's first release to its first pop into the framer, which must not change.
  longint release_time [32];
  longint delay_min = 64'h7fffffffffffffff;
  longint delay_max = 0;
  int     rephases = 0;

  always @(posedge dp_clk) begin
    if (dut.release_write && !dp_rst && !dut.crossing_full && dut.release_start)
      release_time[dut.write_pointer] <= $time;
  end

  always @(posedge out_clk) begin
    if (!out_rst && dut.pop && dut.head_meta[16] && dut.sending) begin
      longint delay;
      delay = $time - release_time[dut.read_pointer];
      if (delay < delay_min) delay_min = delay;
      if (delay > delay_max) delay_max = delay;
    end
    if (dut.rephase && !dut.out_reset) rephases++;
  end

  // HELPERS
  task automatic wait_us(input int microseconds);
    repeat (microseconds * 120) @(posedge dp_clk);
  endtask

  // Waits until a condition holds, failing after a limit
  `define WAIT_FOR(what, condition, limit_us) \
    fork \
      begin \
        wait (condition); \
      end \
      begin \
        wait_us(limit_us); \
        fail($sformatf("timeout waiting for %s", what)); \
      end \
    join_any \
    disable fork;

  task automatic expect_beam(input string step, input int microseconds);
    int valid_before;
    logic [15:0] beam_crc_before, aux_crc_before;
    valid_before = valid_samples;
    beam_crc_before = rx_crc_errors[0];
    aux_crc_before = rx_crc_errors[1];
    wait_us(microseconds);
    if (valid_samples - valid_before < microseconds * 40 - 2)
      fail($sformatf("%s: %0d valid beam samples in %0d us", step, valid_samples - valid_before, microseconds));
    if (rx_crc_errors[0] != beam_crc_before || rx_crc_errors[1] != aux_crc_before)
      fail($sformatf("%s: check byte errors on a clean loop, beam %0d to %0d, reserved %0d to %0d", step,
                     beam_crc_before, rx_crc_errors[0], aux_crc_before, rx_crc_errors[1]));
    if (!rx_locked[1] || rx_aligned[1]) fail($sformatf("%s: reserved link not locked, or aligned", step));
    $display("%0t %s: %0d valid beam samples, release to framer %0d to %0d ps, %0d rephases", $time, step,
             valid_samples - valid_before, delay_min, delay_max, rephases);
  endtask

  // PPS MOVE
  task automatic pps_pulse();
    pps_level = 1'b1;
    repeat (40) @(posedge dp_clk);
    pps_level = 1'b0;
  endtask

  function automatic real now_ns();
    return $realtime / 1000.0;
  endfunction

  // Slot nearest a time, or -1 if none lies within 10 ns
  function automatic int slot_near(input real at);
    int best = -1;
    real best_distance = 10.0;
    for (int n = slots_logged - 1; n >= 0 && n > slots_logged - SLOT_LOG; n--) begin
      real distance = slot_at[n % SLOT_LOG] - at;
      if (distance < -100.0) break;
      if (distance < 0.0) distance = -distance;
      if (distance <= best_distance) begin
        best = n;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // Latest slot at or before a time that released a given sec_count, or -1
  function automatic int slot_of_count(input real latest, input int count);
    for (int n = slots_logged - 1; n >= 0 && n > slots_logged - SLOT_LOG; n--) begin
      if (slot_at[n % SLOT_LOG] < latest - 20.0e3) break;
      if (slot_at[n % SLOT_LOG] <= latest && slot_second_count[n % SLOT_LOG] == count) return n;
    end
    return -1;
  endfunction

  function automatic int tag_of(input int count);
    return (count + SECOND - LATENCY % SECOND) % SECOND;
  endfunction

  task automatic check_move(input int trial, input int link, input real window_end, input real restart_at,
                            input int restart_slot);
    string name = $sformatf("trial %0d, %s link", trial, link == 0 ? "beam" : "reserved");
    real   wire_delay = -1.0;
    int    first_grid;
    int    cuts = 0;
    int    last_cut = -1;
    int    first_new = -1;
    int    slot;
    int    off_grid = 0;
    int    last_phase;

    // Release to wire delay, from the whole superframes before the restart
    foreach (start_whole[link][i]) begin
      real delay;
      if (!start_whole[link][i] || start_at[link][i] > restart_at) continue;
      slot = slot_of_count(start_at[link][i], (start_count[link][i] + LATENCY) % SECOND);
      if (slot < 0) continue;
      delay = start_at[link][i] - slot_at[slot % SLOT_LOG];
      if (wire_delay < 0.0) wire_delay = delay;
      else if (delay > wire_delay + 8.0 || delay < wire_delay - 8.0)
        fail($sformatf("%s: release to wire delay %.1f ns, %.1f ns before", name, delay, wire_delay));
    end
    if (wire_delay < 0.0) begin
      fail($sformatf("%s: no whole superframe before the restart", name));
      return;
    end

    first_grid = slot_epoch_count[restart_slot % SLOT_LOG];
    first_grid = first_grid + (48 - first_grid % 48) % 48;
    foreach (start_at[link][i]) begin
      if (start_at[link][i] > window_end - 1.5e3 || i >= start_whole[link].size()) break;
      slot = slot_near(start_at[link][i] - wire_delay);
      if (slot < 0) begin
        off_grid++;
        fail($sformatf("%s: superframe at %.1f ns from no released slot", name, start_at[link][i]));
      end else if (slot_epoch_count[slot % SLOT_LOG] % 48 != 0) begin
        off_grid++;
        fail($sformatf("%s: superframe at %.1f ns from a slot with epoch_count %0d, %0d modulo 48", name,
                       start_at[link][i], slot_epoch_count[slot % SLOT_LOG],
                       slot_epoch_count[slot % SLOT_LOG] % 48));
      end
      if (!start_whole[link][i]) begin
        cuts++;
        last_cut = i;
      end else if (slot >= 0 && start_count[link][i] != tag_of(slot_second_count[slot % SLOT_LOG])) begin
        fail($sformatf("%s: superframe count %0d released at sec_count %0d", name, start_count[link][i],
                       slot_second_count[slot % SLOT_LOG]));
      end
      if (first_new < 0 && slot >= restart_slot) first_new = i;
    end

    $display("%0t %s: restart in second %0d at epoch_count %0d after sec_count %0d, %0d superframes, %0d cut, %0d %s",
             $time, name, slot_epoch_count[restart_slot % SLOT_LOG] / SECOND, slot_epoch_count[restart_slot % SLOT_LOG],
             slot_second_count[(restart_slot - 1) % SLOT_LOG], start_at[link].size(), cuts, off_grid,
             $sformatf("off the grid, release to wire %.1f ns", wire_delay));

    // A superframe that had been on the wire for a while and still had samples to send is in flight and must
    // be cut. Near a superframe boundary the move may come before the next start reaches the framer, and then
    // no superframe is cut.
    last_phase = slot_epoch_count[(restart_slot - 1) % SLOT_LOG] % 48;
    if (last_phase >= 12 && last_phase <= 40 ? cuts != 1 : cuts > 1)
      fail($sformatf("%s: %0d superframes cut, the restart after %0d samples of a superframe", name, cuts,
                     last_phase + 1));
    if (first_new < 0) begin
      fail($sformatf("%s: no superframe from the new grid", name));
    end else begin
      slot = slot_near(start_at[link][first_new] - wire_delay);
      if (slot_epoch_count[slot % SLOT_LOG] != first_grid)
        fail($sformatf("%s: first superframe after the restart from epoch_count %0d, the first grid slot is %0d",
                       name, slot_epoch_count[slot % SLOT_LOG], first_grid));
      if (cuts > 0 && last_cut != first_new - 1)
        fail($sformatf("%s: superframe %0d of the window cut, the first of the new grid is %0d", name, last_cut,
                       first_new));
      if (first_new > 0 && slot_near(start_at[link][first_new - 1] - wire_delay) >= restart_slot)
        fail($sformatf("%s: superframe %0d after the restart comes before the first of the new grid", name,
                       first_new - 1));
    end
    if (cuts > 1 || off_grid != 0 || first_new < 0 || (cuts > 0 && last_cut != first_new - 1))
      foreach (start_at[link][i])
        if (start_at[link][i] > restart_at - 3.0e3 && start_at[link][i] < restart_at + 3.0e3 &&
            i < start_whole[link].size()) begin
          slot = slot_near(start_at[link][i] - wire_delay);
          $display("  superframe %0d at %.1f ns (restart at %.1f ns): %s, released at epoch_count %0d, sec_count %0d",
                   i, start_at[link][i], restart_at, start_whole[link][i] ? "whole" : "cut",
                   slot < 0 ? -1 : slot_epoch_count[slot % SLOT_LOG],
                   slot < 0 ? -1 : slot_second_count[slot % SLOT_LOG]);
        end
  endtask

  task automatic pps_move(input int trial, input int phase);
    real restart_at;
    int  restart_slot;

    pps_manual = 1'b1;
    @(posedge dp_clk);
    dp_rst = 1'b1;
    repeat (3) @(posedge dp_clk);
    dp_rst = 1'b0;
    wait_us(10);
    pps_pulse();
    `WAIT_FOR("time after the PPS", time_valid, 10)
    wait_us(20);

    for (int link = 0; link < 2; link++) begin
      start_at[link].delete();
      start_whole[link].delete();
      start_count[link].delete();
    end
    recording = 1'b1;
    wait_us(50);
    if (trial > 0) #(trial * 5_311ps);
    pps_pulse();
    wait_us(77);
    do @(posedge dp_clk); while (!(sample_stb && time_valid && epoch_count % 48 == 27'(phase)));
    restart_at = now_ns();
    pps_pulse();
    wait_us(30);
    recording = 1'b0;

    restart_slot = -1;
    for (int n = slots_logged - 1; n > slots_logged - SLOT_LOG && slot_at[n % SLOT_LOG] > restart_at; n--)
      if (slot_second_count[n % SLOT_LOG] == 0) restart_slot = n;
    if (restart_slot < 0) begin
      fail($sformatf("trial %0d: the counts did not restart at the second misplaced PPS", trial));
      return;
    end
    for (int link = 0; link < 2; link++) check_move(trial, link, now_ns(), restart_at, restart_slot);
  endtask

  int rephases_before;
  int cuts_before;

  initial begin
    #100ns;
    dp_rst = 1'b0;
    out_rst = 1'b0;
    `WAIT_FOR("time_valid", time_valid, 50)
    `WAIT_FOR("beam sending", status_sending, 50)
    `WAIT_FOR("beam receiver lock", beam_locked, 3000)
    `WAIT_FOR("beam receiver alignment", beam_aligned, 50)
    wait_us(1);
    expect_beam("first lock", 100);
    if (aux_valid != 0) fail("reserved link carried samples");

    // OUT_CLK RESET ALONE, MID-TRAFFIC
    @(posedge out_clk);
    out_rst = 1'b1;
    repeat (3) @(posedge out_clk);
    out_rst = 1'b0;
    `WAIT_FOR("beam after out_rst", status_sending, 50)
    `WAIT_FOR("receiver after out_rst", beam_aligned, 3000)
    wait_us(1);
    expect_beam("after out_rst", 100);

    // DP_CLK RESET ALONE, MID-TRAFFIC: THE BEAM RESUMES AT THE NEXT PPS IN THE SAME PHASE
    // The release stops for the rest of the second, so the superframe on the wire is cut once.
    rephases_before = rephases;
    cuts_before = cut_count;
    @(posedge dp_clk);
    dp_rst = 1'b1;
    repeat (3) @(posedge dp_clk);
    dp_rst = 1'b0;
    if (rx_valid[0]) fail("receiver valid in the first cycle after dp_rst");
    `WAIT_FOR("cut after dp_rst", !status_sending, 10)
    if (cut_count != 16'(cuts_before + 1))
      fail($sformatf("%0d superframes cut by dp_rst, expected one", cut_count - 16'(cuts_before)));
    `WAIT_FOR("time after dp_rst", time_valid, 2000)
    `WAIT_FOR("beam after dp_rst", status_sending, 100)
    `WAIT_FOR("receiver after dp_rst", beam_aligned, 100)
    wait_us(1);
    expect_beam("after dp_rst", 100);
    if (rephases != rephases_before) fail("superframe phase moved across dp_rst");
    if (delay_max - delay_min > 2 * OUT_HALF) fail("release to framer delay changed");
    if (aux_valid != 0) fail("reserved link carried samples");

    // DP_CLK RESET WITH OUT_RST, AS THE DEVICE SHELL RAISES THEM: THE FRAMERS REPHASE TO THE SAME TIMING
    @(posedge dp_clk);
    dp_rst = 1'b1;
    out_rst = 1'b1;
    repeat (3) @(posedge dp_clk);
    dp_rst = 1'b0;
    repeat (10) @(posedge out_clk);
    out_rst = 1'b0;
    `WAIT_FOR("time after dp_rst and out_rst", time_valid, 2000)
    `WAIT_FOR("beam after dp_rst and out_rst", status_sending, 100)
    `WAIT_FOR("receiver after dp_rst and out_rst", beam_aligned, 3000)
    wait_us(1);
    expect_beam("after dp_rst and out_rst", 100);
    if (delay_max - delay_min > 2 * OUT_HALF) fail("release to framer delay changed");

    // PPS MOVE
    // After dp_rst a PPS starts the counts, an edge about 70 us later is ignored and one about 77 us after that
    // restarts them. On each link only the superframe in flight may be cut, and the next superframe must start
    // at the first released slot of the new grid. Each trial restarts two seconds of the epoch on, so the first
    // three, which restart in the middle of a superframe, cover every second of the epoch. The fourth restarts
    // just after a superframe's first sample.
    pps_move(0, 18);
    pps_move(1, 24);
    pps_move(2, 30);
    pps_move(3, 1);

    $display("tb_output_link: %0d valid beam samples, cuts %0d, release to framer %0d to %0d ps, %0d errors",
             valid_samples, cut_count, delay_min, delay_max, errors);
    if (errors != 0) $fatal(1, "tb_output_link FAIL");
    $display("tb_output_link PASS");
    $finish;
  end

endmodule
