// Output buffer, time tag and the framers of the beam link and the reserved link.
module output_link
  import fsc_pkg::*;
  import link_pkg::*;
#(
  parameter int SECOND = SAMPLES_PER_SECOND,
  parameter int RELEASE_DELAY = OUTPUT_DELAY,            // free_count slots from beam time to release
  parameter int TAG_LATENCY = LATENCY                    // release sec_count less the tag
) (
  // DATAPATH CLOCK DOMAIN
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        sample_stb,
  input  logic [25:0] sec_count,
  input  logic [31:0] free_count,
  input  logic        superframe_stb,
  input  logic        time_valid,
  input  logic        beam_valid,
  input  logic [15:0] beam_sample,
  input  logic [31:0] beam_time,

  // OUTPUT CLOCK DOMAIN
  input  logic        out_clk,
  input  logic        out_rst,
  output logic [5:0]  beam_q,
  output logic [5:0]  aux_q,
  output logic        status_sending,                    // beam superframes carry data
  output logic [15:0] cut_count                          // superframes cut short by a missing sample
);

  // A superframe's column 0 starts this many out_clk cycles after its first sample reaches the
  // crossing, which leaves four cycles of margin for its last sample.
  localparam int START_DELAY = 10;
  localparam int SUPERFRAME_CLOCKS = COLUMNS * FRAMES_PER_SUPERFRAME * CLOCKS_PER_SYMBOL;
  localparam int REPHASE_POSITION = SUPERFRAME_CLOCKS - START_DELAY + 1;

  // LOCAL RESETS
  // out_rst comes from the shell's reset generator across the device, so it is registered here, one out_clk
  // cycle later, once for the buffer and schedule and once for each framer, because the framers drive pins on
  // opposite sides of the die. keep on all three copies stops yosys merging them, so each is placed by its own
  // loads.
  logic out_reset;
  logic beam_reset;
  logic aux_reset;

  (* keep *) always_ff @(posedge out_clk) out_reset <= out_rst;
  (* keep *) always_ff @(posedge out_clk) beam_reset <= out_rst;
  (* keep *) always_ff @(posedge out_clk) aux_reset <= out_rst;

  // OUTPUT BUFFER
  logic [17:0] buffer [2048];                            // {beam_valid, beam_time[11], sample}
  logic [17:0] buffer_data;
  logic [31:0] release_time;
  logic [31:0] first_time;
  logic        started;
  logic        release_written;

  assign release_time = free_count - 32'(RELEASE_DELAY);

  always_ff @(posedge dp_clk) begin
    if (sample_stb && !dp_rst) buffer[beam_time[10:0]] <= {beam_valid, beam_time[11], beam_sample};
  end

  // The EBR output is registered once more before any logic, for timing.
  logic [17:0] buffer_read;

  always_ff @(posedge dp_clk) begin
    if (sample_stb) buffer_read <= buffer[release_time[10:0]];
    buffer_data <= buffer_read;
  end

  // SUPERFRAME START AND TAG AT RELEASE
  // Superframes start where epoch_count is a multiple of 48, so their phase survives every reset.
  logic        releasing;
  logic        move_toggle = 1'b0;                       // flips when a restart stops the release
  logic        superframe_start;
  logic        superframe_valid;
  logic        release_stb;
  logic        release_write;                            // the released word reaches the crossing
  logic        release_start;
  logic        release_first;                             // the first word released after a stop
  logic        release_lap;
  logic [25:0] tag;
  logic [27:0] tag_hold;                                  // {time, valid, tag}, held for a superframe
  logic        previous_good;                             // the sample released before this one was valid
  logic        superframe_good;

  assign superframe_start = sample_stb && superframe_stb;
  // At a superframe start buffer_data still holds the sample released before it, so the data-valid bit is
  // that sample's beam_valid. The bit then falls a sample late and rises a superframe late, and a sample
  // whose own beam_valid is clear is sent as zero.
  assign previous_good = release_written && release_lap == buffer_data[16] && buffer_data[17];
  assign superframe_good = started && $signed(release_time - first_time) >= 0 && previous_good;
  assign tag = sec_count >= 26'(TAG_LATENCY) ? sec_count - 26'(TAG_LATENCY)
                                             : sec_count + 26'(SECOND - TAG_LATENCY);

  // A restart on a PPS drops time_valid for its countdown without a dp_rst. The release then stops until the
  // first superframe start of the new counts, and the toggle tells the framers to hold for it.
  always_ff @(posedge dp_clk) begin
    if (releasing && !time_valid && !dp_rst) move_toggle <= !move_toggle;
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      releasing <= 1'b0;
      started <= 1'b0;
      release_stb <= 1'b0;
      release_write <= 1'b0;
      superframe_valid <= 1'b0;
      tag_hold <= '0;
    end else begin
      release_stb <= sample_stb && time_valid && (releasing || superframe_start);
      release_write <= release_stb;
      if (!time_valid) releasing <= 1'b0;
      else if (superframe_start) releasing <= 1'b1;
      if (sample_stb) begin
        // The start point is the first sample that the synthesis bank marks valid, because after a dp_rst
        // its beam_time still holds the time from before the reset until it writes again.
        if (!started && beam_valid) begin
          started <= 1'b1;
          first_time <= beam_time;
        end
        release_written <= started && $signed(release_time - first_time) >= 0;
        release_start <= superframe_start;
        release_first <= superframe_start && !releasing;
        release_lap <= release_time[11];
        if (superframe_start) begin
          superframe_valid <= superframe_good;
          tag_hold <= {time_valid, superframe_good, tag};
        end
      end
    end
  end

  // CROSSING TO OUT_CLK
  // Sixteen words of distributed RAM with Gray pointers; neither pointer is reset, so a reset of one
  // side never shows the other a word that was not written. The first word after a restart is marked, so the
  // out_clk side can tell it from a late word of the old counts.
  logic [17:0] crossing [16];                            // {first after a stop, superframe start, sample}
  logic [1:0]  crossing_flags [16];                      // the same two flags, read as each word arrives
  logic [4:0]  write_pointer = '0;
  logic [4:0]  write_gray = '0;
  logic [4:0]  read_gray = '0;
  logic [4:0]  read_gray_meta = '0;
  logic [4:0]  read_gray_sync = '0;
  logic [4:0]  read_pointer_dp;
  logic        crossing_full;
  logic [15:0] release_sample;

  function automatic logic [4:0] gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] binary5(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  assign read_pointer_dp = binary5(read_gray_sync);
  assign crossing_full = write_pointer - read_pointer_dp == 5'd16;
  assign release_sample = superframe_valid && release_written && release_lap == buffer_data[16] && buffer_data[17]
                          ? buffer_data[15:0] : 16'd0;

  always_ff @(posedge dp_clk) begin
    read_gray_meta <= read_gray;
    read_gray_sync <= read_gray_meta;
    if (release_write && !dp_rst && !crossing_full) begin
      crossing[write_pointer[3:0]] <= {release_first, release_start, release_sample};
      crossing_flags[write_pointer[3:0]] <= {release_first, release_start};
      write_pointer <= write_pointer + 5'd1;
    end
    write_gray <= gray5(write_pointer);
  end

  // OUT_CLK SIDE OF THE CROSSING
  logic [4:0]  write_gray_meta = '0;
  logic [4:0]  write_gray_sync = '0;
  logic [4:0]  read_pointer = '0;
  logic [17:0] head_meta;
  logic        available;
  logic        pop;
  logic        popped;
  logic [27:0] tag_hold_meta;
  logic        move_meta = 1'b0;
  logic        move_sync = 1'b0;
  logic        move_seen = 1'b0;
  logic        move_event;
  logic        flushing;                                 // the words before the new start are dropped
  logic [4:0]  flush_end;
  logic [4:0]  written;
  logic [4:0]  written_seen = '0;
  logic        fresh_mark;                               // the word at fresh_index has just arrived, marked
  logic        fresh_start;                              // or unmarked with a superframe start
  logic [4:0]  fresh_index;
  logic [1:0]  flags_meta;                               // flags at written_seen, read every clock

  always_ff @(posedge out_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
    head_meta <= crossing[read_pointer[3:0]];
    available <= read_pointer != binary5(write_gray_sync);
    if (pop) read_pointer <= read_pointer + 5'd1;
    read_gray <= gray5(read_pointer);
    move_meta <= move_toggle;
    move_sync <= move_meta;
    move_seen <= move_sync;
    flags_meta <= crossing_flags[written_seen[3:0]];
    fresh_mark <= written != written_seen && flags_meta[1];
    fresh_start <= written != written_seen && flags_meta == 2'b01;
    fresh_index <= written_seen;
    if (written != written_seen) written_seen <= written_seen + 5'd1;
  end

  assign move_event = move_sync != move_seen;
  assign written = binary5(write_gray_sync);

  // SCHEDULE
  logic [4:0] phase;                                     // one-hot clock of the symbol
  logic [3:0] column;
  logic [1:0] frame;
  logic [7:0] position;
  logic [3:0] next_column;
  logic [1:0] next_frame;
  logic       rephase;

  assign next_column = column == 4'd8 ? 4'd0 : column + 4'd1;
  assign next_frame = column == 4'd8 ? frame + 2'd1 : frame;

  always_ff @(posedge out_clk) begin
    if (out_reset) begin
      phase <= 5'b00001;
      column <= '0;
      frame <= '0;
      position <= '0;
    end else if (rephase) begin
      position <= 8'(REPHASE_POSITION);
      frame <= 2'(REPHASE_POSITION / 45);
      column <= 4'((REPHASE_POSITION % 45) / CLOCKS_PER_SYMBOL);
      phase <= 5'b00001 << (REPHASE_POSITION % CLOCKS_PER_SYMBOL);
    end else begin
      position <= position == 8'(SUPERFRAME_CLOCKS - 1) ? 8'd0 : position + 8'd1;
      if (phase[4]) begin
        phase <= 5'b00001;
        column <= next_column;
        frame <= next_frame;
      end else begin
        phase <= {phase[3:0], 1'b0};
      end
    end
  end

  // SUPERFRAME SOURCE
  logic        data_ready;                               // a superframe start has arrived in phase
  logic        sending;                                  // this superframe carries beam samples
  logic        cut;
  logic        aux_cut;                                  // the reserved superframe is cut by a restart
  logic        moving;                                   // a restart was seen, its first start not yet taken
  logic        blank;                                    // no superframe, every column an invalid code
  logic        blank_next;
  logic        waiting;                                  // words are dropped until a start arrives
  logic        arrival_open;                             // waiting and no restart held, a clock late
  logic        start_seen;                               // a superframe start arrived for the next column 0
  logic        take;                                     // the first start of the new counts arrives
  logic        begin_next;                               // the next superframe carries beam samples
  logic        was_empty;
  logic        arrival;
  logic        in_phase;
  logic [25:0] count;
  logic        count_valid;
  logic        time_known;
  logic [15:0] first_sample;
  logic [7:0]  held_byte;
  logic [7:0]  beam_byte [LANES];
  logic [7:0]  aux_byte [LANES];
  logic        control;
  logic        corrupt;
  logic        aux_corrupt;
  logic        load;
  logic [7:0]  beam_crc, aux_crc;
  logic        prepare;
  logic        pop_slot;                                 // a sample of a sending superframe is due
  logic        start_slot;                               // and it is the superframe's first
  logic        pop_ok;
  logic        pop_fail;
  logic        aux_fail;                                 // a failed pop cuts the reserved link too
  logic [25:0] next_count;
  logic        next_valid;
  logic        next_time;
  logic [3:0]  upcoming_column;                          // next_column, a clock late
  logic [1:0]  upcoming_frame;
  logic        upcoming_control;                         // upcoming_column is 0
  logic        send_odd;                                 // sending, and upcoming_column odd
  logic        send_even;                                // sending, and upcoming_column even but not 0
  logic [7:0]  beam_control [1:2];                       // control bytes of the next column 0
  logic [7:0]  aux_control [1:2];
  logic [7:0]  beam_next [LANES];                        // column bytes gathered ahead of prepare
  logic [7:0]  aux_next [LANES];
  logic        next_control;
  logic        head_to_lane2;                            // lane 2 takes the sample at the head

  assign prepare = phase[3];
  assign load = phase[4];
  assign waiting = !data_ready && (!sending || cut);
  assign arrival = arrival_open && available && !popped && head_meta[16] && was_empty;
  assign take = moving && fresh_mark;
  assign begin_next = data_ready && (!moving || start_seen);
  assign blank_next = next_control && upcoming_frame == 2'd0 ? moving && !begin_next && !blank : blank;
  assign pop_ok = available && !popped && head_meta[16] == start_slot;
  assign pop_fail = pop_slot && !pop_ok;
  assign aux_fail = pop_fail && moving;
  // Prepared ahead, from values that hold for the last column of a superframe. in_phase is taken from the
  // previous position, which a rephase does not disturb because it is only read while data_ready is low.
  // The pop slots are decided a clock before the pops at clocks 1 and 3 of a symbol.
  always_ff @(posedge out_clk) begin
    in_phase <= position >= 8'(REPHASE_POSITION - 3) && position <= 8'(REPHASE_POSITION - 1);
    pop_slot <= sending && !cut && !take && ((phase[0] && next_column != 4'd0 && next_column[0])
                                    || (phase[2] && upcoming_column != 4'd0));
    start_slot <= phase[0] && next_column == 4'd1 && frame == 2'd0;
    upcoming_column <= next_column;
    upcoming_frame <= next_frame;
    // sending changes only at a prepare, so the flags registered at phase[1] are right at phase[2].
    upcoming_control <= next_column == 4'd0;
    send_odd <= sending && next_column[0];
    send_even <= sending && next_column != 4'd0 && !next_column[0];
    next_count <= data_ready ? tag_hold_meta[25:0]
                : count >= 26'(SECOND - SAMPLES_PER_SUPERFRAME) ? count - 26'(SECOND - SAMPLES_PER_SUPERFRAME)
                : count + 26'(SAMPLES_PER_SUPERFRAME);
    next_valid <= data_ready && tag_hold_meta[26];
    next_time <= data_ready && tag_hold_meta[27];
  end

  // The rephase leaves out out_reset, which takes priority in the schedule anyway. The first start after a
  // restart is timed as it arrives rather than at the head, because words of the old counts may still be ahead
  // of it, and it cuts short the superframe in progress.
  assign rephase = !in_phase && ((!pop_slot && arrival) || take);

  // Once the new start is taken, the words ahead of it are dropped one a clock, so that it is at the head
  // before its first pop. The pointer still moves one step a clock. While a restart is held, only the words
  // of the old counts are dropped.
  always_comb begin
    pop = 1'b0;
    if (!out_reset) begin
      if (flushing) pop = read_pointer != flush_end;
      else if (pop_slot) pop = pop_ok;
      else if (waiting && !arrival) pop = available && !popped && !(moving && head_meta[17]);
    end
  end

  function automatic logic [7:0] control_byte(input logic [2:0] index, input logic [25:0] value,
                                              input logic valid, input logic time_ok);
    case (index)
      3'd0: return value[7:0];
      3'd1: return value[15:8];
      3'd2: return value[23:16];
      3'd3: return {valid, 5'd0, value[25:24]};
      3'd4: return {7'd0, time_ok};
      default: return 8'd0;
    endcase
  endfunction

  // arrival_open is a clock late, to keep the rephase short. It is late only when it closes: a restart closes it
  // at move_event, and after an arrival was_empty is low for the next clock.
  always_ff @(posedge out_clk) begin
    popped <= pop;
    arrival_open <= waiting && !moving && !flushing && !move_event && !out_reset;
    if (!popped) was_empty <= !available;
    if (phase[4] && column == 4'd7 && frame == 2'd3) tag_hold_meta <= tag_hold;

    // Control bytes, two clocks before the column is prepared
    if (phase[1]) begin
      if (upcoming_frame == 2'd0) begin
        beam_control[1] <= next_count[7:0];
        beam_control[2] <= next_count[15:8];
        aux_control[1] <= next_count[7:0];
        aux_control[2] <= next_count[15:8];
      end else begin
        beam_control[1] <= control_byte({upcoming_frame, 1'b0}, count, count_valid, time_known);
        aux_control[1] <= control_byte({upcoming_frame, 1'b0}, count, 1'b0, time_known);
        if (upcoming_frame == 2'd3) begin
          beam_control[2] <= crc8(beam_crc, 8'd0) ^ (cut ? 8'hff : 8'h00);
          aux_control[2] <= crc8(aux_crc, 8'd0) ^ (aux_cut ? 8'hff : 8'h00);
        end else begin
          beam_control[2] <= control_byte({upcoming_frame, 1'b1}, count, count_valid, time_known);
          aux_control[2] <= control_byte({upcoming_frame, 1'b1}, count, 1'b0, time_known);
        end
      end
    end

    if (out_reset) begin
      data_ready <= 1'b0;
      sending <= 1'b0;
      cut <= 1'b0;
      aux_cut <= 1'b0;
      moving <= 1'b0;
      blank <= 1'b0;
      flushing <= 1'b0;
      start_seen <= 1'b0;
      count <= '0;
      count_valid <= 1'b0;
      time_known <= 1'b0;
      cut_count <= '0;
      popped <= 1'b0;
      was_empty <= 1'b0;
    end else begin
      if (arrival) begin
        data_ready <= 1'b1;
        moving <= 1'b0;
      end

      // Column bytes, gathered a clock before they are prepared. Only the second sample of an odd column
      // arrives at the prepare clock itself, because its pop comes two clocks before.
      if (phase[2]) begin
        next_control <= upcoming_control;
        head_to_lane2 <= send_odd;
        if (upcoming_control) begin
          beam_next[0] <= upcoming_frame == 2'd0 ? K28_5 : K28_1;
          aux_next[0] <= upcoming_frame == 2'd0 ? K28_5 : K28_1;
          for (int l = 1; l < LANES; l++) begin
            beam_next[l] <= beam_control[l];
            aux_next[l] <= aux_control[l];
          end
        end else begin
          for (int l = 0; l < LANES; l++) aux_next[l] <= 8'd0;
          beam_next[0] <= send_odd ? first_sample[15:8] : send_even ? held_byte : 8'd0;
          beam_next[1] <= send_odd ? first_sample[7:0] : send_even ? head_meta[15:8] : 8'd0;
          beam_next[2] <= send_even ? head_meta[7:0] : 8'd0;
        end
      end

      // Column bytes, ready one clock before the framers load them
      if (prepare) begin
        control <= next_control && !blank_next;
        corrupt <= blank_next || ((cut || pop_fail) && !next_control);
        // The last pop of a column fails at this clock, after aux_cut was sampled, so the reserved link takes
        // aux_fail directly. Otherwise a restart that misses only the 48th sample cuts the beam link alone.
        aux_corrupt <= blank_next || ((aux_cut || aux_fail) && !next_control);
        for (int l = 0; l < LANES; l++) begin
          beam_byte[l] <= beam_next[l];
          aux_byte[l] <= aux_next[l];
        end
        if (head_to_lane2) beam_byte[2] <= head_meta[15:8];
        if (!next_control && upcoming_column[0]) held_byte <= head_meta[7:0];
        // After a restart a superframe of the old counts starts only if its start word has arrived, and then
        // its missing samples cut it. Otherwise no superframe starts until the first start of the new counts
        // arrives. The hold is given up after one superframe, because that start always comes sooner.
        if (next_control && upcoming_frame == 2'd0) begin
          sending <= begin_next;
          if (!begin_next) data_ready <= 1'b0;
          cut <= 1'b0;
          aux_cut <= 1'b0;
          blank <= blank_next;
          start_seen <= 1'b0;
          if (blank) moving <= 1'b0;
          count <= next_count;
          count_valid <= next_valid;
          time_known <= next_time;
        end
      end

      // Odd columns take their first sample two clocks early
      if (phase[1] && upcoming_column[0]) first_sample <= head_meta[15:0];

      if (fresh_start) start_seen <= 1'b1;

      // A missing sample cuts the superframe, and the beam waits for the next start in phase. After a restart
      // the words of the old counts are still sent in order, so the superframe in progress is cut on both
      // links where its samples run out, or where the first start of the new counts arrives.
      if (move_event) moving <= 1'b1;
      if (aux_fail) aux_cut <= 1'b1;
      if (pop_fail) begin
        cut <= 1'b1;
        data_ready <= 1'b0;
      end
      if (flushing && read_pointer == flush_end) flushing <= 1'b0;
      if (take) begin
        data_ready <= 1'b1;
        moving <= 1'b0;
        flushing <= 1'b1;
        flush_end <= fresh_index;
        if (sending) begin
          cut <= 1'b1;
          aux_cut <= 1'b1;
        end
      end
      if ((pop_fail || (take && sending)) && !cut) cut_count <= cut_count + 16'd1;
    end
  end

  // CHECK BYTES
  // Worked from the control bytes of the next column 0 one byte a clock, as soon as they are ready. Frame 3
  // takes its check byte from beam_crc a clock before the update.
  logic [7:0] beam_crc_base, aux_crc_base;               // zero ahead of frame 0
  logic [7:0] beam_crc_first, aux_crc_first;
  logic       crc_first_step;
  logic       crc_second_step;

  always_ff @(posedge out_clk) begin
    beam_crc_base <= upcoming_frame == 2'd0 ? 8'd0 : beam_crc;
    aux_crc_base <= upcoming_frame == 2'd0 ? 8'd0 : aux_crc;
    crc_first_step <= phase[1] && upcoming_column == 4'd0;
    crc_second_step <= crc_first_step;
    if (crc_first_step) begin
      beam_crc_first <= crc8(beam_crc_base, beam_control[1]);
      aux_crc_first <= crc8(aux_crc_base, aux_control[1]);
    end
    if (crc_second_step) begin
      beam_crc <= crc8(beam_crc_first, beam_control[2]);
      aux_crc <= crc8(aux_crc_first, aux_control[2]);
    end
  end

  assign status_sending = sending;

  // FRAMERS
  link_framer beam_framer (
    .out_clk, .out_rst(beam_reset), .load, .column_byte(beam_byte), .control, .corrupt, .q(beam_q)
  );

  link_framer aux_framer (
    .out_clk, .out_rst(aux_reset), .load, .column_byte(aux_byte), .control, .corrupt(aux_corrupt), .q(aux_q)
  );

endmodule
