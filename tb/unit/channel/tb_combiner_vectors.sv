// Corner turn and combiner against the model's combiner vectors.
`timescale 1ps/1ps

module tb_combiner_vectors;
  import fsc_pkg::*;

  localparam time DP_PERIOD  = 8332;
  localparam time CPU_PERIOD = 16674;
  localparam int  MAX_FRAMES = 16;

  // CLOCKS AND RESETS
  logic dp_clk  = 1'b0;
  logic cpu_clk = 1'b0;
  logic dp_rst  = 1'b1;
  logic cpu_rst = 1'b1;

  always #(DP_PERIOD / 2) dp_clk = !dp_clk;
  always #(CPU_PERIOD / 2) cpu_clk = !cpu_clk;

  // DEVICE UNDER TEST
  logic [BANKS-1:0]                  an_valid = '0;
  logic [BANKS-1:0]                  an_antenna = '0;
  logic [BANKS-1:0][7:0]             an_position = '0;
  logic [BANKS-1:0][FRAME_WIDTH-1:0] an_frame = '0;
  logic [BANKS-1:0]                  an_frame_valid = '0;
  logic [BANKS-1:0][15:0]            an_data = '0;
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

  // VECTORS
  logic [15:0]         channel_words [MAX_FRAMES * CHANNELS * ANTENNAS];
  logic [17:0]         weight_words [ANTENNAS * CHANNELS];
  logic [15:0]         y_words [MAX_FRAMES * CHANNELS * ANTENNAS];
  logic [21:0]         z_words [MAX_FRAMES * CHANNELS];
  int                  frame_numbers [MAX_FRAMES];
  logic [ANTENNAS-1:0] admit_masks [MAX_FRAMES];
  logic [ANTENNAS-1:0] valid_masks [MAX_FRAMES];
  logic [ANTENNAS-1:0] member_masks [MAX_FRAMES];
  int                  frames;
  int                  first_frame;
  string               directory;

  task automatic read_vectors();
    int file, value;
    string name;
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "FAIL tb_combiner_vectors: no +vectors= directory");
    file = $fopen({directory, "/combiner_params.txt"}, "r");
    if (file == 0)
      $fatal(1, "FAIL tb_combiner_vectors: cannot open %s/combiner_params.txt", directory);
    frames = -1;
    first_frame = -1;
    while ($fscanf(file, "%s %d", name, value) == 2) begin
      if (name == "frames") frames = value;
      if (name == "first_frame") first_frame = value;
    end
    $fclose(file);
    if (frames < 2 || frames > MAX_FRAMES || first_frame < 0)
      $fatal(1, "FAIL tb_combiner_vectors: bad parameters, %0d frames from %0d", frames, first_frame);

    file = $fopen({directory, "/combiner_frames.txt"}, "r");
    for (int f = 0; f < frames; f++) begin
      int admit, valid, member;
      if ($fscanf(file, "%d %d %d %d", frame_numbers[f], admit, valid, member) != 4)
        $fatal(1, "FAIL tb_combiner_vectors: short combiner_frames.txt");
      admit_masks[f]  = ANTENNAS'(admit);
      valid_masks[f]  = ANTENNAS'(valid);
      member_masks[f] = ANTENNAS'(member);
      if (admit_masks[f] != admit_masks[0])
        $fatal(1, "FAIL tb_combiner_vectors: admission changes within the run are not driven");
    end
    $fclose(file);

    $readmemh({directory, "/combiner_ct.hex"}, channel_words, 0, frames * CHANNELS * ANTENNAS - 1);
    $readmemh({directory, "/combiner_weights.hex"}, weight_words);
    $readmemh({directory, "/combiner_y.hex"}, y_words, 0, frames * CHANNELS * ANTENNAS - 1);
    $readmemh({directory, "/combiner_z.hex"}, z_words, 0, frames * CHANNELS - 1);
  endtask

  // ANALYSIS BANK STIMULUS AND TIMEBASE
  // The timebase starts six frames ahead of the first vector frame, so the bank swap is scheduled before
  // it. Vector frame f is given in bit-reversed order during timebase frame f + 2, one point a clock from
  // slot 0, driven on the falling edge. The register block's mask follows admit_drop.
  bit  running = 1'b0;
  time last_point_time = 0;

  initial begin
    int f, slot, antenna, frame_index;
    logic [7:0] position;
    wait (running);
    for (f = -6; f < frames + 3; f++)
      for (slot = 0; slot < 576; slot++) begin
        @(negedge dp_clk);
        frame_stb = slot == 0;
        frame     = FRAME_WIDTH'((first_frame + f + 2 + FRAMES_PER_EPOCH) % FRAMES_PER_EPOCH);
        for (int b = 0; b < BANKS; b++) begin
          antenna     = 2 * b + slot / 256;
          position    = 8'(slot % 256);
          frame_index = f >= 0 && f < frames ? f : 0;
          an_valid[b]       = f >= 0 && f < frames && slot < 512;
          an_antenna[b]     = 1'(slot / 256);
          an_position[b]    = position;
          an_frame[b]       = FRAME_WIDTH'(frame_numbers[frame_index]);
          an_frame_valid[b] = valid_masks[frame_index][antenna % ANTENNAS];
          an_data[b]        = channel_words[(frame_index * CHANNELS + int'(bitrev8(position))) * ANTENNAS
                                            + antenna % ANTENNAS];
        end
        if (f == 0 && slot == 511)
          last_point_time = $time;
      end
    @(negedge dp_clk);
    an_valid  = '0;
    frame_stb = 1'b0;
  end

  always @(negedge dp_clk)
    admit_mask &= ~admit_drop;

  // COMPARISON
  int errors = 0;
  int compared = 0;
  int frame_index = -1;

  always @(negedge dp_clk) begin
    int line;
    if (cb_valid) begin
      if (cb_channel == 8'd0)
        frame_index++;
      if (frame_index < 0 || frame_index >= frames || int'(cb_frame) != frame_numbers[frame_index]) begin
        errors++;
        if (errors < 20)
          $display("ERROR combined frame %0d channel %0d is not vector frame %0d", cb_frame, cb_channel, frame_index);
      end else begin
        line = frame_index * CHANNELS + int'(cb_channel);
        for (int i = 0; i < ANTENNAS; i++)
          if (cb_y[i] !== y_words[line * ANTENNAS + i]) begin
            errors++;
            if (errors < 20)
              $display("ERROR frame %0d channel %0d antenna %0d: y %h, model %h", cb_frame, cb_channel, i,
                       cb_y[i], y_words[line * ANTENNAS + i]);
          end
        if (cb_z !== z_words[line]) begin
          errors++;
          if (errors < 20)
            $display("ERROR frame %0d channel %0d: z %h, model %h", cb_frame, cb_channel, cb_z, z_words[line]);
        end
        if (cb_member !== member_masks[frame_index] || cb_valid_mask !== valid_masks[frame_index]) begin
          errors++;
          if (errors < 20)
            $display("ERROR frame %0d: member %b valid %b, model %b %b", cb_frame, cb_member, cb_valid_mask,
                     member_masks[frame_index], valid_masks[frame_index]);
        end
        compared++;
      end
    end
  end

  // LATENCY
  // Clocks from the last point of a frame into the corner turn to its channel 0 on ct_valid, and from
  // there to channel 0 on cb_valid, from the times at which the testbench drives and sees them.
  int  ct_latency = -1;
  int  cb_latency = -1;
  time ct_start_time = 0;

  always @(negedge dp_clk) begin
    if (ct_valid && ct_channel == 8'd0 && ct_latency < 0 && last_point_time != 0) begin
      ct_latency = int'(($time - last_point_time) / DP_PERIOD);
      ct_start_time = $time;
    end
    if (cb_valid && cb_channel == 8'd0 && cb_latency < 0 && ct_start_time != 0)
      cb_latency = int'(($time - ct_start_time) / DP_PERIOD);
  end

  // WEIGHT WINDOW
  task automatic write_word(input logic [17:0] address, input logic [31:0] data);
    int clocks = 0;
    @(negedge cpu_clk);
    weight_request    = 1'b1;
    weight_write      = 1'b1;
    weight_address    = address;
    weight_write_data = data;
    do begin
      @(negedge cpu_clk);
      clocks++;
    end while (!weight_acknowledge && clocks < 20);
    if (!weight_acknowledge || weight_refused)
      $fatal(1, "FAIL tb_combiner_vectors: weight write at %h not taken", address);
    weight_request = 1'b0;
  endtask

  // SEQUENCE
  // The model's weights go into bank 1, and one swap request moves the beam to it from the first vector
  // frame on, with the model's antennas admitted throughout.
  initial begin
    read_vectors();
    repeat (10) @(negedge cpu_clk);
    dp_rst  = 1'b0;
    cpu_rst = 1'b0;

    for (int i = 0; i < ANTENNAS; i++)
      for (int k = 0; k < CHANNELS; k++)
        write_word(18'h10000 + 18'(1024 * i + 256 + k), {14'd0, weight_words[i * CHANNELS + k]});

    admit_mask = admit_masks[0];
    @(negedge cpu_clk);
    weight_commit_request = 1'b1;
    @(negedge cpu_clk);
    weight_commit_request = 1'b0;
    running = 1'b1;

    repeat ((frames + 10) * 576) @(negedge dp_clk);
    if (compared != frames * CHANNELS)
      $fatal(1, "FAIL tb_combiner_vectors: %0d of %0d channels compared", compared, frames * CHANNELS);
    if (weight_commit_pending || !weight_active_bank)
      $fatal(1, "FAIL tb_combiner_vectors: the bank swap did not complete");
    if (errors != 0)
      $fatal(1, "FAIL tb_combiner_vectors: %0d mismatches", errors);
    $display("NOTE last point to ct channel 0: %0d clocks, ct to cb channel 0: %0d clocks", ct_latency, cb_latency);
    $display("PASS tb_combiner_vectors: %0d frames, %0d channels of six antennas bit-exact", frames, compared);
    $finish;
  end

endmodule
