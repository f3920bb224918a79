// Self-checking testbench of the corner turn and combiner with bank swaps, admissions and resets.
`timescale 1ps/1ps

module tb_combiner_path;
  import fsc_pkg::*;

  localparam time DP_PERIOD   = 8332;
  localparam time CPU_PERIOD  = 16674;     // not a multiple of DP_PERIOD, so the clock phases drift
  localparam time GUARD       = 300;       // a toggle this close to a dp_clk edge may be seen either side
  localparam int  FIRST_FRAME = 624_990;   // crosses the epoch wrap
  localparam int  FRAME_LEAD  = 2;         // timebase frame less the frame the banks are writing

  // CLOCKS AND RESETS
  logic dp_clk  = 1'b0;
  logic cpu_clk = 1'b0;
  logic dp_rst  = 1'b1;
  logic cpu_rst = 1'b1;

  always #(DP_PERIOD / 2) dp_clk = !dp_clk;
  always #(CPU_PERIOD / 2) cpu_clk = !cpu_clk;

  // DEVICE UNDER TEST
  logic [BANKS-1:0]                  an_valid = '0;
  logic [BANKS-1:0]                  an_antenna;
  logic [BANKS-1:0][7:0]             an_position;
  logic [BANKS-1:0][FRAME_WIDTH-1:0] an_frame;
  logic [BANKS-1:0]                  an_frame_valid;
  logic [BANKS-1:0][15:0]            an_data;
  logic                              ct_valid;
  logic [7:0]                        ct_channel;
  logic [FRAME_WIDTH-1:0]            ct_frame;
  logic [ANTENNAS-1:0]               ct_valid_mask;
  logic [ANTENNAS-1:0][15:0]         ct_data;
  logic                              frame_stb = 1'b0;
  logic [FRAME_WIDTH-1:0]            frame = '0;
  logic [ANTENNAS-1:0]               admit_mask = '0;
  logic [ANTENNAS-1:0]               admit_drop;
  logic [ANTENNAS-1:0]               frame_valid_mask;
  logic [ANTENNAS-1:0]               frame_member_mask;
  logic                              weight_request = 1'b0;
  logic                              weight_write = 1'b0;
  logic [17:0]                       weight_address = '0;
  logic [31:0]                       weight_write_data = '0;
  logic                              weight_acknowledge;
  logic [31:0]                       weight_read_data;
  logic                              weight_refused;
  logic                              weight_commit_request = 1'b0;
  logic                              weight_commit_pending;
  logic                              weight_active_bank;
  logic                              cb_valid;
  logic [7:0]                        cb_channel;
  logic [FRAME_WIDTH-1:0]            cb_frame;
  logic [ANTENNAS-1:0][15:0]         cb_y;
  logic [2*Z_WIDTH-1:0]              cb_z;
  logic [ANTENNAS-1:0]               cb_member;
  logic [ANTENNAS-1:0]               cb_valid_mask;

  // REGISTER BLOCK'S COMMIT
  // As in the register block, the commit toggle is synchronized, captured and applied at the next frame_stb,
  // which pulses weight_swap.
  logic weight_swap = 1'b0;
  logic swap_toggle = 1'b0;
  logic swap_meta = 1'b0;
  logic swap_sync = 1'b0;
  logic swap_seen = 1'b0;
  logic swap_captured = 1'b0;

  always @(posedge cpu_clk)
    if (weight_commit_request && !cpu_rst && !weight_commit_pending) swap_toggle <= !swap_toggle;

  always @(posedge dp_clk) begin
    swap_meta <= swap_toggle;
    swap_sync <= swap_meta;
    if (swap_sync != swap_seen && !swap_captured) swap_captured <= 1'b1;
    weight_swap <= 1'b0;
    if (swap_captured && frame_stb && !dp_rst) begin
      weight_swap   <= 1'b1;
      swap_captured <= 1'b0;
      swap_seen     <= !swap_seen;
    end
  end

  logic frame_dropped;

  corner_turn u_corner_turn (.*);
  combiner u_combiner (.*);

  // RESULT COUNTERS
  bit checking = 1'b0;
  int errors = 0;
  int ct_checked = 0;
  int cb_checked = 0;
  int frames_checked = 0;
  int swaps = 0;
  int refusals = 0;
  int drops = 0;
  int boundary [3];       // swaps whose request reached dp_clk one clock before, in, or one after the deciding clock

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // REFERENCE DATA
  logic [15:0]         x_store [8][ANTENNAS][CHANNELS];
  logic [ANTENNAS-1:0] mask_store [8];
  logic [ANTENNAS-1:0] member_store [8];
  int                  bank_store [8];
  logic [17:0]         weight_model [ANTENNAS][1024];

  function automatic logic [7:0] random_byte();
    logic [7:0] value = 8'($urandom);
    if ($urandom_range(15) == 0)
      value = $urandom_range(1) != 0 ? 8'h80 : 8'h7f;
    return value;
  endfunction

  function automatic logic [17:0] random_weight();
    logic [8:0] re = 9'($urandom);
    logic [8:0] im = 9'($urandom);
    if ($urandom_range(15) == 0) re = 9'h100;
    if ($urandom_range(15) == 0) im = 9'h100;
    return {re, im};
  endfunction

  function automatic int frame_after(input int value, input int count);
    return (value + count) % FRAMES_PER_EPOCH;
  endfunction

  function automatic bit frame_reached(input int value, input int target);
    int difference = value - target;
    if (difference < 0) difference += FRAMES_PER_EPOCH;
    return difference < FRAMES_PER_EPOCH / 2;
  endfunction

  // REGISTER BLOCK MODEL
  // Applied admissions change at a frame_stb and drops clear the mask at once, as the register block does.
  // A weight swap request toggled on cpu_clk at time tc is scheduled by the first frame_stb whose clock
  // starts two dp_clk edges after the first edge that follows tc.
  logic [ANTENNAS-1:0] admission_set = '0;
  logic [ANTENNAS-1:0] admission_clear = '0;
  int                  admission_frame = -1;
  logic [ANTENNAS-1:0] admit_record [8];
  bit                  request_open = 1'b0;
  time                 request_edge;       // first dp_clk edge after the toggle
  bit                  armed = 1'b0;
  int                  armed_frame;
  int                  model_bank = 0;
  int                  timebase_frame = FIRST_FRAME + FRAME_LEAD - 1;
  logic [ANTENNAS-1:0] expected_drops [$];
  time                 last_frame_stb;
  bit                  armed_over_reset = 1'b0;   // a dp_rst met the armed swap, the next frame takes it
  int                  frame_jump = 0;            // frames skipped at the next frame start

  // ANALYSIS BANK STIMULUS AND TIMEBASE
  // Every 576 clocks each bank gives antenna 0's 256 points and then antenna 1's in bit-reversed order,
  // and a frame is written only if its slot 0 was outside reset. The timebase is two frames ahead of the
  // banks. The testbench drives and samples on the falling edges, so that no input races the rising edge
  // that samples it.
  int  slot = 575;
  int  frame_number = FIRST_FRAME - 1;
  bit  emitting = 1'b0;
  bit  all_valid = 1'b1;

  always @(negedge dp_clk) begin
    logic [7:0] position;
    int antenna;

    frame_stb = 1'b0;
    if (slot == 575) begin
      slot = 0;
      frame_number = frame_after(frame_number, 1 + frame_jump);
      frame_jump = 0;
      timebase_frame = frame_after(frame_number, FRAME_LEAD);
      for (int i = 0; i < ANTENNAS; i++)
        for (int k = 0; k < CHANNELS; k++)
          x_store[frame_number % 8][i][k] = {random_byte(), random_byte()};
      mask_store[frame_number % 8] = all_valid || $urandom_range(3) != 0 ? '1 : 6'($urandom);
      emitting = !dp_rst;
      if (!dp_rst) begin
        frame_stb = 1'b1;
        frame = FRAME_WIDTH'(timebase_frame);
        last_frame_stb = $time;
        if (admission_frame == timebase_frame) begin
          admit_mask = (admit_mask | admission_set) & ~admission_clear;
          admission_frame = -1;
        end
        admit_record[timebase_frame % 8] = admit_mask;
        foreach (expected_drops[n])
          admit_record[timebase_frame % 8] &= ~expected_drops[n];
        if (request_open && !armed && $time - DP_PERIOD / 2 >= request_edge + 2 * DP_PERIOD) begin
          armed = 1'b1;
          armed_frame = timebase_frame;
          request_open = 1'b0;
          if ($time - DP_PERIOD / 2 <= request_edge + 3 * DP_PERIOD)
            boundary[($time - DP_PERIOD / 2 - request_edge - 2 * DP_PERIOD) / DP_PERIOD + 1]++;
        end else if (request_open && !armed && $time - DP_PERIOD / 2 + DP_PERIOD == request_edge + 2 * DP_PERIOD) begin
          boundary[0]++;
        end
      end
    end else begin
      slot++;
    end
    if (dp_rst)
      emitting = 1'b0;

    for (int b = 0; b < BANKS; b++) begin
      position = 8'(slot % 256);
      antenna  = (2 * b + slot / 256) % ANTENNAS;
      an_valid[b]       = emitting && slot < 512;
      an_antenna[b]     = 1'(slot / 256);
      an_position[b]    = position;
      an_frame[b]       = FRAME_WIDTH'(frame_number);
      an_frame_valid[b] = mask_store[frame_number % 8][antenna];
      an_data[b]        = x_store[frame_number % 8][antenna][bitrev8(position)];
    end
  end

  // CHANNEL STREAM CHECK AND COMBINED FRAME MODEL
  int                  ct_expected_channel = -1;
  time                 last_ct_start = 0;
  int                  last_ct_frame = 0;
  logic [ANTENNAS-1:0] previous_valid;
  bit                  previous_known = 1'b0;

  always @(negedge dp_clk) begin
    logic [ANTENNAS-1:0] mask, fall;

    if (dp_rst) begin
      ct_expected_channel = -1;
      previous_known = 1'b0;
    end
    if (ct_valid && !dp_rst) begin
      if (ct_channel == 8'd0) begin
        if (ct_expected_channel > 0)
          fail($sformatf("corner turn frame ended at channel %0d", ct_expected_channel - 1));
        last_ct_start = $time;
        last_ct_frame = int'(ct_frame);

        // frame start in the combiner
        mask = mask_store[ct_frame % 8];
        fall = previous_known ? previous_valid & ~mask : '0;
        if (armed && (armed_over_reset || frame_reached(int'(ct_frame), armed_frame))) begin
          armed = 1'b0;
          armed_over_reset = 1'b0;
          model_bank = 1 - model_bank;
          swaps++;
        end
        bank_store[ct_frame % 8] = model_bank;
        member_store[ct_frame % 8] = admit_record[ct_frame % 8] & mask;
        if (fall != '0) begin
          for (int n = 0; n < 8; n++)
            admit_record[n] &= ~fall;
          expected_drops.push_back(fall);
        end
        previous_valid = mask;
        previous_known = 1'b1;
      end else if (ct_expected_channel != int'(ct_channel)) begin
        fail($sformatf("corner turn channel %0d, expected %0d", ct_channel, ct_expected_channel));
      end
      ct_expected_channel = (int'(ct_channel) + 1) % 256;

      if (ct_valid_mask != mask_store[ct_frame % 8])
        fail($sformatf("corner turn frame %0d mask %b, expected %b", ct_frame, ct_valid_mask,
                       mask_store[ct_frame % 8]));
      for (int i = 0; i < ANTENNAS; i++)
        if (ct_data[i] !== x_store[ct_frame % 8][i][ct_channel])
          fail($sformatf("corner turn frame %0d channel %0d antenna %0d: %h, expected %h", ct_frame,
                         ct_channel, i, ct_data[i], x_store[ct_frame % 8][i][ct_channel]));
      ct_checked++;
    end
  end

  // DROPS
  // The register block clears the applied mask on admit_drop.
  always @(negedge dp_clk)
    if (admit_drop != '0) begin
      if (expected_drops.size() == 0 || expected_drops[0] != admit_drop)
        fail($sformatf("admit_drop %b, expected %b", admit_drop,
                       expected_drops.size() == 0 ? 6'b0 : expected_drops[0]));
      if (expected_drops.size() != 0)
        void'(expected_drops.pop_front());
      admit_mask &= ~admit_drop;
      drops++;
    end

  // COMBINER REFERENCE
  function automatic logic [7:0] round_saturate(input int value);
    int rounded = (value + 64) >>> 7;
    if (rounded > 127) return 8'h7f;
    if (rounded < -128) return 8'h80;
    return 8'(rounded);
  endfunction

  function automatic logic [15:0] weighted(input logic [17:0] weight, input logic [15:0] sample);
    int wr = int'(signed'(weight[17:9]));
    int wi = int'(signed'(weight[8:0]));
    int xr = int'(signed'(sample[15:8]));
    int xi = int'(signed'(sample[7:0]));
    return {round_saturate(wr * xr - wi * xi), round_saturate(wr * xi + wi * xr)};
  endfunction

  // COMBINED STREAM CHECK
  int cb_expected_channel = -1;

  always @(negedge dp_clk) begin
    logic [15:0] expected_y;
    logic [ANTENNAS-1:0] member;
    int z_re, z_im, bank;
    bit check;

    check = 1'b0;
    if (dp_rst)
      cb_expected_channel = -1;
    if (cb_valid && !dp_rst && checking) begin
      if (cb_channel == 8'd0) begin
        if (cb_expected_channel > 0)
          fail($sformatf("combiner frame ended at channel %0d", cb_expected_channel - 1));
        frames_checked++;
        check = 1'b1;
      end else if (cb_expected_channel >= 0) begin
        if (cb_expected_channel != int'(cb_channel))
          fail($sformatf("combiner channel %0d, expected %0d", cb_channel, cb_expected_channel));
        check = 1'b1;
      end
      cb_expected_channel = check ? (int'(cb_channel) + 1) % 256 : -1;
    end

    if (check) begin
      member = member_store[cb_frame % 8];
      bank   = bank_store[cb_frame % 8];
      if (cb_valid_mask != mask_store[cb_frame % 8] || cb_member != member)
        fail($sformatf("combiner frame %0d member %b mask %b, expected %b %b", cb_frame, cb_member,
                       cb_valid_mask, member, mask_store[cb_frame % 8]));
      if (cb_channel == 8'd5 && (frame_member_mask != member || frame_valid_mask != mask_store[cb_frame % 8]))
        fail($sformatf("frame masks %b %b, expected %b %b", frame_member_mask, frame_valid_mask, member,
                       mask_store[cb_frame % 8]));
      z_re = 0;
      z_im = 0;
      for (int i = 0; i < ANTENNAS; i++) begin
        expected_y = weighted(weight_model[i][256 * bank + int'(cb_channel)], x_store[cb_frame % 8][i][cb_channel]);
        if (cb_y[i] !== expected_y)
          fail($sformatf("combiner frame %0d channel %0d antenna %0d: y %h, expected %h from bank %0d",
                         cb_frame, cb_channel, i, cb_y[i], expected_y, bank));
        if (member[i]) begin
          z_re += int'(signed'(expected_y[15:8]));
          z_im += int'(signed'(expected_y[7:0]));
        end
      end
      if (cb_z !== {11'(z_re), 11'(z_im)})
        fail($sformatf("combiner frame %0d channel %0d z %h, expected %h", cb_frame, cb_channel, cb_z,
                       {11'(z_re), 11'(z_im)}));
      cb_checked++;
    end
  end

  // SWAP ACKNOWLEDGE
  // When pending falls on cpu_clk, the active bank must already show the new bank.
  logic pending_seen = 1'b0;

  always @(negedge cpu_clk) begin
    if (pending_seen && !weight_commit_pending && int'(weight_active_bank) != model_bank)
      fail($sformatf("active bank %0d as pending clears, expected %0d", weight_active_bank, model_bank));
    pending_seen = weight_commit_pending;
  end

  // WEIGHT WINDOW
  task automatic weight_access(input logic write, input logic [17:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output logic refused);
    int wait_clocks = 0;
    @(negedge cpu_clk);
    weight_request    = 1'b1;
    weight_write      = write;
    weight_address    = address;
    weight_write_data = data;
    do begin
      @(negedge cpu_clk);
      wait_clocks++;
    end while (!weight_acknowledge && wait_clocks < 20);
    if (!weight_acknowledge)
      fail($sformatf("no acknowledge at address %h", address));
    if (wait_clocks != 3)
      fail($sformatf("acknowledge in clock %0d of the access", wait_clocks + 1));
    read_data = weight_read_data;
    refused   = weight_refused;
    weight_request = 1'b0;
  endtask

  // Writes a weight and checks the refusal rule: rows of the active bank and every row while a swap is
  // pending are refused.
  task automatic write_weight(input int antenna, input int row, input logic [17:0] weight);
    logic [31:0] read_data;
    logic refused;
    bit expect_refused;
    @(negedge cpu_clk);
    expect_refused = weight_commit_pending || (row < 512 && row / 256 == int'(weight_active_bank));
    weight_access(1'b1, 18'h10000 + 18'(1024 * antenna + row), {14'd0, weight}, read_data, refused);
    if (read_data !== '0)
      fail($sformatf("write to antenna %0d row %0d returned data %h", antenna, row, read_data));
    if (refused !== expect_refused)
      fail($sformatf("write to antenna %0d row %0d refused %b, expected %b", antenna, row, refused,
                     expect_refused));
    if (expect_refused)
      refusals++;
    else
      weight_model[antenna][row] = weight;
  endtask

  task automatic check_weight(input int antenna, input int row);
    logic [31:0] value;
    logic refused;
    weight_access(1'b0, 18'h10000 + 18'(1024 * antenna + row), '0, value, refused);
    if (value !== {14'd0, weight_model[antenna][row]} || refused)
      fail($sformatf("read back antenna %0d row %0d: %h, expected %h", antenna, row, value,
                     weight_model[antenna][row]));
  endtask

  task automatic write_shadow(input int count);
    for (int n = 0; n < count; n++)
      write_weight($urandom_range(ANTENNAS - 1), 256 * (1 - int'(weight_active_bank)) + $urandom_range(255),
                   random_weight());
  endtask

  // SWAP REQUESTS
  function automatic time next_dp_edge(input time moment);
    time edge_time = DP_PERIOD / 2;
    if (moment >= DP_PERIOD / 2)
      edge_time = DP_PERIOD / 2 + ((moment - DP_PERIOD / 2) / DP_PERIOD + 1) * DP_PERIOD;
    return edge_time;
  endfunction

  // Requests a swap on the first cpu_clk edge at or after target whose toggle is clear of every dp_clk
  // edge by GUARD, so the model knows the clock in which dp_clk sees it.
  task automatic request_swap(input time target);
    time toggle_time;
    while (weight_commit_pending) @(negedge cpu_clk);
    @(negedge cpu_clk);
    forever begin
      toggle_time = $time + CPU_PERIOD / 2;
      if (toggle_time >= target && next_dp_edge(toggle_time) - toggle_time > GUARD
          && toggle_time - (next_dp_edge(toggle_time) - DP_PERIOD) > GUARD)
        break;
      @(negedge cpu_clk);
    end
    weight_commit_request = 1'b1;
    @(negedge cpu_clk);
    weight_commit_request = 1'b0;
    request_open = 1'b1;
    request_edge = next_dp_edge(toggle_time);
  endtask

  task automatic wait_swap_done();
    int clocks = 0;
    while ((weight_commit_pending || request_open || armed) && clocks < 6 * 576) begin
      @(negedge dp_clk);
      clocks++;
    end
    if (weight_commit_pending)
      fail("swap still pending after six frames");
    repeat (8) @(negedge cpu_clk);
  endtask

  task automatic admit(input logic [ANTENNAS-1:0] set, input logic [ANTENNAS-1:0] clear, input int ahead);
    @(negedge dp_clk);
    admission_set   = set;
    admission_clear = clear;
    admission_frame = frame_after(timebase_frame, ahead);
  endtask

  task automatic wait_channel(input int channel);
    @(negedge dp_clk);
    while (!(ct_valid && int'(ct_channel) == channel)) @(negedge dp_clk);
  endtask

  task automatic wait_frames(input int count);
    repeat (count * 576) @(negedge dp_clk);
  endtask

  // SWAP ACROSS dp_rst
  // A swap is requested just after a frame_stb, so that the next one, of frame f, applies it. dp_rst is raised
  // a quarter clock after the falling edge offset + 1 clocks after that frame_stb, so at offset 0 it is high at
  // the rising edge where the weight table takes weight_swap. A swap armed when dp_rst rises must be taken by
  // the first combined frame after the release, whatever its number, and one that dp_rst stopped before frame f
  // is applied at the first frame_stb after the release. The timebase restarts jump frames on.
  task automatic swap_across_reset(input int offset, input int hold_clocks, input int jump,
                                   input logic [ANTENNAS-1:0] set, input logic [ANTENNAS-1:0] clear);
    time applying;
    time reset_at;
    int  swaps_before;
    if (weight_commit_pending) begin
      fail($sformatf("dp_rst %0d clocks from weight_swap: the last swap is still pending", offset));
      return;
    end
    wait_frames(1);
    write_shadow(10);
    @(negedge dp_clk);
    while (!frame_stb) @(negedge dp_clk);
    if (set != '0 || clear != '0) admit(set, clear, 1);
    request_swap($time);
    applying = last_frame_stb + 576 * DP_PERIOD;
    if ($time >= applying) fail("swap requested too late for the next frame_stb");
    reset_at = offset >= -1 ? applying + time'(1 + offset) * DP_PERIOD : applying - time'(-1 - offset) * DP_PERIOD;
    while ($time < reset_at) @(negedge dp_clk);
    #(DP_PERIOD / 4);
    if (offset == 0 && !weight_swap) fail("weight_swap low in the clock of the dp_rst at offset 0");
    dp_rst = 1'b1;
    if (offset < 0 && armed) begin
      armed = 1'b0;
      request_open = 1'b1;
    end
    if (armed) armed_over_reset = 1'b1;
    frame_jump = jump;
    swaps_before = swaps;
    repeat (hold_clocks) @(negedge dp_clk);
    dp_rst = 1'b0;
    wait_swap_done();
    if (swaps != swaps_before + 1 || int'(weight_active_bank) != model_bank)
      fail($sformatf("dp_rst %0d clocks from weight_swap: %0d swaps, active bank %0d, expected %0d", offset,
                     swaps - swaps_before, weight_active_bank, model_bank));
  endtask

  // SEQUENCE
  initial begin
    int seed;
    time frame_start;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (10) @(negedge cpu_clk);
    dp_rst  = 1'b0;
    cpu_rst = 1'b0;
    @(negedge cpu_clk);

    // load the shadow bank, swap to it, admit every antenna and load the other bank
    for (int i = 0; i < ANTENNAS; i++)
      for (int row = 256; row < 512; row++)
        write_weight(i, row, random_weight());
    admit('1, '0, 1);
    request_swap($time);
    wait_swap_done();
    for (int i = 0; i < ANTENNAS; i++)
      for (int row = 0; row < 256; row++)
        write_weight(i, row, random_weight());
    for (int n = 0; n < 64; n++)
      check_weight($urandom_range(ANTENNAS - 1), $urandom_range(639));
    wait_frames(2);
    checking = 1'b1;
    wait_frames(2);

    // refused writes: the active bank, and the shadow bank while a swap is pending
    for (int n = 0; n < 8; n++)
      write_weight($urandom_range(ANTENNAS - 1), 256 * int'(weight_active_bank) + $urandom_range(255),
                   random_weight());
    request_swap($time);
    write_shadow(6);
    wait_swap_done();
    check_weight(0, 256 * int'(weight_active_bank) + 5);

    // antennas lost and readmitted, with swaps between
    all_valid = 1'b0;
    repeat (6) begin
      wait_channel($urandom_range(255));
      admit(6'($urandom), 6'($urandom) & 6'($urandom), $urandom_range(1, 3));
      request_swap($time + $urandom_range(0, 576) * DP_PERIOD);
      wait_swap_done();
      write_shadow(40);
      wait_frames(1);
    end
    all_valid = 1'b1;
    admit('1, '0, 1);
    wait_frames(3);

    // swap requests swept across the clock that decides the frame_stb, in quarters of a clock
    for (int offset = -12; offset <= 12; offset++) begin
      wait_frames(1);
      frame_start = last_frame_stb + 576 * DP_PERIOD - DP_PERIOD / 2;
      request_swap(frame_start - 3 * DP_PERIOD + time'(offset + 12) * DP_PERIOD / 4 - 3 * DP_PERIOD);
      wait_swap_done();
      write_shadow(10);
    end

    // an odd number of swaps since configuration, then a dp_clk reset in mid-frame
    if (model_bank != 1) begin
      request_swap($time);
      wait_swap_done();
    end
    if (weight_active_bank != 1'b1)
      fail("the swaps before the dp_clk reset are not odd");
    wait_channel(77);
    dp_rst = 1'b1;
    repeat (23) @(negedge dp_clk);
    dp_rst = 1'b0;
    wait_frames(4);

    // cpu_clk reset with an access outstanding, then an access in the first clock after it
    @(negedge cpu_clk);
    weight_request    = 1'b1;
    weight_write      = 1'b1;
    weight_address    = 18'h10000 + 18'(1024 * 3 + 256 * (1 - int'(weight_active_bank)) + 9);
    weight_write_data = {14'd0, weight_model[3][256 * (1 - int'(weight_active_bank)) + 9]};
    @(negedge cpu_clk);
    cpu_rst        = 1'b1;
    weight_request = 1'b0;
    repeat (3) @(negedge cpu_clk);
    if (weight_acknowledge)
      fail("acknowledge during cpu_clk reset");
    repeat (4) @(negedge cpu_clk);
    cpu_rst = 1'b0;
    write_weight(2, 256 * (1 - int'(weight_active_bank)) + 17, random_weight());
    check_weight(2, 256 * (1 - int'(weight_active_bank)) + 17);
    wait_frames(3);

    // cpu_clk reset while a swap is pending: the swap still happens once
    request_swap($time);
    @(negedge cpu_clk);
    cpu_rst = 1'b1;
    repeat (5) @(negedge cpu_clk);
    cpu_rst = 1'b0;
    wait_swap_done();
    wait_frames(2);

    // dp_clk reset with a swap requested, which is taken by the frames after the reset
    request_swap($time);
    repeat (4) @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (3 * 576) @(negedge dp_clk);
    dp_rst = 1'b0;
    wait_swap_done();
    wait_frames(3);

    // dp_rst from three clocks before the clock of weight_swap to three after, the clock itself last
    for (int step = 0; step < 7; step++)
      swap_across_reset(step < 3 ? step - 3 : step < 6 ? step - 2 : 0, 23, 0, '0, '0);

    // A swap and an admit change applied at frame f, dp_rst 15 clocks later, and the timebase restarting just
    // over half an epoch past f: the new weights and mask must act together from the first frame after it.
    swap_across_reset(15, 3 * 576, FRAMES_PER_EPOCH / 2 + 100, 6'b000100, 6'b010001);
    admit('1, '0, 1);
    wait_frames(3);

    if (int'(weight_active_bank) != model_bank)
      fail($sformatf("active bank %0d, expected %0d", weight_active_bank, model_bank));
    if (frames_checked < 60)
      fail($sformatf("only %0d frames checked", frames_checked));
    if (boundary[1] == 0 || boundary[2] == 0 || boundary[0] == 0)
      fail($sformatf("swap requests around the deciding clock: %0d one clock late, %0d in it, %0d one before",
                     boundary[0], boundary[1], boundary[2]));
    $display("channel path: %0d channel reads, %0d combined channels, %0d frames, %0d swaps, %0d refused writes, %0d drops, %0d errors",
             ct_checked, cb_checked, frames_checked, swaps, refusals, drops, errors);
    $display("swap requests that reached dp_clk one clock too late, in the deciding clock and one clock before it: %0d %0d %0d",
             boundary[0], boundary[1], boundary[2]);
    if (errors != 0)
      $fatal(1, "FAIL tb_combiner_path");
    $display("PASS tb_combiner_path");
    $finish;
  end

  initial begin
    #(4_000_000_000);
    $fatal(1, "FAIL tb_combiner_path: time-out");
  end

endmodule
