// Sweep of PPS restarts across every dp_clk position of a superframe, checked at the framer inputs.
module tb_output_relock;
  import fsc_pkg::*;
  import link_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SECOND = 48_128;                        // scaled second, 32 modulo 48
  localparam int BEAM_LAG = 20;                          // slots from beam time to its write
  localparam int DP_HALF = 4165;
  localparam int OUT_HALF = 3332;
  localparam int POSITIONS = 3 * SAMPLES_PER_SUPERFRAME; // dp_clk cycles in a superframe

  // CLOCKS AND RESETS
  logic dp_clk = 1'b0;
  logic out_clk = 1'b0;
  logic dp_rst = 1'b1;
  logic out_rst = 1'b1;

  always #(DP_HALF) dp_clk = ~dp_clk;
  always #(OUT_HALF) out_clk = ~out_clk;

  // TIMEBASE
  logic        pps = 1'b0;
  logic        sample_stb;
  logic [25:0] sec_count;
  logic [26:0] epoch_count;
  logic [31:0] free_count;
  logic        frame_stb;
  logic        superframe_stb;
  logic [19:0] frame;
  logic        time_valid;
  logic [25:0] link_due;
  logic [1:0]  pps_second;

  timebase #(.SECOND(SECOND)) timebase (
    .dp_clk, .dp_rst, .pps, .epoch_write(1'b0), .epoch_second(2'd0), .sample_stb, .sec_count, .epoch_count,
    .free_count, .frame_stb, .superframe_stb, .frame, .time_valid, .link_due, .pps_second, .pps_seconds(),
    .pps_missing_count(), .pps_early_count()
  );

  // BEAM SOURCE
  function automatic logic [15:0] beam_of(input logic [31:0] time_value);
    logic [31:0] mixed;
    mixed = time_value * 32'd2246822519;
    return mixed[31:16] ^ 16'hc3a5;
  endfunction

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

  // RELEASED SLOTS
  localparam int SLOT_LOG = 1 << 14;

  longint slot_at [SLOT_LOG];
  int     slot_second_count [SLOT_LOG];
  int     slot_epoch_count [SLOT_LOG];
  int     slot_free_count [SLOT_LOG];
  int     slots_logged = 0;

  always @(posedge dp_clk)
    if (!dp_rst && sample_stb && time_valid) begin
      slot_at[slots_logged % SLOT_LOG] = $time;
      slot_second_count[slots_logged % SLOT_LOG] = int'(sec_count);
      slot_epoch_count[slots_logged % SLOT_LOG] = int'(epoch_count);
      slot_free_count[slots_logged % SLOT_LOG] = int'(free_count);
      slots_logged++;
    end

  // SUPERFRAMES AT THE FRAMER INPUTS
  // Each link's columns are parsed from every K28.5. A superframe is whole when it has 36 columns in order, no
  // invalid code and a matching check byte. Columns outside a superframe are kept as a gap ahead of the next.
  longint      sf_at [2][$];                             // load time of the K28.5 column
  int          sf_columns [2][$];
  bit          sf_whole [2][$];
  bit          sf_ordered [2][$];                        // control columns in place, invalid codes only at the end
  bit          sf_crc_inverted [2][$];
  int          sf_first_corrupt [2][$];                 // first sample column with an invalid code
  int          sf_count [2][$];
  bit          sf_valid [2][$];
  bit          sf_time [2][$];
  int          sf_gap [2][$];                            // columns between the previous superframe and this one
  bit          sf_gap_clean [2][$];                      // and all of them invalid codes
  int          sf_first_sample [2][$];
  int          sf_good_samples [2][$];                   // samples in columns without an invalid code
  logic [15:0] sample_log [2][$];

  for (genvar link = 0; link < 2; link++) begin : parse
    logic [7:0] column_byte [LANES];
    logic       column_corrupt;
    bit         open = 1'b0;
    bit         seen_start = 1'b0;
    int         columns;
    int         corrupt_columns;
    int         first_corrupt;
    bit         ordered;
    int         gap = 0;
    bit         gap_clean = 1'b1;
    longint     at;
    logic [7:0] control_bytes [8];
    logic [7:0] data_bytes [96];
    int         good_bytes;
    bit         broken;
    longint     last_load = -1;
    bit         closed_last = 1'b0;

    if (link == 0) begin : beam
      assign column_byte = dut.beam_byte;
      assign column_corrupt = dut.corrupt;
    end else begin : reserved
      assign column_byte = dut.aux_byte;
      assign column_corrupt = dut.aux_corrupt;
    end

    task automatic close();
      logic [7:0] crc;
      crc = 8'd0;
      for (int i = 0; i < 7; i++) crc = crc8(crc, control_bytes[i]);
      sf_at[link].push_back(at);
      sf_columns[link].push_back(columns);
      sf_ordered[link].push_back(ordered);
      sf_whole[link].push_back(ordered && !broken && columns == 36 && corrupt_columns == 0 && crc == control_bytes[7]);
      sf_crc_inverted[link].push_back(columns == 36 && crc == ~control_bytes[7]);
      sf_first_corrupt[link].push_back(first_corrupt);
      sf_count[link].push_back(int'({control_bytes[3][1:0], control_bytes[2], control_bytes[1], control_bytes[0]}));
      sf_valid[link].push_back(control_bytes[3][7]);
      sf_time[link].push_back(control_bytes[4][0]);
      sf_first_sample[link].push_back(sample_log[link].size());
      sf_good_samples[link].push_back(good_bytes / 2);
      for (int n = 0; n < 48; n++) sample_log[link].push_back({data_bytes[2 * n], data_bytes[2 * n + 1]});
      open = 1'b0;
    endtask

    always @(posedge out_clk)
      if (!dut.out_reset && dut.load) begin
        // A load that does not come five clocks after the last one breaks the symbol before it on the wire, so
        // that superframe is not whole.
        if (last_load >= 0 && $time - last_load != 5 * 2 * OUT_HALF) begin
          if (open) broken = 1'b1;
          else if (closed_last) sf_whole[link][sf_whole[link].size() - 1] = 1'b0;
        end
        last_load = $time;
        closed_last = 1'b0;

        if (open && columns % 9 == 0 && !dut.control && column_corrupt) close();

        if (dut.control && column_byte[0] == K28_5 && !column_corrupt) begin
          if (open) close();
          sf_gap[link].push_back(gap);
          sf_gap_clean[link].push_back(gap_clean);
          gap = 0;
          gap_clean = 1'b1;
          seen_start = 1'b1;
          open = 1'b1;
          at = $time;
          columns = 1;
          corrupt_columns = 0;
          first_corrupt = 36;
          ordered = 1'b1;
          broken = 1'b0;
          good_bytes = 0;
          for (int i = 0; i < 8; i++) control_bytes[i] = 8'hxx;
          for (int i = 0; i < 96; i++) data_bytes[i] = 8'hxx;
          control_bytes[0] = column_byte[1];
          control_bytes[1] = column_byte[2];
        end else if (!open) begin
          if (seen_start) begin
            gap++;
            if (!column_corrupt || dut.control) gap_clean = 1'b0;
          end
        end else begin
          if (columns % 9 == 0) begin
            if (!dut.control || column_byte[0] != K28_1 || column_corrupt) ordered = 1'b0;
            control_bytes[2 * (columns / 9)] = column_byte[1];
            control_bytes[2 * (columns / 9) + 1] = column_byte[2];
          end else if (dut.control) begin
            ordered = 1'b0;
          end else if (column_corrupt) begin
            if (corrupt_columns == 0) first_corrupt = columns;
            corrupt_columns++;
          end else begin
            if (corrupt_columns != 0) ordered = 1'b0;
            for (int l = 0; l < LANES; l++)
              data_bytes[(columns / 9) * 24 + (columns % 9 - 1) * 3 + l] = column_byte[l];
            good_bytes += 3;
          end
          columns++;
          if (columns == 36) begin
            close();
            closed_last = 1'b1;
          end
        end
      end
  end

  // SCOREBOARD
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 400) $display("%0t ERROR %s", $time, message);
  endtask

  longint wire_delay = -1;                               // K28.5 load less the release of its start slot
  longint delay_low = 0;
  longint delay_high = 0;
  int     checked [2] = '{0, 0};
  int     last_slot [2] = '{-1, -1};

  // Slot released within 12 ns of a time, or -1. Slots are 25 ns apart.
  function automatic int slot_near(input longint at);
    for (int n = slots_logged - 1; n >= 0 && n > slots_logged - SLOT_LOG; n--) begin
      longint distance = slot_at[n % SLOT_LOG] - at;
      if (distance < -12_000) break;
      if (distance <= 12_000) return n;
    end
    return -1;
  endfunction

  function automatic int tag_of(input int count);
    return (count + SECOND - LATENCY % SECOND) % SECOND;
  endfunction

  // The release to framer delay, from the first whole beam superframe after the source is valid
  task automatic calibrate();
    for (int i = 0; i < sf_at[0].size(); i++) begin
      if (!sf_whole[0][i] || !sf_valid[0][i]) continue;
      for (int n = slots_logged - 1; n >= 0 && n > slots_logged - SLOT_LOG; n--)
        if (slot_at[n % SLOT_LOG] < sf_at[0][i] && slot_second_count[n % SLOT_LOG] == (sf_count[0][i] + LATENCY) % SECOND)
        begin
          wire_delay = sf_at[0][i] - slot_at[n % SLOT_LOG];
          $display("release to framer %0d ps", wire_delay);
          return;
        end
    end
    fail("no whole valid beam superframe to time the release against");
  endtask

  // Whole superframe: count field, flags and every sample against the slots that released it
  task automatic check_whole(input int link, input int i, input int slot, input string name);
    if (sf_count[link][i] != tag_of(slot_second_count[slot % SLOT_LOG]))
      fail($sformatf("%s: count %0d released at sec_count %0d", name, sf_count[link][i],
                     slot_second_count[slot % SLOT_LOG]));
    if (sf_valid[link][i] != (link == 0) || !sf_time[link][i])
      fail($sformatf("%s: data-valid %0d, time %0d", name, sf_valid[link][i], sf_time[link][i]));
  endtask

  task automatic check_samples(input int link, input int i, input int slot, input string name);
    int wrong = 0;
    for (int n = 0; n < sf_good_samples[link][i]; n++) begin
      logic [15:0] expected;
      expected = link == 0 ? beam_of(32'(slot_free_count[slot % SLOT_LOG] + n) - 32'(OUTPUT_DELAY)) : 16'd0;
      if (sample_log[link][sf_first_sample[link][i] + n] !== expected) wrong++;
    end
    if (wrong != 0) fail($sformatf("%s: %0d of %0d samples wrong", name, wrong, sf_good_samples[link][i]));
  endtask

  // Superframes of one link closed since the last check. restart_slot is the first slot of the new counts, or
  // beyond the log when no restart is being checked.
  task automatic check_link(input int link, input int restart_slot, input int samples_before, input int second,
                            output int cuts);
    string prefix = $sformatf("%s link", link == 0 ? "beam" : "reserved");
    int    first_grid = -1;
    int    first_new = -1;
    int    cut_index = -1;
    int    last_old = -1;
    int    done;

    cuts = 0;
    for (int n = restart_slot; n < slots_logged; n++)
      if (slot_epoch_count[n % SLOT_LOG] % 48 == 0) begin
        first_grid = n;
        break;
      end

    done = sf_at[link].size();
    for (int i = checked[link]; i < done; i++) begin
      string name = $sformatf("%s superframe at %0d ps", prefix, sf_at[link][i]);
      int    slot = slot_near(sf_at[link][i] - wire_delay);
      bit    is_new;

      if (slot < 0) begin
        fail($sformatf("%s: from no released slot", name));
        last_slot[link] = -1;
        continue;
      end
      if (slot_epoch_count[slot % SLOT_LOG] % 48 != 0)
        fail($sformatf("%s: released at epoch_count %0d, %0d modulo 48", name, slot_epoch_count[slot % SLOT_LOG],
                       slot_epoch_count[slot % SLOT_LOG] % 48));
      if (sf_at[link][i] - wire_delay - slot_at[slot % SLOT_LOG] < delay_low)
        delay_low = sf_at[link][i] - wire_delay - slot_at[slot % SLOT_LOG];
      if (sf_at[link][i] - wire_delay - slot_at[slot % SLOT_LOG] > delay_high)
        delay_high = sf_at[link][i] - wire_delay - slot_at[slot % SLOT_LOG];

      is_new = slot >= restart_slot;
      if (is_new && first_new < 0) begin
        first_new = i;
        if (slot != first_grid)
          fail($sformatf("%s: first of the new counts from epoch_count %0d, the first grid slot is %0d", name,
                         slot_epoch_count[slot % SLOT_LOG], first_grid < 0 ? -1 : slot_epoch_count[first_grid % SLOT_LOG]));
      end else if (last_slot[link] >= 0 && slot != last_slot[link] + 48) begin
        fail($sformatf("%s: %0d slots after the superframe before it", name, slot - last_slot[link]));
      end
      if (!is_new) last_old = i;
      last_slot[link] = slot;

      if (sf_gap[link][i] != 0 && i != first_new)
        fail($sformatf("%s: %0d columns ahead of it outside a superframe", name, sf_gap[link][i]));
      if (!sf_gap_clean[link][i])
        fail($sformatf("%s: a column ahead of it outside a superframe is not an invalid code", name));

      if (sf_whole[link][i]) begin
        check_whole(link, i, slot, name);
        check_samples(link, i, slot, name);
      end else begin
        cuts++;
        cut_index = i;
        if (is_new) fail($sformatf("%s: cut, and from the new counts", name));
        // The check byte is inverted when the cut comes before frame 3, and sent as it was otherwise
        if (!sf_ordered[link][i] || (sf_columns[link][i] == 36 && sf_first_corrupt[link][i] < 27
                                     && !sf_crc_inverted[link][i]))
          fail($sformatf("%s: cut with %0d columns, invalid codes from column %0d, check byte %s", name,
                         sf_columns[link][i], sf_first_corrupt[link][i],
                         sf_crc_inverted[link][i] ? "inverted" : "not inverted"));
        check_samples(link, i, slot, name);
      end
    end
    checked[link] = done;

    if (restart_slot >= slots_logged) begin
      if (cuts != 0) fail($sformatf("%s: %0d superframes cut with no restart", prefix, cuts));
      return;
    end

    // A superframe with 2 to 47 samples released before the restart is cut. In second 0 the new start comes
    // at once, so it can take the schedule before the column 0 of a superframe with one sample released, and
    // it cuts one released whole if that is still being sent.
    if (first_new < 0) fail($sformatf("%s: no superframe of the new counts", prefix));
    if (second == 0 && (samples_before == 1 || samples_before == 48) ? cuts > 1
        : samples_before < 48 ? cuts != 1 : cuts != 0)
      fail($sformatf("%s: %0d superframes cut, %0d samples of the one in flight released in second %0d", prefix,
                     cuts, samples_before, second));
    if (cuts != 0 && cut_index != last_old)
      fail($sformatf("%s: the cut superframe is not the last of the old counts", prefix));
    if (first_new >= 0 && last_old >= 0 && last_old != first_new - 1)
      fail($sformatf("%s: a superframe of the old counts after the first of the new", prefix));
  endtask

  // STIMULUS
  task automatic wait_us(input int microseconds);
    repeat (microseconds * 120) @(posedge dp_clk);
  endtask

  task automatic pps_pulse();
    pps <= 1'b1;
    repeat (40) @(posedge dp_clk);
    pps <= 1'b0;
  endtask

  int restarts_in_second [3] = '{0, 0, 0};
  int hidden_cuts = 0;                                   // cut_count rose with no beam superframe cut
  int uncounted_cuts = 0;                                // a beam superframe cut with no rise of cut_count
  int superframes_checked = 0;
  int failed_restarts = 0;

  // The second PPS lands position dp_clk cycles after the strobe of a superframe's first sample
  task automatic restart(input int index, input int position);
    int restart_slot;
    int samples_before;
    int second;
    int cuts [2];
    int cuts_counted;
    int slots_before;
    int errors_before;
    longint fall_at;
    logic [15:0] count_before;

    pps_pulse();
    wait_us(3);
    do @(posedge dp_clk); while (!(sample_stb && time_valid && epoch_count % 48 == 0));
    repeat (position) @(posedge dp_clk);
    count_before = cut_count;
    errors_before = errors;
    slots_before = slots_logged;
    fork
      pps_pulse();
      begin
        fall_at = -1;
        for (int c = 0; c < 20 && fall_at < 0; c++) begin
          @(posedge dp_clk);
          #1;
          if (!time_valid) fall_at = $time;
        end
      end
    join
    if (fall_at < 0) begin
      fail($sformatf("restart %0d: time_valid did not fall at the second misplaced PPS", index));
      wait_us(6);
      return;
    end
    wait (time_valid);
    wait_us(6);
    restart_slot = slots_before;
    while (restart_slot < slots_logged && slot_at[restart_slot % SLOT_LOG] <= fall_at) restart_slot++;

    samples_before = slot_epoch_count[(restart_slot - 1) % SLOT_LOG] % 48 + 1;
    second = slot_epoch_count[restart_slot % SLOT_LOG] / SECOND;
    if (slot_second_count[restart_slot % SLOT_LOG] != 0)
      fail($sformatf("restart %0d: the counts did not restart at the second misplaced PPS", index));
    if (slot_epoch_count[restart_slot % SLOT_LOG] % SECOND != 0 || second != int'(pps_second))
      fail($sformatf("restart %0d: new counts at epoch_count %0d in second %0d", index,
                     slot_epoch_count[restart_slot % SLOT_LOG], pps_second));
    restarts_in_second[second % 3]++;
    for (int link = 0; link < 2; link++) check_link(link, restart_slot, samples_before, second, cuts[link]);
    if (errors != errors_before) failed_restarts++;
    cuts_counted = int'(cut_count - count_before);
    if (cuts_counted > cuts[0]) hidden_cuts++;
    if (cuts_counted < cuts[0]) uncounted_cuts++;
    if ($test$plusargs("verbose") || cuts_counted != cuts[0])
      $display("restart %0d at position %0d, second %0d, %0d samples released: cut %0d and %0d, cut_count +%0d",
               index, position, second, samples_before, cuts[0], cuts[1], cuts_counted);
  endtask

  int first_position;
  int positions;
  int step;

  initial begin
    if (!$value$plusargs("first=%d", first_position)) first_position = 0;
    if (!$value$plusargs("positions=%d", positions)) positions = POSITIONS;
    if (!$value$plusargs("step=%d", step)) step = 1;

    #100ns;
    dp_rst = 1'b0;
    out_rst = 1'b0;
    wait_us(2);
    pps_pulse();
    wait (time_valid);
    wait_us(40);
    calibrate();
    checked[0] = sf_at[0].size() - 4;
    checked[1] = sf_at[1].size() - 4;
    wait_us(5);
    for (int link = 0; link < 2; link++) begin
      int cuts;
      check_link(link, 1 << 30, 48, 0, cuts);
    end

    // Three restarts at each position, so that each position meets the three seconds of the epoch
    for (int p = 0; p < positions; p++)
      for (int r = 0; r < 3; r++) restart(3 * p + r, (first_position + p * step) % POSITIONS);

    superframes_checked = checked[0] + checked[1];
    $display("tb_output_relock: %0d restarts (%0d, %0d, %0d in seconds 0, 1, 2), %0d failed, %0d superframes, %s",
             3 * positions, restarts_in_second[0], restarts_in_second[1], restarts_in_second[2], failed_restarts,
             superframes_checked, $sformatf("%0d cut_count rises with no visible cut, %0d cuts not counted, %s",
                                            hidden_cuts, uncounted_cuts,
                                            $sformatf("start delay spread %0d to %0d ps, %0d errors", delay_low,
                                                      delay_high, errors)));
    if (restarts_in_second[0] == 0 || restarts_in_second[1] == 0 || restarts_in_second[2] == 0)
      fail("a second of the epoch had no restart");
    if (errors != 0) $fatal(1, "tb_output_relock FAIL");
    $display("tb_output_relock PASS");
    $finish;
  end

endmodule
