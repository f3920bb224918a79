// Receiver of one antenna link: lane alignment, eye training, framing and the elastic FIFO write side.
module link_rx
  import fsc_pkg::*;
  import link_pkg::*;
#(
  parameter int SECOND = SAMPLES_PER_SECOND,
  parameter int TAPS = 128,                              // DELAYF steps
  parameter int SCAN_COLUMNS = 48,                       // columns counted at each tap
  parameter int GOOD_COLUMNS = 72                        // error-free columns that accept a lane offset
) (
  // LINK CLOCK DOMAIN
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic [5:0]  link_q,                            // bit 2l is Q0 (earlier), 2l+1 is Q1 of lane l
  output logic [2:0]  delay_loadn,
  output logic [2:0]  delay_move,
  output logic [2:0]  delay_direction,
  input  logic [2:0]  delay_cflag,

  // DATAPATH CLOCK DOMAIN
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        sample_stb,
  input  logic [25:0] link_due,                          // timebase: sample due at the next strobe
  input  logic        time_valid,
  output logic [15:0] rx_sample,
  output logic        rx_valid,

  // STATUS, dp_clk, zero while link_rst is seen
  output logic        status_clock_alive,
  output logic        status_trained,
  output logic        status_locked,
  output logic        status_aligned,
  output logic        status_source_locked,
  output logic        status_held,
  output logic [6:0]  lane_tap [LANES],
  output logic        event_clock_lost,                  // one-cycle events
  output logic        event_lock_lost,
  output logic        event_mismatch,
  output logic        event_overflow,
  output logic        event_underflow,
  output logic        event_idle,
  output logic [15:0] crc_error_count,
  output logic [15:0] code_error_count,
  output logic [15:0] alignment_count
);

  localparam int FREE_NEEDED = SAMPLES_PER_SUPERFRAME + 2;

  // LOCAL RESET
  // The receiver works from its own registered copy of link_rst, so the reset's fanout stays inside the unit
  // and off the route from the shell's synchronizer.
  logic reset_local = 1'b1;

  always_ff @(posedge link_clk) reset_local <= link_rst;

  // The lane and framing decisions take the reset folded into their column strobe, which is stage[7] outside
  // the reset, so the wide decision logic starts from a flop beside it and not from a reset copy.
  logic column_live = 1'b0;

  // INPUT CAPTURE AND BIT HISTORY
  // A lane slips by choosing the bit parity of its window and the clock of the five on which it is
  // captured, which needs no wide multiplexer. An odd window pairs each clock's first bit with the last
  // bit of the clock before as the bits enter the history, so the window is always the newest ten bits.
  logic [5:0]  q_reg;
  logic [2:0]  q1_last;                                  // each lane's second bit a clock earlier
  logic [9:0]  history [LANES];
  logic [2:0]  symbol_phase = 3'd0;                    // free-running, so it needs a power-up value, not a reset
  logic [3:0]  offset [LANES];                           // window position, 0 to 9 bits back
  logic [9:0]  window [LANES];
  logic [2:0]  capture_phase [LANES];
  logic [2:0]  capture_slot [LANES];                     // clocks from the capture to the copy, 1 to 5
  logic        parity [LANES];                           // window bit parity
  logic        symbol_stb;

  always_ff @(posedge link_clk) begin
    q_reg <= link_q;
    for (int l = 0; l < LANES; l++) begin
      q1_last[l] <= q_reg[2 * l + 1];
      if (offset[l][0]) history[l] <= {history[l][7:0], q1_last[l], q_reg[2 * l]};
      else history[l] <= {history[l][7:0], q_reg[2 * l], q_reg[2 * l + 1]};
    end
    symbol_phase <= (symbol_phase == 3'd4) ? 3'd0 : symbol_phase + 3'd1;
  end

  assign symbol_stb = symbol_phase == 3'd4;

  always_comb begin
    for (int l = 0; l < LANES; l++) window[l] = history[l];
  end

  // The capture clock follows a slip a clock late, inside the grace columns that every slip starts.
  always_ff @(posedge link_clk) begin
    for (int l = 0; l < LANES; l++) begin
      capture_phase[l] <= 3'd4 - offset[l][3:1];
      capture_slot[l] <= offset[l][3:1] == 3'd0 ? 3'd5 : offset[l][3:1];
      parity[l] <= offset[l][0];
    end
  end

  // SYMBOL CAPTURE AND LANE DESKEW
  // A lane captured on the strobe clock itself is copied a strobe later, ten bits older, so the age of a
  // symbol at the strobe is twice its capture slot (1 to 5, slot 0 counting as 5) plus its parity. Lane l
  // waits two strobes when its symbol is five or more bits younger than lane 0's and none when it is six or
  // more bits older, which the slot lead and the parities decide without an adder on the age. A window is
  // at most five bits off lane 0's, so the symbol of the same column is in the current, previous or next
  // strobe, and lane 0 always waits one.
  logic [9:0] lane_symbol [LANES];
  logic [9:0] captured [LANES];
  logic [9:0] delayed_once [LANES];
  logic [9:0] delayed_twice [LANES];
  logic [9:0] decode_queue [LANES];                      // the column's symbols, lane 0 at the decoder
  logic [1:0] lane_delay [LANES];
  logic [3:0] slot_lead [LANES];                         // capture_slot less lane 0's
  logic       lane_comma;
  logic       captured_comma;
  logic [8:0] stage;                                     // strobe delayed 1 to 9 clocks

  always_ff @(posedge link_clk) begin
    stage <= {stage[7:0], symbol_stb};
    column_live <= stage[6] && !link_rst;
    for (int l = 0; l < LANES; l++) if (symbol_phase == capture_phase[l]) lane_symbol[l] <= window[l];
    if (symbol_phase == capture_phase[0])
      lane_comma <= window[0][9:3] == 7'b0011111 || window[0][9:3] == 7'b1100000;
    if (symbol_stb) begin
      captured_comma <= lane_comma;
      for (int l = 0; l < LANES; l++) begin
        captured[l] <= lane_symbol[l];
        delayed_once[l] <= captured[l];
        delayed_twice[l] <= delayed_once[l];
      end
    end
    if (stage[1]) begin
      for (int l = 0; l < LANES; l++)
        decode_queue[l] <= lane_delay[l] == 2'd0 ? captured[l] : lane_delay[l] == 2'd1 ? delayed_once[l]
                         : delayed_twice[l];
    end else begin
      decode_queue[0] <= decode_queue[1];
      decode_queue[1] <= decode_queue[2];
    end
    lane_delay[0] <= 2'd1;
    for (int l = 1; l < LANES; l++) begin
      slot_lead[l] <= 4'(capture_slot[l]) - 4'(capture_slot[0]);
      if ($signed(slot_lead[l]) <= -4'sd3 || ($signed(slot_lead[l]) == -4'sd2 && !parity[l] && parity[0]))
        lane_delay[l] <= 2'd2;
      else if ($signed(slot_lead[l]) >= 4'sd4 || ($signed(slot_lead[l]) == 4'sd3 && (parity[l] || !parity[0])))
        lane_delay[l] <= 2'd0;
      else
        lane_delay[l] <= 2'd1;
    end
  end

  // SHARED DECODER
  // One decoder serves the three lanes on three consecutive clocks, its table half a clock ahead of its
  // disparity half. The symbols and the running disparities pass it in rings, so its inputs come straight
  // from registers.
  logic [1:0]  decode_lane;
  logic        decode_active;
  logic [24:0] decode_table;
  logic [24:0] decode_lookup;
  logic        decode_disparity;
  logic [7:0]  decode_data;
  logic        decode_control;
  logic        decode_error;
  logic        decode_disparity_out;
  logic        disparity [LANES];                        // lane being decoded first
  logic [7:0]  lane_byte [LANES];
  logic        lane_control [LANES];
  logic        lane_error [LANES];
  logic        column_ready;
  logic [15:0] byte_pair;                                // the last two bytes decoded, in lane order
  logic [1:0]  pair_error;                               // code error or control code, per byte

  always_ff @(posedge link_clk) begin
    decode_lookup <= decode_table;
    decode_active <= stage[2] | stage[3] | stage[4];
    decode_lane <= stage[2] ? 2'd0 : stage[3] ? 2'd1 : 2'd2;
  end

  assign decode_disparity = disparity[0];
  assign column_ready = stage[8];

  decoder_8b10b_lookup decoder_table (.symbol(decode_queue[0]), .lookup(decode_table));

  decoder_8b10b_disparity decoder (
    .lookup(decode_lookup), .disparity_in(decode_disparity), .data(decode_data), .control(decode_control),
    .code_error(decode_error), .disparity_out(decode_disparity_out)
  );

  always_ff @(posedge link_clk) begin
    if (decode_active) begin
      disparity[0] <= disparity[1];
      disparity[1] <= disparity[2];
      disparity[2] <= decode_disparity_out;
      lane_byte[decode_lane] <= decode_data;
      lane_control[decode_lane] <= decode_control;
      lane_error[decode_lane] <= decode_error;
      byte_pair <= {byte_pair[7:0], decode_data};
      pair_error <= {pair_error[0], decode_error || decode_control};
    end
  end

  // COLUMN CLASSIFICATION
  // Registered two clocks before the column is acted on, to keep the decoder off the control paths.
  logic       comma0;
  logic       frame_start;                               // lane 0 carries K28.5
  logic       frame_ok;                                  // column 0 carries the expected comma
  logic       lane0_error;
  logic       data_error [LANES];                        // code error, or a control code where data belongs
  logic       any_error;

  always_ff @(posedge link_clk) begin
    if (stage[6]) begin
      comma0 <= lane_control[0] && !lane_error[0] && (lane_byte[0] == K28_5 || lane_byte[0] == K28_1);
      frame_start <= lane_control[0] && !lane_error[0] && lane_byte[0] == K28_5;
      lane0_error <= lane_error[0];
      for (int l = 0; l < LANES; l++) data_error[l] <= lane_error[l] || lane_control[l];
      any_error <= lane_error[0] || lane_error[1] || lane_error[2] || lane_control[1] || lane_control[2]
                || (lane_control[0] && !(lane_byte[0] == K28_5 || lane_byte[0] == K28_1));
    end
  end

  // LINK STATE
  typedef enum logic [2:0] {START, COMMA, LANES_ALIGN, SCAN, FRAMING} state_t;
  typedef enum logic [2:0] {SCAN_LOAD, SCAN_SETTLE, SCAN_COUNT, SCAN_MOVE, SCAN_CENTRE} scan_step_t;
  typedef enum logic [1:0] {DELAY_ALL, DELAY_LANE, DELAY_STEP, DELAY_CENTRE} delay_kind_t;

  state_t      state;
  scan_step_t  scan_step;
  logic        trained;
  logic [1:0]  start_quarter;                            // DELAYF start tap in quarters of the range
  logic        comma_seen;
  logic [3:0]  comma_strobes;
  logic        comma_strobes_eight;                      // comma_strobes is 8
  logic        comma_strobes_ten;                        // comma_strobes is 10
  logic [6:0]  comma_slips;                              // LFSR, 24 slips to the end
  logic        comma_slips_last;
  logic [6:0]  lane_slips;                               // LFSR, 60 slips to the end
  logic        lane_slips_last;
  logic        crc_failed;                               // the last superframe's check byte was wrong
  logic        witness_bad [LANES];                      // a byte fixed at zero is not, lanes 1 and 2
  logic [6:0]  lane_good [LANES];                        // LFSR, GOOD_COLUMNS to the end
  logic        lane_full [LANES];
  logic [2:0]  lane_grace [LANES];
  logic        column_synced;
  logic [3:0]  column;
  logic        column_last;                              // column is 8
  logic [3:0]  next_column;
  logic [6:0]  tap;
  logic [6:0]  columns_left;                             // LFSR, scan columns still to settle or count
  logic        columns_last;                             // columns_left is at its end
  logic [1:0]  scan_lane;                                // lanes are scanned and centred one at a time
  logic        scan_error;
  logic        scan_bad;                                 // the scanned lane's symbol of this column failed
  logic        scan_end;                                 // the last tap or CFLAG
  logic [7:0]  run_start;
  logic [7:0]  run_length;
  logic        run_empty;                                // run_length is 0
  logic [7:0]  run_total;                                // run_length with this tap, and the head at the last
  logic        run_beats_best;                           // run_total is above best_length
  logic        head_done;                                // a bad tap has ended the run from tap 0
  logic [7:0]  head_total;                               // that run's length and one
  logic [7:0]  run_addend;                               // 1, or head_total at the last tap
  logic        scan_slip;                                // slip the scanned lane a bit later
  logic        scan_tried;                               // tap 0 was measured again a bit earlier
  logic        scan_retry;                               // a bad tap now is tap 0 at its first try
  logic        scan_forward;                             // slip the scanned lane a bit earlier
  logic [7:0]  best_start;
  logic [7:0]  best_length;
  logic        eye_closed;                               // best_length is 0
  logic [6:0]  centre;
  logic [6:0]  trained_tap [LANES];
  logic        lanes_good;
  logic        delay_request;
  delay_kind_t delay_kind;
  logic        start_done;                               // the sequencer has finished a request, by kind
  logic        load_done;
  logic        step_done;
  logic        centre_done;
  logic        last_lane;                                // scan_lane is 2
  logic        column_bad;                               // scan_error or scan_bad, a clock ahead
  logic        column_retry;                             // the count ends bad and tap 0 is tried again
  logic        count_good;                               // a counted tap ends without an error
  logic        count_bad;                                // a counted tap ends with one, not to be retried
  logic        scan_loading;                             // SCAN_LOAD, a clock late
  logic        tap_write;                                // the scanned lane's centre is taken
  logic [1:0]  tap_lane;

  assign next_column = column_last ? 4'd0 : column + 4'd1;
  assign lanes_good = lane_full[1] && lane_full[2] && column_synced;

  // SCAN DECISIONS
  // Each of these changes at most once a tap, long before it is used, so it is registered from its inputs.
  always_ff @(posedge link_clk) begin
    centre <= 7'(best_start + {1'b0, best_length[7:1]});
    eye_closed <= best_length == '0;
    run_total <= run_length + run_addend;
    run_beats_best <= run_total > best_length;
    scan_retry <= !head_done && run_empty && !scan_tried;
    scan_end <= tap == 7'(TAPS - 1) || delay_cflag[scan_lane];
    last_lane <= scan_lane == 2'd2;
  end

  // COUNT OUTCOME
  // scan_bad is ready at stage[7], and scan_error, columns_last and the terms of scan_retry change only at
  // column_ready or outside SCAN_COUNT, so a counted column's outcome is taken a clock ahead of column_ready.
  always_ff @(posedge link_clk) begin
    if (stage[7]) begin
      column_bad <= scan_error || scan_bad;
      column_retry <= columns_last && (scan_error || scan_bad) && scan_retry;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge link_clk)
    if (state == SCAN && scan_step == SCAN_COUNT && column_ready
        && (column_bad != (scan_error || scan_bad) || column_retry != (columns_last && column_bad && scan_retry)))
      $error("link_rx: count outcome taken at stage[7] differs at column_ready");
