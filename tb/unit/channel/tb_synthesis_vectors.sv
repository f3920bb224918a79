// Synthesis bank against the model's synthesis vectors, with a dp_clk reset in mid-run.
`timescale 1ps/1ps

module tb_synthesis_vectors #(
  parameter int ALIGNMENT = 1
);
  import fsc_pkg::*;

  localparam time DP_PERIOD  = 8332;
  localparam int  MAX_FRAMES = 32;
  localparam int  LEAD       = 2;        // frames of timebase before the first vector frame
  localparam int  FIR_FRAMES_LAG = 5;    // frames from a frame's number to its last beam sample

  // CLOCK AND RESET
  logic dp_clk = 1'b0;
  logic dp_rst = 1'b1;

  always #(DP_PERIOD / 2) dp_clk = !dp_clk;

  // DEVICE UNDER TEST
  logic                   sample_stb = 1'b0;
  logic                   frame_stb = 1'b0;
  logic [FRAME_WIDTH-1:0] frame = '0;
  logic [26:0]            epoch_count = '0;
  logic [31:0]            free_count = 32'hfff0_0000;   // wraps during the run
  logic                   cb_valid = 1'b0;
  logic [7:0]             cb_channel = '0;
  logic [FRAME_WIDTH-1:0] cb_frame = '0;
  logic [2*Z_WIDTH-1:0]   cb_z = '0;
  logic [ANTENNAS-1:0]    cb_member = '1;
  logic [5:0]             beam_shift_level = '0;
  logic                   beam_valid;
  logic [15:0]            beam_sample;
  logic [31:0]            beam_time;
  logic                   frame_missed;

  synthesis_bank #(.ALIGNMENT(ALIGNMENT)) u_bank (.*, .beam_shift(beam_shift_level));

  // VECTORS
  logic [21:0] z_words [MAX_FRAMES * CHANNELS];
  logic [33:0] w_words [MAX_FRAMES * CHANNELS];
  logic [15:0] beam_words [MAX_FRAMES * FRAME_ADVANCE];
  int          frames, first_frame, beam_shift, first_time, samples;

  task automatic read_vectors();
    int file, value;
    string name, directory;
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "FAIL tb_synthesis_vectors: no +vectors= directory");
    file = $fopen({directory, "/synthesis_params.txt"}, "r");
    if (file == 0)
      $fatal(1, "FAIL tb_synthesis_vectors: cannot open %s/synthesis_params.txt", directory);
    frames = -1;
    first_frame = -1;
    beam_shift = -1;
    first_time = -1;
    samples = -1;
    while ($fscanf(file, "%s %d", name, value) == 2) begin
      if (name == "frames") frames = value;
      if (name == "first_frame") first_frame = value;
      if (name == "beam_shift") beam_shift = value;
      if (name == "first_time") first_time = value;
      if (name == "samples") samples = value;
    end
    $fclose(file);
    if (frames < 1 || frames > MAX_FRAMES || first_frame < 0 || beam_shift < 0 || samples != frames * 192
        || first_time != (192 * first_frame + 191 + ALIGNMENT) % SAMPLES_PER_EPOCH)
      $fatal(1, "FAIL tb_synthesis_vectors: parameters out of range (%0d frames from %0d, shift %0d, first time %0d, %0d samples)",
             frames, first_frame, beam_shift, first_time, samples);
    $readmemh({directory, "/synthesis_z.hex"}, z_words, 0, frames * CHANNELS - 1);
    $readmemh({directory, "/synthesis_w.hex"}, w_words, 0, frames * CHANNELS - 1);
    $readmemh({directory, "/synthesis_beam.hex"}, beam_words, 0, samples - 1);
  endtask

  // TIMEBASE AND SPECTRUM STREAM
  // One sample slot in three clocks from an epoch count that starts LEAD frames before the first vector
  // frame. free_count runs on through resets, epoch_count restarts as at a PPS. Frame m of the vectors
  // comes during timebase frame m + 2, one channel every two clocks from clock 40.
  bit  running = 1'b0;
  int  clock_in_slot = 0;
  int  unwrapped;                        // epoch count of the slot, not wrapped at the epoch
  int  time_offset;                      // free_count less the unwrapped epoch count
  int  stream_clock = 0;
  int  last_stb_slot = 0;

  always @(negedge dp_clk) begin
    int index, f;
    sample_stb = 1'b0;
    frame_stb  = 1'b0;
    cb_valid   = 1'b0;
    if (running) begin
      if (clock_in_slot == 0) begin
        sample_stb  = 1'b1;
        last_stb_slot = unwrapped;
        epoch_count = 27'(unwrapped % SAMPLES_PER_EPOCH);
        frame       = FRAME_WIDTH'((unwrapped / 192) % FRAMES_PER_EPOCH);
        frame_stb   = unwrapped % 192 == 0;
        free_count  = 32'(unwrapped + time_offset);
      end
      stream_clock = frame_stb ? 0 : stream_clock + 1;
      f = unwrapped / 192 - 2 - first_frame;
      if (f >= 0 && f < frames && stream_clock >= 40 && stream_clock < 552 && (stream_clock - 40) % 2 == 0) begin
        index      = (stream_clock - 40) / 2;
        cb_valid   = 1'b1;
        cb_channel = 8'(index);
        cb_frame   = FRAME_WIDTH'((first_frame + f) % FRAMES_PER_EPOCH);
        cb_z       = z_words[f * CHANNELS + index];
      end
      clock_in_slot = (clock_in_slot + 1) % 3;
      if (clock_in_slot == 0)
        unwrapped++;
    end
  end

  // IFFT OUTPUT CHECK
  // Complete frames leave the IFFT in order, so the n-th of them is vector frame n.
  int errors = 0;
  int w_frame = -1;
  int w_checked = 0;

  always @(negedge dp_clk)
    if (!dp_rst && u_bank.history_valid) begin
      if (u_bank.history_first)
        w_frame = u_bank.history_tag[5] ? w_frame + 1 : w_frame;
      if (u_bank.history_tag[5] && w_frame >= 0 && w_frame < frames) begin
        if (u_bank.history_data !== w_words[w_frame * CHANNELS + int'(u_bank.history_position)]) begin
          errors++;
          if (errors < 20)
            $display("ERROR W of frame %0d position %0d: %h, model %h", w_frame, u_bank.history_position,
                     u_bank.history_data, w_words[w_frame * CHANNELS + int'(u_bank.history_position)]);
        end
        w_checked++;
      end
    end

  // BEAM CHECK
  int  compared = 0;
  int  nonzero = 0;
  bit  checking = 1'b0;
  int  previous_time = 0;
  bit  previous_known = 1'b0;

  // A result is presented whenever the FIR has one, as beam_valid was before it required a full history. The
  // beam is compared on every presented sample, and beam_valid must rise with the first sample whose sixteen
  // frame terms all came from vector frames, every antenna being a member here.
  bit present = 1'b0;
  int early_valid = 0;
  int late_invalid = 0;

  always @(posedge dp_clk)
    if (dp_rst) present <= 1'b0;
    else if (sample_stb) present <= u_bank.held_valid;

  always @(negedge dp_clk)
    if (sample_stb && present && !dp_rst) begin
      int t, i;
      if (previous_known && beam_time != 32'(previous_time + 1)) begin
        errors++;
        $display("ERROR beam_time %0d after %0d", beam_time, previous_time);
      end
      previous_time = int'(beam_time);
      previous_known = 1'b1;
      t = int'(beam_time) - time_offset;
      i = t - (192 * first_frame + 191 + ALIGNMENT);
      if (checking && i >= 0 && i < samples) begin
        if (beam_sample !== beam_words[i]) begin
          errors++;
          if (errors < 20)
            $display("ERROR beam sample %0d (t = %0d): %h, model %h", i, t % SAMPLES_PER_EPOCH, beam_sample,
                     beam_words[i]);
        end
        if (beam_words[i] != 16'h0000)
          nonzero++;
        compared++;
        if (beam_valid && i < 15 * FRAME_ADVANCE) early_valid++;
        if (!beam_valid && i >= 15 * FRAME_ADVANCE) late_invalid++;
      end
    end

  // SCHEDULE
  // Clocks from the slot of T_m of the first vector frame to its IFFT input and to its history write.
  time frame_end_time = 0;
  int  ifft_start = -1, write_start = -1, write_end = -1;

  always @(negedge dp_clk) begin
    if (sample_stb && running && unwrapped == 192 * first_frame + 191 && checking)
      frame_end_time = $time;
    if (frame_end_time != 0) begin
      if (u_bank.ifft_valid && u_bank.ifft_first && u_bank.ifft_tag[5] && ifft_start < 0)
        ifft_start = int'(($time - frame_end_time) / DP_PERIOD);
      if (u_bank.history_valid && u_bank.history_first && u_bank.history_tag[5] && write_start < 0)
        write_start = int'(($time - frame_end_time) / DP_PERIOD);
      if (write_start >= 0 && write_end < 0 && u_bank.history_valid && u_bank.history_position == 8'd255)
        write_end = int'(($time - frame_end_time) / DP_PERIOD);
    end
  end

  // BEAM SHIFT SCHEDULE
  // A beam_shift applied at the frame_stb of frame f must reach the FIR with b[192 f] and not before.
  int shift_change_slot = -1;
  int old_shift, new_shift;
  int shift_checked = 0;

  always @(negedge dp_clk) begin
    int t, expected;
    if (u_bank.fir_start && shift_change_slot >= 0) begin
      t = last_stb_slot - 768;
      expected = t >= shift_change_slot ? new_shift : old_shift;
      if (int'(u_bank.fir_shift) != expected) begin
        errors++;
        if (errors < 20)
          $display("ERROR beam_shift %0d for t = %0d, expected %0d (change at %0d)", u_bank.fir_shift, t,
                   expected, shift_change_slot);
      end
      shift_checked++;
    end
  end

  // SEQUENCE
  task automatic start_timebase();
    unwrapped       = 192 * (first_frame - LEAD);
    time_offset     = int'(free_count) - unwrapped + 1000;
    clock_in_slot   = 0;
    running         = 1'b1;
  endtask

  // The register block applies beam_shift at a frame_stb. It is set before the timebase starts.
  task automatic commit_shift();
    @(negedge dp_clk);
    beam_shift_level = 6'(beam_shift);
  endtask

  int misses_in_run;

  always @(negedge dp_clk)
    if (frame_missed && checking && unwrapped / 192 - 3 >= first_frame && unwrapped / 192 - 3 < first_frame + frames)
      misses_in_run++;

  initial begin
    read_vectors();
    repeat (10) @(negedge dp_clk);
    dp_rst = 1'b0;

    // first run, cut by a dp_clk reset in mid-traffic
    commit_shift();
    start_timebase();
    repeat ((LEAD + 12) * 576 + 301) @(negedge dp_clk);
    dp_rst = 1'b1;
    running = 1'b0;
    repeat (40) @(negedge dp_clk);
    dp_rst = 1'b0;
    w_frame = -1;
    previous_known = 1'b0;

    // second run from the same epoch count, as after the next PPS, compared in full
    repeat (7) @(negedge dp_clk);
    misses_in_run = 0;
    checking = 1'b1;
    start_timebase();
    repeat ((LEAD + frames + FIR_FRAMES_LAG + 2) * 576) @(negedge dp_clk);

    // a beam_shift change at a frame_stb
    while (!(sample_stb && frame_stb)) @(negedge dp_clk);
    old_shift = beam_shift;
    new_shift = beam_shift + 3;
    beam_shift_level = 6'(new_shift);
    shift_change_slot = unwrapped;
    repeat (6 * 576) @(negedge dp_clk);
    if (shift_checked < 5 * 192)
      $fatal(1, "FAIL tb_synthesis_vectors: %0d beam_shift checks", shift_checked);

    if (compared != samples)
      $fatal(1, "FAIL tb_synthesis_vectors: %0d of %0d beam samples compared", compared, samples);
    if (early_valid != 0 || late_invalid != 0)
      $fatal(1, "FAIL tb_synthesis_vectors: beam_valid set on %0d samples before the history was full and clear on %0d after",
             early_valid, late_invalid);
    if (w_checked < frames * CHANNELS)
      $fatal(1, "FAIL tb_synthesis_vectors: %0d IFFT points compared", w_checked);
    if (misses_in_run != 0)
      $fatal(1, "FAIL tb_synthesis_vectors: %0d frames missed their IFFT slot", misses_in_run);
    if (errors != 0)
      $fatal(1, "FAIL tb_synthesis_vectors: %0d mismatches", errors);
    $display("NOTE from slot T_m: IFFT input at clock %0d, history write from clock %0d to %0d",
             ifft_start, write_start, write_end);
    $display("PASS tb_synthesis_vectors: %0d beam samples (%0d nonzero) and %0d IFFT points bit-exact, beam_shift %0d, %0d samples checked across a beam_shift change",
             compared, nonzero, w_checked, beam_shift, shift_checked);
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $fatal(1, "FAIL tb_synthesis_vectors: time-out");
  end

endmodule
