// Synthesis bank from the beam spectrum Z to the 40 MS/s beam.
module synthesis_bank
  import fsc_pkg::*;
#(
  parameter int ALIGNMENT        = 1,                            // 0 selects g[s] = h[3071 - s]
  // Paired history RAMs save up to 8 EBRs but leave no room for the second beam's history, so the image keeps
  // one slot a RAM.
  parameter int HISTORY_PAIRS    = 0,                            // RAMs holding two history slots, 0 to 8
  parameter     COEFFICIENT_FILE = "rtl/common/proto_coef.hex",
  parameter     TWIDDLE_FILE     = "rtl/dsp/fft_twiddle.hex"
) (
  input  logic                        dp_clk,
  input  logic                        dp_rst,

  // TIMEBASE
  input  logic                        sample_stb,
  input  logic                        frame_stb,
  input  logic [FRAME_WIDTH-1:0]      frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [26:0]                 epoch_count,      // bits 7:0 give t mod 256
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 free_count,

  // COMBINED STREAM
  input  logic                        cb_valid,
  input  logic [7:0]                  cb_channel,
  input  logic [FRAME_WIDTH-1:0]      cb_frame,
  input  logic [2*Z_WIDTH-1:0]        cb_z,
  input  logic [ANTENNAS-1:0]         cb_member,

  // APPLIED CONTROL
  input  logic [5:0]                  beam_shift,       // applied at a frame_stb

  // BEAM
  output logic                        beam_valid,
  output logic [15:0]                 beam_sample,
  output logic [31:0]                 beam_time,
  output logic                        frame_missed
);

  // LOCAL RESET
  // dp_rst comes from the shell across the device, so it is registered here and each group of loads is reset
  // from its own copy, one clock later. The copies are timing_copy blocks, because synthesis merges equal
  // registers despite (* keep *), and one shared copy was placed 7.4 ns of routing from the burst control.
  logic reset_schedule;                  // frame schedule, spectrum buffer and burst
  logic reset_ifft;
  logic reset_history;
  logic reset_fir;                       // beam shift, FIR and beam output

  timing_copy reset_schedule_copy (.clk(dp_clk), .d(dp_rst), .q(reset_schedule));
  timing_copy reset_ifft_copy (.clk(dp_clk), .d(dp_rst), .q(reset_ifft));
  timing_copy reset_history_copy (.clk(dp_clk), .d(dp_rst), .q(reset_history));
  timing_copy reset_fir_copy (.clk(dp_clk), .d(dp_rst), .q(reset_fir));

  localparam int SLOTS        = 17;
  localparam int FIR_LAG      = 768;        // slots from t to the slot that starts b[t], four frames
  localparam int PRESENT_LAG  = 8;          // slots from the start of b[t] to its presentation
  localparam int FIR_FRAMES   = FIR_LAG / FRAME_ADVANCE;
  localparam int BURST_LAG    = 3;          // frames from a frame's number to its IFFT
  localparam int BURST_PHASE  = 352;        // clock of the frame period that starts the IFFT
  localparam logic [FRAME_WIDTH-1:0] LAST_FRAME = FRAME_WIDTH'(FRAMES_PER_EPOCH - 1);

  function automatic logic [FRAME_WIDTH-1:0] frame_back(input logic [FRAME_WIDTH-1:0] value, input int count);
    return value >= FRAME_WIDTH'(count) ? value - FRAME_WIDTH'(count)
                                        : value + FRAME_WIDTH'(FRAMES_PER_EPOCH - count);
  endfunction

  function automatic logic [4:0] slot_back(input logic [4:0] value, input int count);
    return value >= 5'(count) ? value - 5'(count) : value + 5'(SLOTS - count);
  endfunction

  // FRAME SCHEDULE
  // Everything after the spectrum buffer runs from the timebase, so the beam's latency is fixed. The local
  // frame count modulo 17 names the history slot of every frame.
  logic                   phase_known;
  logic [7:0]             position;
  logic [4:0]             local_frame;
  logic [9:0]             frame_clock;
  logic [FRAME_WIDTH-1:0] current_frame;

  always_ff @(posedge dp_clk) begin
    if (reset_schedule) begin
      phase_known <= 1'b0;
      local_frame <= '0;
    end else if (frame_stb) begin
      phase_known <= 1'b1;
      local_frame <= local_frame == 5'(SLOTS - 1) ? '0 : local_frame + 5'd1;
    end
    if (frame_stb) begin
      position      <= '0;
      frame_clock   <= 10'd1;
      current_frame <= frame;
    end else begin
      if (sample_stb)
        position <= position + 8'd1;
      frame_clock <= frame_clock + 10'd1;
    end
  end

  // SPECTRUM BUFFER
  // Two frames of Z by frame parity. A half is complete when its channels came in order from 0 to 255. The
  // stream is registered and compared with the half's state one clock before the update, which is safe
  // because channels come at most one every two clocks.
  (* no_rw_check *) logic [2*Z_WIDTH-1:0] spectrum [512];
  logic [FRAME_WIDTH-1:0] even_frame, odd_frame;
  logic [8:0]             even_count, odd_count;
  logic                   even_member, odd_member;   // the half's frame has a member antenna
  logic                   stream_member;
  logic                   stream_valid;
  logic                   stream_first;
  logic                   stream_next;        // the channel follows the half's count in the same frame
  logic                   stream_half;
  logic [7:0]             stream_channel;
  logic [FRAME_WIDTH-1:0] stream_frame;
  logic [2*Z_WIDTH-1:0]   stream_z;

  always_ff @(posedge dp_clk) begin
    if (reset_schedule)
      stream_valid <= 1'b0;
    else
      stream_valid <= cb_valid;
    stream_first   <= cb_channel == 8'd0;
    stream_member  <= cb_member != '0;
    stream_next    <= cb_frame[0] ? odd_count == 9'(cb_channel) && odd_frame == cb_frame
                                  : even_count == 9'(cb_channel) && even_frame == cb_frame;
    stream_half    <= cb_frame[0];
    stream_channel <= cb_channel;
    stream_frame   <= cb_frame;
    stream_z       <= cb_z;
  end

  always_ff @(posedge dp_clk)
    if (stream_valid)
      spectrum[{stream_half, stream_channel}] <= stream_z;

  always_ff @(posedge dp_clk) begin
    if (reset_schedule) begin
      even_count <= '0;
      odd_count  <= '0;
    end else if (stream_valid) begin
      if (stream_first) begin
        if (stream_half) begin
          odd_frame  <= stream_frame;
          odd_count  <= 9'd1;
          odd_member <= stream_member;
        end else begin
          even_frame  <= stream_frame;
          even_count  <= 9'd1;
          even_member <= stream_member;
        end
      end else if (stream_next) begin
        if (stream_half)
          odd_count <= odd_count + 9'd1;
        else
          even_count <= even_count + 9'd1;
      end
    end
  end

  // IFFT BURST
  // Frame F - 3 goes into the IFFT at clock 352 of frame F as 256 consecutive points, and out of it into
  // history slot local_frame - 3 after the last read of that slot's previous frame.
  logic [FRAME_WIDTH-1:0] burst_frame;
  logic                   burst_active;
  logic                   burst_first;
  logic [7:0]             burst_point;
  logic                   burst_half;
  logic                   burst_complete;
  logic                   burst_member;
  logic                   burst_ready;
  logic [4:0]             burst_slot;
  logic [2*Z_WIDTH-1:0]   spectrum_word;
  logic                   spectrum_valid, spectrum_first;
  logic                   ifft_valid, ifft_first;
  logic [33:0]            ifft_data;
  logic [6:0]             ifft_tag;

  // Registered in three steps well ahead of BURST_PHASE, the last channel of the frame having come in long
  // before, so that the 20-bit frame arithmetic and compares never share a clock.
  logic even_match, odd_match, even_full, odd_full;

  always_ff @(posedge dp_clk) begin
    burst_frame <= frame_back(current_frame, BURST_LAG);
    even_match  <= even_frame == burst_frame;
    odd_match   <= odd_frame == burst_frame;
    even_full   <= even_count == 9'd256;
    odd_full    <= odd_count == 9'd256;
    burst_ready <= burst_frame[0] ? odd_match && odd_full : even_match && even_full;
  end

  // The start is decoded a clock ahead, so that it leaves a register for the wide enables of the burst. It
  // holds in exactly the clocks in which phase_known is set and frame_clock equals BURST_PHASE, since no
  // frame_stb came in the clock before.
  logic       burst_start;
  logic [4:0] start_slot;

  always_ff @(posedge dp_clk) begin
    burst_start <= !reset_schedule && phase_known && !frame_stb && frame_clock == 10'(BURST_PHASE - 1);
    start_slot  <= slot_back(local_frame, BURST_LAG);
  end

  always_ff @(posedge dp_clk) begin
    frame_missed <= 1'b0;
    if (reset_schedule) begin
      burst_active <= 1'b0;
      burst_first  <= 1'b0;
    end else if (burst_start) begin
      burst_active   <= 1'b1;
      burst_first    <= 1'b1;
      burst_point    <= '0;
      burst_half     <= burst_frame[0];
      burst_complete <= burst_ready;
      burst_member   <= burst_frame[0] ? odd_member : even_member;
      burst_slot     <= start_slot;
      frame_missed   <= !burst_ready;
    end else if (burst_active) begin
      burst_first <= 1'b0;
      burst_point <= burst_point + 8'd1;
      if (burst_point == 8'd255)
        burst_active <= 1'b0;
    end
  end

  always_ff @(posedge dp_clk) begin
    if (burst_active)
      spectrum_word <= spectrum[{burst_half, burst_point}];
    if (reset_schedule) begin
      spectrum_valid <= 1'b0;
      ifft_valid     <= 1'b0;
    end else begin
      spectrum_valid <= burst_active;
      ifft_valid     <= spectrum_valid;
    end
    spectrum_first <= burst_active && burst_first;
    ifft_first     <= spectrum_first;
    ifft_data      <= burst_complete ? {spectrum_word[2*Z_WIDTH-1:Z_WIDTH], 6'd0, spectrum_word[Z_WIDTH-1:0], 6'd0}
                                     : '0;
    ifft_tag       <= {burst_member, burst_complete, burst_slot};
  end

  // IFFT
  logic        history_valid;
  logic        history_first;
  logic [7:0]  history_position;
  logic [33:0] history_data;
  logic [6:0]  history_tag;

  fft_sdf #(
    .INVERSE      (1'b1),
    .TAG_WIDTH    (7),
    .TWIDDLE_FILE (TWIDDLE_FILE)
  ) u_ifft (
    .clk          (dp_clk),
    .rst          (reset_ifft),
    .in_valid     (ifft_valid),
    .in_first     (ifft_first),
    .in_data      (ifft_data),
    .in_tag       (ifft_tag),
    .out_valid    (history_valid),
    .out_first    (history_first),
    .out_position (history_position),
    .out_data     (history_data),
    .out_tag      (history_tag)
  );

  // FRAME HISTORY
  // Every RAM is written a point of 36 bits at a time, in point order. The first HISTORY_PAIRS RAMs hold slots
  // 2 b and 2 b + 1, one row each per point, and are read a whole point at a time, slot 2 b at the real
  // part's read and slot 2 b + 1 at the imaginary part's. The others hold one slot each and are read a part of
  // 18 bits at a time (real part at the even word), with words 512 to 767 left for the second beam. An
  // incomplete frame goes through the IFFT as zeros and the RAMs start at zero, so a slot without a frame
  // holds zeros as well as having no coefficient.
  localparam int PAIRED_SLOTS = 2 * HISTORY_PAIRS;

  logic                   history_read;
  logic                   history_part;
  logic [7:0]             history_point;
  logic [SLOTS-1:0][16:0] history_word;
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_member;

  for (genvar k = 0; k < SLOTS; k++) begin : g_valid
    always_ff @(posedge dp_clk)
      if (reset_history) begin
        slot_valid[k]  <= 1'b0;
        slot_member[k] <= 1'b0;
      end else if (history_valid && history_first && history_tag[4:0] == 5'(k)) begin
        slot_valid[k]  <= history_tag[5];
        slot_member[k] <= history_tag[6] && history_tag[5];
      end
  end

  // Paired RAMs
  // The RAM output passes a register next to the RAM and a second one before it fans out. Slot 2 b takes its
  // point a clock early and holds it, slot 2 b + 1 takes the real part straight from the second register and
  // holds the imaginary part, so both slots give the real part in the same clock.
  for (genvar b = 0; b < HISTORY_PAIRS; b++) begin : g_pair
    (* no_rw_check *) logic [33:0] history [512];
    logic [33:0] read_word;
    logic [33:0] capture;
    logic [33:0] spread;
    logic [33:0] early_point;
    logic [16:0] late_imaginary;
    logic        read_late;
    logic        capture_late;
    logic        spread_late;

    initial
      for (int n = 0; n < 512; n++)
        history[n] = '0;

    always_ff @(posedge dp_clk)
      if (history_valid && history_tag[4:1] == 4'(b))
        history[{history_tag[0], bitrev8(history_position)}] <= history_data;

    always_ff @(posedge dp_clk)
      if (history_read)
        read_word <= history[{history_part, history_point}];

    always_ff @(posedge dp_clk) begin
      read_late      <= history_part;
      capture_late   <= read_late;
      spread_late    <= capture_late;
      capture        <= read_word;
      spread         <= capture;
      late_imaginary <= spread[16:0];
      if (!spread_late)
        early_point <= spread;
      history_word[2*b]   <= spread_late ? early_point[33:17] : early_point[16:0];
      history_word[2*b+1] <= spread_late ? spread[33:17] : late_imaginary;
    end
  end

  // Single RAMs
  // The RAM output passes four registers, so that its slow clock-to-output ends on a register next to the
  // RAM, the long way to the multipliers gets a clock of its own and the parts line up with the paired slots.
  for (genvar k = PAIRED_SLOTS; k < SLOTS; k++) begin : g_history
    (* no_rw_check *) logic [16:0] history [1024];
    logic [16:0] read_word;
    logic [16:0] capture;
    logic [16:0] aligned;
    logic [16:0] spread;

    initial
      for (int n = 0; n < 1024; n++)
        history[n] = '0;

    always_ff @(posedge dp_clk)
      if (history_valid && history_tag[4:0] == 5'(k)) begin
        history[{1'b0, bitrev8(history_position), 1'b0}] <= history_data[33:17];
        history[{1'b0, bitrev8(history_position), 1'b1}] <= history_data[16:0];
      end

    always_ff @(posedge dp_clk)
      if (history_read)
        read_word <= history[{1'b0, history_point, history_part}];

    always_ff @(posedge dp_clk) begin
      capture         <= read_word;
      aligned         <= capture;
      spread          <= aligned;
      history_word[k] <= spread;
    end
  end

  // BEAM SHIFT
  // A beam_shift applied at the frame_stb of frame f acts from b[192 f], which the FIR starts four frames
  // later, so the value of each frame is kept for four frames. The record is reset only by configuration,
  // like the register it copies.
  logic                                    frame_stb_delayed;
  logic [FIR_FRAMES-1:0][5:0]              shift_record;
  logic [5:0]                              frame_shift;

  initial begin
    frame_shift  = '0;
    shift_record = '0;
  end

  always_ff @(posedge dp_clk) begin
    frame_stb_delayed <= frame_stb && !reset_fir;
    if (frame_stb_delayed)
      frame_shift <= beam_shift;
    if (frame_stb && !reset_fir)
      shift_record <= {shift_record[FIR_FRAMES-2:0], frame_shift};
  end

  // FIR START
  // The newest frame term of the sample lies in slot local_frame - 5, or local_frame - 4 where the sample
  // starts a frame term (d = 0) and at a frame_stb, whose frame is not yet counted in local_frame.
  logic                   fir_start;
  logic [7:0]             fir_position;
  logic [4:0]             fir_newest;
  logic [7:0]             fir_point;
  logic [5:0]             fir_shift;

  always_ff @(posedge dp_clk) begin
    if (reset_fir)
      fir_start <= 1'b0;
    else
      fir_start <= sample_stb && (phase_known || frame_stb);
    fir_position    <= frame_stb ? 8'd0 : position + 8'd1;
    fir_newest      <= frame_stb || position == 8'(190 + ALIGNMENT) ? slot_back(local_frame, 4)
                                                                      : slot_back(local_frame, 5);
    fir_point       <= epoch_count[7:0];
    fir_shift       <= frame_stb ? shift_record[FIR_FRAMES-2] : shift_record[FIR_FRAMES-1];
  end

  // FIR
  logic        result_valid;
  logic        result_full;
  logic [15:0] result_sample;

  synthesis_fir #(
    .ALIGNMENT        (ALIGNMENT),
    .COEFFICIENT_FILE (COEFFICIENT_FILE)
  ) u_fir (
    .clk           (dp_clk),
    .rst           (reset_fir),
    .start         (fir_start),
    .position      (fir_position),
    .newest        (fir_newest),
    .point         (fir_point),
    .shift         (fir_shift),
    .history_read,
    .history_part,
    .history_point,
    .history_word,
    .slot_valid,
    .slot_member,
    .result_valid,
    .result_full,
    .result_sample
  );

  // BEAM OUTPUT
  // A result is held and presented from the next sample_stb, PRESENT_LAG slots after its start, and
  // beam_time is counted back from free_count by the same fixed lag. A slot without a result presents
  // zero, so the output buffer never takes an unknown word after a reset. beam_valid is set only for a result
  // whose sixteen frame terms all came from whole frames, at least one of them with a member antenna.
  logic        held_valid;
  logic        held_full;
  logic [15:0] held_sample;

  always_ff @(posedge dp_clk) begin
    if (reset_fir) begin
      held_valid <= 1'b0;
      beam_valid <= 1'b0;
    end else begin
      if (result_valid)
        held_valid <= 1'b1;
      else if (sample_stb)
        held_valid <= 1'b0;
      if (sample_stb)
        beam_valid <= held_valid && held_full;
    end
    if (result_valid) begin
      held_sample <= result_sample;
      held_full   <= result_full;
    end
    if (sample_stb) begin
      beam_sample <= held_valid ? held_sample : '0;
      beam_time   <= free_count - 32'(FIR_LAG + PRESENT_LAG);
    end
  end

endmodule