`endif

  // SCAN RECORDS
  // The run, head and best-run registers are wide, so they are written from strobes registered at stage[7]
  // and from a copy of SCAN_LOAD a clock late, not from the state decode. The lane's centre and trained are
  // taken a clock after centre_done for the same reason. A strobe taken in the clock that the state leaves
  // SCAN changes only records that the next SCAN_LOAD clears.
  always_ff @(posedge link_clk) begin
    count_good <= stage[7] && state == SCAN && scan_step == SCAN_COUNT && columns_last && !(scan_error || scan_bad);
    count_bad <= stage[7] && state == SCAN && scan_step == SCAN_COUNT && columns_last && (scan_error || scan_bad)
              && !scan_retry;
    scan_loading <= state == SCAN && scan_step == SCAN_LOAD;
    tap_write <= state == SCAN && scan_step == SCAN_CENTRE && centre_done && !eye_closed && !reset_local;
    tap_lane <= scan_lane;

    // The addend follows head_total through the last tap. head_total changes there only at that tap's own
    // count strobe, after its last use.
    if (scan_loading) run_addend <= 8'd1;
    else if (scan_end) run_addend <= head_total;

    if (scan_loading) begin
      run_length <= '0;
      run_empty <= 1'b1;
      best_length <= '0;
      best_start <= '0;
      head_done <= 1'b0;
      head_total <= 8'd1;
    end else if (count_bad) begin
      run_length <= '0;
      run_empty <= 1'b1;
      if (!head_done) begin
        head_done <= 1'b1;
        head_total <= run_total;
      end
    end else if (count_good) begin
      run_length <= run_total;
      run_empty <= 1'b0;
      if (run_empty) run_start <= {1'b0, tap};
      if (run_beats_best) begin
        best_length <= run_total;
        best_start <= run_empty ? {1'b0, tap} : run_start;
      end
    end

    if (tap_write) trained_tap[tap_lane] <= centre;
    if (reset_local) trained <= 1'b0;
    else if (tap_write && tap_lane == 2'd2) trained <= 1'b1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge link_clk)
    if (state == SCAN && scan_step == SCAN_COUNT && column_ready && columns_last && !column_retry
        && (count_good != !column_bad || count_bad != column_bad))
      $error("link_rx: count strobe taken at stage[7] differs at column_ready");

  // The addend as the state decode set it, at SCAN_LOAD and at each counted column of the last tap
  logic [7:0] decoded_addend;
  logic [7:0] decoded_total;

  always_ff @(posedge link_clk) begin
    if (state == SCAN && scan_step == SCAN_LOAD) decoded_addend <= 8'd1;
    else if (state == SCAN && scan_step == SCAN_COUNT && column_ready && scan_end) decoded_addend <= head_total;
    decoded_total <= run_length + decoded_addend;
    if ((count_good || count_bad) && run_total != decoded_total)
      $error("link_rx: run total %0d differs from %0d of the decoded addend", run_total, decoded_total);
  end
`endif

  // DELAYF SEQUENCER
  // A request loads the lanes to tap 0 when asked and then steps them, a two-clock MOVE pulse every eight
  // clocks. It starts two clocks after the request, so the centre it takes already includes the last tap.
  logic        delay_start;
  delay_kind_t delay_job;
  logic        delay_busy;
  logic        delay_loading;
  logic [3:0]  delay_timer;
  logic [2:0]  delay_lanes;
  logic [7:0]  steps_left;
  logic        steps_finished;

  always_ff @(posedge link_clk) begin
    delay_start <= delay_request && !reset_local;
    delay_loadn <= '1;
    delay_move <= '0;
    delay_direction <= '0;
    start_done <= 1'b0;
    load_done <= 1'b0;
    step_done <= 1'b0;
    centre_done <= 1'b0;

    if (reset_local) begin
      delay_loadn <= '0;
      delay_busy <= 1'b0;
    end else if (!delay_busy) begin
      if (delay_start) begin
        delay_busy <= 1'b1;
        delay_job <= delay_kind;
        delay_loading <= delay_kind != DELAY_STEP;
        delay_timer <= '0;
        delay_lanes <= delay_kind == DELAY_ALL ? 3'b111 : 3'b001 << scan_lane;
        steps_finished <= 1'b0;
        case (delay_kind)
          DELAY_ALL: steps_left <= {1'b0, start_quarter, 5'd0};
          DELAY_LANE: steps_left <= '0;
          DELAY_STEP: steps_left <= 8'd1;
          default: steps_left <= {1'b0, centre};
        endcase
      end
    end else if (delay_loading) begin
      if (delay_timer < 4'd4) delay_loadn <= ~delay_lanes;
      if (delay_timer == 4'd15) begin
        delay_loading <= 1'b0;
        steps_finished <= steps_left == '0;
      end
      delay_timer <= delay_timer + 4'd1;
    end else if (steps_finished) begin
      delay_busy <= 1'b0;
      start_done <= delay_job == DELAY_ALL;
      load_done <= delay_job == DELAY_LANE;
      step_done <= delay_job == DELAY_STEP;
      centre_done <= delay_job == DELAY_CENTRE;
    end else begin
      if (delay_timer[2:1] == 2'd0) delay_move <= delay_lanes;
      if (delay_timer[2:0] == 3'd7) begin
        steps_left <= steps_left - 8'd1;
        steps_finished <= steps_left == 8'd1;
      end
      delay_timer <= {1'b0, delay_timer[2:0] + 3'd1};
    end
  end

  // FRAMING STATE
  logic [1:0]  frame_index;
  logic [1:0]  bad_frames;
  logic        superframe_seen;
  logic [7:0]  crc;
  logic [7:0]  crc_pair;                                 // after this column's two control bytes
  logic        crc_good;                                 // frame 3: c7 matches c0 to c6
  logic        control_error;
  logic [25:0] superframe_count;
  logic        count_in_second;                          // superframe_count is below SECOND
  logic        data_valid;
  logic        source_locked;

  always_ff @(posedge link_clk) count_in_second <= below(superframe_count, 26'(SECOND));

  // The check byte is worked a lane at a time as the lanes are decoded.
  logic [7:0] crc_first;                                 // after lane 1's byte
  logic       lane0_k28_5;

  always_ff @(posedge link_clk) begin
    if (stage[4]) lane0_k28_5 <= lane_byte[0] == K28_5;
    if (stage[5]) crc_first <= crc8(lane0_k28_5 ? 8'd0 : crc, lane_byte[1]);
    if (stage[6]) begin
      crc_pair <= crc8(crc_first, lane_byte[2]);
      crc_good <= crc_first == lane_byte[2];
      frame_ok <= lane_control[0] && !lane_error[0]
               && (lane_byte[0] == K28_5 || (lane_byte[0] == K28_1 && (!superframe_seen || frame_index != 2'd3)));
      scan_bad <= scan_lane == 2'd0 ? lane_error[0] : lane_error[scan_lane] || lane_control[scan_lane];
      witness_bad[0] <= 1'b0;
      witness_bad[1] <= !(lane_error[1] || lane_control[1]) && ((frame_index == 2'd1 && lane_byte[1][7:1] != '0)
                                                             || (frame_index == 2'd2 && lane_byte[1] != '0));
      witness_bad[2] <= !(lane_error[2] || lane_control[2]) && ((frame_index == 2'd0 && lane_byte[2][6:2] != '0)
                                                             || (frame_index == 2'd1 && lane_byte[2] != '0));
    end
  end

  // FIFO WRITE SIDE
  // published never resets, so a link reset discards what it had not yet shown to the reader.
  logic [FIFO_WIDTH-1:0] fifo_memory [FIFO_DEPTH];
  logic        fifo_read;
  logic [8:0]  fifo_read_address;
  logic [FIFO_WIDTH-1:0] fifo_read_data;
  logic [9:0]  read_gray;
  logic [9:0]  write_pointer;
  logic [9:0]  header_address;
  logic        header_pending;
  logic        superframe_writing;
  logic [9:0]  published = '0;
  logic [9:0]  publish_limit = '0;                       // written words end here, a clock late
  logic [9:0]  write_gray = '0;
  logic [9:0]  read_gray_meta = '0;
  logic [9:0]  read_gray_sync = '0;
  logic [9:0]  read_pointer = '0;
  logic [9:0]  used = '0;
  logic        room;                                     // a whole superframe fits in the FIFO

  // The room check at a superframe start sees pointers two clocks old. The write pointer does not move in
  // the clocks before a control column, and an old read pointer only understates the room.
  always_ff @(posedge link_clk) begin
    read_pointer <= binary(read_gray_sync);
    used <= write_pointer - read_pointer;
    room <= below(26'(used), 26'(FIFO_DEPTH - FREE_NEEDED + 1));
  end

  // EVENTS TOWARD DP_CLK
  logic crc_toggle = 1'b0;
  logic code_toggle = 1'b0;
  logic overflow_toggle = 1'b0;
  logic locked = 1'b0;
  logic [3:0] alive_divider = '0;

  always_ff @(posedge link_clk) alive_divider <= alive_divider + 4'd1;

  // The limit holds at published through a reset, because the write pointer is moved back to it there.
  always_ff @(posedge link_clk) begin
    read_gray_meta <= read_gray;
    read_gray_sync <= read_gray_meta;
    if (reset_local) publish_limit <= published;
    else publish_limit <= header_pending ? header_address : write_pointer;
    if (!reset_local && published != publish_limit) published <= published + 10'd1;
    write_gray <= gray(published);
  end

  // DECISIONS
  // Registered a clock before the strobe or the column that acts on them, from values that hold until then.
  // The events are one-clock pulses at the strobe or the column itself, and each carries the state it
  // belongs to, so the state machine sees single flags. A state taken here cannot change before the
  // column, except by a reset, which no event survives.
  logic comma_pair;                                      // a comma nine symbols after the last
  logic comma_missing;                                   // eleven symbols without a comma
  logic in_lanes;                                        // a column of the lane search
  logic in_framing;                                      // a column of frame lock
  logic lane_wait [LANES];                               // grace columns after a slip
  logic lane_slip [LANES];
  logic lanes_lost;                                      // lane 0 lost its commas
  logic realign;                                         // a lane sits on an alias of its symbols
  logic realign_slip [LANES];                            // the lane that realign slips
  logic frame_lost;                                      // a second frame without the expected comma
  logic write_rewind;                                    // frame lock lost with a header pending
  logic column_advance;                                  // the column reserves a header word
  logic column_room;                                     // room as column_advance saw it
  logic column_write;                                    // column_word is written
  logic sample_write;                                    // byte_pair holds a sample to write
  logic [8:0] column_address;
  logic [FIFO_WIDTH-1:0] column_word;
  logic column_moves;                                    // the column changes the state to column_state
  state_t column_state;
  logic column_restart;                                  // the lane search gives up, to START
  logic column_scan;                                     // the lanes are found before training
  logic column_lanes_done;                               // the lanes are found
  logic lanes_column;                                    // the next clock acts on a column, by state
  logic framing_column;
  logic framing_control;
  logic alias_found;
  logic frame_missed;

  assign lanes_column = column_live && state == LANES_ALIGN;
  assign framing_column = column_live && state == FRAMING;
  assign framing_control = framing_column && column_last;
  assign alias_found = !frame_start && superframe_seen
                    && (witness_bad[1] || witness_bad[2] || (frame_index == 2'd2 && crc_failed && !crc_good));
  assign frame_missed = bad_frames == 2'd1 && !frame_ok;

  // Sample columns alternate one and two words. The column and superframe_writing change on the clock
  // before the column's first byte is decoded, so they belong to the column here.
  assign sample_write = superframe_writing && !column_last && !reset_local
                     && (column[0] ? stage[4] || stage[6] : stage[5]);

  always_ff @(posedge link_clk) begin
    comma_pair <= symbol_stb && state == COMMA && lane_comma && comma_seen && comma_strobes_eight;
    comma_missing <= symbol_stb && state == COMMA && !lane_comma && comma_strobes_ten;

    // Column events
    in_lanes <= lanes_column;
    in_framing <= framing_column;
    lanes_lost <= lanes_column && column_synced && (comma0 != column_last || lane0_error);
    realign <= framing_control && alias_found;
    frame_lost <= framing_control && frame_missed;
    write_rewind <= framing_control && frame_missed && header_pending;
    column_advance <= framing_column && column_last && frame_start && room;
    column_write <= sample_write || (framing_column && column_last && header_pending
                                     && (frame_start || (superframe_seen && frame_index == 2'd2)));

    // State changes of the column
    column_moves <= 1'b0;
    column_restart <= 1'b0;
    column_scan <= 1'b0;
    column_lanes_done <= 1'b0;
    if (lanes_column) begin
      if (column_synced && (comma0 != column_last || lane0_error)) begin
        column_moves <= 1'b1;
        column_state <= COMMA;
      end
      if (lane_slips_last) begin
        column_moves <= 1'b1;
        column_state <= START;
        column_restart <= 1'b1;
      end else if (lanes_good) begin
        column_moves <= 1'b1;
        column_state <= SCAN;
        if (trained) column_state <= FRAMING;
        column_scan <= !trained;
        column_lanes_done <= 1'b1;
      end
    end
    if (framing_control) begin
      if (alias_found) begin
        column_moves <= 1'b1;
        column_state <= LANES_ALIGN;
      end
      if (frame_missed) begin
        column_moves <= 1'b1;
        column_state <= COMMA;
      end
    end

    // Column values
    if (stage[7]) begin
      for (int l = 1; l < LANES; l++) begin
        lane_wait[l] <= lane_grace[l] != '0;
        lane_slip[l] <= lane_grace[l] == '0 && data_error[l];
      end
      realign_slip[1] <= witness_bad[1];
      realign_slip[2] <= witness_bad[2] || !witness_bad[1];
      column_room <= room;
    end

    // SAMPLE AND HEADER WORDS
    // A sample is two bytes in lane order, so it is written from byte_pair on the clock after its second
    // byte is decoded. Bits 27 to 16 of a sample word are not read and carry the header's fields, which
    // keeps them off the multiplexer. The header written at a superframe start is the last one's, which was
    // not finished.
    if (sample_write) begin
      column_address <= write_pointer[8:0];
      column_word <= {1'b0, pair_error[0] || pair_error[1], data_valid, source_locked, superframe_count[25:16],
                      byte_pair};
    end else if (stage[7] && column_last) begin
      column_address <= header_address[8:0];
      column_word <= {1'b1, !frame_start && crc_good && !control_error && !data_error[1] && !data_error[2]
                              && frame_ok && count_in_second, data_valid, source_locked, superframe_count};
    end
  end

  always_ff @(posedge link_clk) begin
    delay_request <= 1'b0;
    scan_slip <= 1'b0;
    scan_forward <= 1'b0;

    // DELAYS TO THE START TAP, THEN THE LANE 0 COMMA SEARCH
    // Each flag here is raised only in the state that it belongs to.
    if (start_done) state <= COMMA;
    if (comma_pair) begin
      state <= LANES_ALIGN;
      column_synced <= 1'b0;
    end
    if (comma_missing && comma_slips_last) begin
      state <= START;
      start_quarter <= start_quarter + 2'd1;
      delay_request <= 1'b1;
      delay_kind <= DELAY_ALL;
    end

    case (state)
      // EYE SCAN: CODE ERRORS AT EVERY TAP, THEN THE CENTRE OF THE LONGEST ERROR-FREE RUN
      // The sweep spans 0.96 of a bit, so an eye cut at tap 0 goes on past tap 127 one bit later. The lane is
      // slipped a bit later when the run from tap 0 ends, and a run that reaches the last tap is joined to that
      // run modulo 128. A bad tap 0 is measured once more a bit earlier, because a lane locked at a later start
      // tap can see the bit before there.
      SCAN: begin
        case (scan_step)
          SCAN_LOAD: begin
            tap <= '0;
            scan_tried <= 1'b0;
            if (load_done) begin
              scan_step <= SCAN_SETTLE;
              columns_left <= lfsr_before(5);
              columns_last <= 1'b0;
            end
          end
          SCAN_SETTLE: if (column_ready) begin
            scan_error <= 1'b0;
            if (columns_last) begin
              scan_step <= SCAN_COUNT;
              columns_left <= lfsr_before(SCAN_COLUMNS - 1);
              columns_last <= 1'b0;
            end else begin
              columns_left <= lfsr_next(columns_left);
              columns_last <= columns_left == lfsr_before(1);
            end
          end
          SCAN_COUNT: if (column_ready) begin
            columns_left <= lfsr_next(columns_left);
            columns_last <= columns_left == lfsr_before(1);
            if (scan_bad) scan_error <= 1'b1;
            // A slipped lane can keep a wrong running disparity through several balanced symbols, so the
            // second try of tap 0 settles for a whole count.
            if (column_retry) begin
              scan_tried <= 1'b1;
              scan_forward <= 1'b1;
              scan_step <= SCAN_SETTLE;
              columns_left <= lfsr_before(SCAN_COLUMNS - 1);
              columns_last <= 1'b0;
            end else if (columns_last) begin
              if (column_bad && !head_done) scan_slip <= !run_empty || scan_tried;
              delay_request <= 1'b1;
              if (scan_end) begin
                scan_step <= SCAN_CENTRE;
                delay_kind <= DELAY_CENTRE;
              end else begin
                scan_step <= SCAN_MOVE;
                delay_kind <= DELAY_STEP;
              end
            end
          end
          SCAN_MOVE: if (step_done) begin
            tap <= tap + 7'd1;
            scan_step <= SCAN_SETTLE;
            columns_left <= lfsr_before(5);
            columns_last <= 1'b0;
          end
          SCAN_CENTRE: if (centre_done) begin
            if (eye_closed) begin
              state <= START;
              start_quarter <= start_quarter + 2'd1;
              delay_request <= 1'b1;
              delay_kind <= DELAY_ALL;
            end else if (last_lane) begin
              state <= COMMA;
            end else begin
              scan_lane <= scan_lane + 2'd1;
              scan_step <= SCAN_LOAD;
              delay_request <= 1'b1;
              delay_kind <= DELAY_LANE;
            end
          end
          default: scan_step <= SCAN_LOAD;
        endcase
      end

      START, COMMA, LANES_ALIGN, FRAMING: ;
      default: state <= START;
    endcase

    // LANES 1 AND 2 SLIP UNTIL THEIR SYMBOLS DECODE WITHOUT ERRORS
    if (in_lanes) begin
      column <= comma0 ? 4'd0 : next_column;
      column_last <= !comma0 && column == 4'd7;
      if (comma0) column_synced <= 1'b1;
      if (column_restart) begin
        start_quarter <= start_quarter + 2'd1;
        delay_request <= 1'b1;
        delay_kind <= DELAY_ALL;
      end
      if (column_scan) begin
        delay_request <= 1'b1;
        delay_kind <= DELAY_LANE;
      end
      if (column_lanes_done) begin
        crc_failed <= 1'b0;
        scan_step <= SCAN_LOAD;
        scan_lane <= '0;
        bad_frames <= '0;
        superframe_seen <= 1'b0;
      end
    end

    // FRAMING, CONTROL COLUMN AND SAMPLES
    if (in_framing) begin
      column <= next_column;
      column_last <= column == 4'd7;
      if (any_error) code_toggle <= ~code_toggle;

      if (column_last) begin
        // Control column
        bad_frames <= frame_ok ? 2'd0 : bad_frames + 2'd1;
        frame_index <= frame_start ? 2'd0 : frame_index + 2'd1;
        if (!frame_ok) control_error <= 1'b1;

        if (frame_start) begin
          superframe_seen <= 1'b1;
          locked <= 1'b1;
          control_error <= data_error[1] || data_error[2];
          crc <= crc_pair;
          superframe_count[15:0] <= {lane_byte[2], lane_byte[1]};
          if (column_room) begin
            header_pending <= 1'b1;
            header_address <= write_pointer;
            superframe_writing <= 1'b1;
          end else begin
            header_pending <= 1'b0;
            superframe_writing <= 1'b0;
            overflow_toggle <= ~overflow_toggle;
          end
        end else if (superframe_seen) begin
          if (data_error[1] || data_error[2]) control_error <= 1'b1;
          case (frame_index)
            2'd0: begin
              crc <= crc_pair;
              superframe_count[25:16] <= {lane_byte[2][1:0], lane_byte[1]};
              data_valid <= lane_byte[2][7];
            end
            2'd1: begin
              crc <= crc_pair;
              source_locked <= lane_byte[1][0];
            end
            2'd2: begin
              header_pending <= 1'b0;
              crc_failed <= !crc_good;
              if (!crc_good) crc_toggle <= ~crc_toggle;
            end
            default: ;
          endcase
        end

        // Lanes on an alias: idle D0.0 data still decodes after a slip of a few bits, so the
        // bytes fixed at zero and the check byte show which lane to slip again.
        if (realign) begin
          locked <= 1'b0;
          superframe_writing <= 1'b0;
          superframe_seen <= 1'b0;
        end

        if (frame_lost) begin
          locked <= 1'b0;
          superframe_writing <= 1'b0;
          superframe_seen <= 1'b0;
          header_pending <= 1'b0;
        end
      end else if (comma0) begin
        control_error <= 1'b1;
      end
    end

    if (column_moves) state <= column_state;

    // The reset comes last and names only what it clears, so the other registers do not wait on it.
    if (reset_local) begin
      state <= START;
      delay_request <= 1'b1;
      delay_kind <= DELAY_ALL;
      start_quarter <= '0;
      header_pending <= 1'b0;
      superframe_writing <= 1'b0;
      superframe_seen <= 1'b0;
      locked <= 1'b0;
      crc_toggle <= crc_toggle;
      code_toggle <= code_toggle;
      overflow_toggle <= overflow_toggle;
    end
  end

  // COMMA SEARCH COUNTS
  // Cleared whenever the receiver enters the comma search. They run unread in the other states, because
  // comma_pair and comma_missing are taken only in the search.
  logic comma_restart;

  assign comma_restart = start_done || (centre_done && !eye_closed && last_lane)
                      || lanes_lost || frame_lost;

  always_ff @(posedge link_clk) begin
    if (comma_restart) begin
      comma_seen <= 1'b0;
      comma_strobes <= '0;
      comma_strobes_eight <= 1'b0;
      comma_strobes_ten <= 1'b0;
      comma_slips <= lfsr_before(24);
      comma_slips_last <= 1'b0;
    end else if (stage[0]) begin
      if (captured_comma || comma_missing) begin
        comma_strobes <= '0;
        comma_strobes_eight <= 1'b0;
        comma_strobes_ten <= 1'b0;
        comma_seen <= captured_comma;
      end else begin
        comma_strobes <= comma_strobes + 4'd1;
        comma_strobes_eight <= comma_strobes == 4'd7;
        comma_strobes_ten <= comma_strobes == 4'd9;
      end
      if (comma_missing) begin
        comma_slips <= lfsr_next(comma_slips);
        comma_slips_last <= comma_slips == lfsr_before(1);
      end
    end
  end

  // LANE OFFSETS AND THE LANE SEARCH
  // A lane search starts when lane 0 finds its commas and again when frame lock finds a lane on an alias.
  logic lanes_restart;

  // The scan's slips step the window one bit older at a time, once for a bit earlier and nine times for a bit
  // later, so the offsets need no second direction.
  logic [8:0]  scan_steps = '0;
  logic [2:0]  scan_bump = '0;

  always_ff @(posedge link_clk) begin
    if (scan_slip) scan_steps <= '1;
    else scan_steps <= {1'b0, scan_steps[8:2], scan_steps[1] | scan_forward};
    for (int l = 0; l < LANES; l++) scan_bump[l] <= scan_steps[0] && scan_lane == 2'(l);
  end

  assign lanes_restart = comma_pair || realign;

  always_ff @(posedge link_clk) begin
    if (comma_missing) offset[0] <= offset[0] == 4'd9 ? 4'd0 : offset[0] + 4'd1;
    if (lanes_restart) begin
      lane_slips <= lfsr_before(60);
      lane_slips_last <= 1'b0;
      for (int l = 1; l < LANES; l++) begin
        lane_good[l] <= lfsr_before(GOOD_COLUMNS);
        lane_full[l] <= 1'b0;
        lane_grace[l] <= 3'd5;
        if (realign && realign_slip[l]) offset[l] <= offset[l] == 4'd9 ? 4'd0 : offset[l] + 4'd1;
      end
    end else if (in_lanes) begin
      for (int l = 1; l < LANES; l++) begin
        if (lane_wait[l]) begin
          lane_grace[l] <= lane_grace[l] - 3'd1;
        end else if (lane_slip[l]) begin
          offset[l] <= offset[l] == 4'd9 ? 4'd0 : offset[l] + 4'd1;
          lane_grace[l] <= 3'd5;
          lane_good[l] <= lfsr_before(GOOD_COLUMNS);
          lane_full[l] <= 1'b0;
          lane_slips <= lfsr_next(lane_slips);
          lane_slips_last <= lane_slips == lfsr_before(1);
        end else if (!lane_full[l]) begin
          lane_good[l] <= lfsr_next(lane_good[l]);
          lane_full[l] <= lane_good[l] == lfsr_before(1);
        end
      end
    end
    for (int l = 0; l < LANES; l++) if (scan_bump[l]) offset[l] <= offset[l] == 4'd9 ? 4'd0 : offset[l] + 4'd1;
    if (reset_local) for (int l = 0; l < LANES; l++) offset[l] <= '0;
  end

  // WRITE POINTER
  // Moved back to the published pointer by a reset, and to the pending header when frame lock is lost.
  always_ff @(posedge link_clk) begin
    if (reset_local) write_pointer <= published;
    else if (write_rewind) write_pointer <= header_address;
    else if (sample_write || column_advance) write_pointer <= write_pointer + 10'd1;
  end

  // ELASTIC FIFO MEMORY
  always_ff @(posedge link_clk) begin
    if (column_write) fifo_memory[column_address] <= column_word;
  end

  always_ff @(posedge dp_clk) begin
    if (fifo_read) fifo_read_data <= fifo_memory[fifo_read_address];
  end

  // DATAPATH SIDE
  // The aligner takes its own copy of dp_rst, a clock late at both edges, because the shared reset crossed the
  // die into its read decision within one clock. The copy also clears the sample output in the clock that the
  // aligner's own registers are still to be cleared, so the output falls at the same edge as before.
  logic        dp_rst_local;
  logic [15:0] align_sample;
  logic        align_valid;

  timing_copy reset_copy (.clk(dp_clk), .d(dp_rst), .q(dp_rst_local));

  assign rx_sample = dp_rst_local ? '0 : align_sample;
  assign rx_valid = align_valid && !dp_rst_local;

  link_align #(.SECOND(SECOND)) align (
    .dp_clk, .dp_rst (dp_rst_local), .sample_stb, .link_due, .time_valid, .rx_sample (align_sample),
    .rx_valid (align_valid),
    .write_gray, .read_gray, .fifo_read, .fifo_read_address, .fifo_read_data,
    .link_rst, .trained, .locked, .trained_tap, .alive_toggle(alive_divider[3]), .crc_toggle, .code_toggle,
    .overflow_toggle, .status_clock_alive, .status_trained, .status_locked, .status_aligned,
    .status_source_locked, .status_held, .lane_tap, .event_clock_lost, .event_lock_lost, .event_mismatch, .event_overflow,
    .event_underflow, .event_idle, .crc_error_count, .code_error_count, .alignment_count
  );

endmodule
