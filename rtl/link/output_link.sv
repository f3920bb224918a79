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
  input  logic        frame_stb,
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

  // SUPERFRAME PHASE AND TAG AT RELEASE
  // Superframes start where epoch_count is a multiple of 48, so their phase survives every reset.
  logic [5:0]  superframe_phase;
  logic        phase_known;
  logic        superframe_start;
  logic        superframe_valid;
  logic        release_stb;
  logic        release_write;                            // the released word reaches the crossing
  logic        release_start;
  logic        release_lap;
  logic [25:0] tag;
  logic [27:0] tag_hold;                                  // {time, valid, tag}, held for a superframe
  logic        previous_good;                             // the sample released before this one was valid
  logic        superframe_good;

  assign superframe_start = sample_stb && (frame_stb || (phase_known && superframe_phase == 6'd47));
  // At a superframe start buffer_data still holds the sample released before it, so the data-valid bit is
  // that sample's beam_valid. The bit then falls a sample late and rises a superframe late, and a sample
  // whose own beam_valid is clear is sent as zero.
  assign previous_good = release_written && release_lap == buffer_data[16] && buffer_data[17];
  assign superframe_good = started && $signed(release_time - first_time) >= 0 && previous_good;
  assign tag = sec_count >= 26'(TAG_LATENCY) ? sec_count - 26'(TAG_LATENCY)
                                             : sec_count + 26'(SECOND - TAG_LATENCY);

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      phase_known <= 1'b0;
      started <= 1'b0;
      release_stb <= 1'b0;
      release_write <= 1'b0;
      superframe_valid <= 1'b0;
      tag_hold <= '0;
    end else begin
      release_stb <= sample_stb && time_valid && (phase_known || frame_stb);
      release_write <= release_stb;
      if (sample_stb) begin
        superframe_phase <= superframe_start ? 6'd0 : superframe_phase + 6'd1;
        if (frame_stb) phase_known <= time_valid;
        // The start point is the first sample that the synthesis bank marks valid, because after a dp_rst
        // its beam_time still holds the time from before the reset until it writes again.
        if (!started && beam_valid) begin
          started <= 1'b1;
          first_time <= beam_time;
        end
        release_written <= started && $signed(release_time - first_time) >= 0;
        release_start <= superframe_start;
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
  // side never shows the other a word that was not written.
  logic [16:0] crossing [16];                            // {superframe start, sample}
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
      crossing[write_pointer[3:0]] <= {release_start, release_sample};
      write_pointer <= write_pointer + 5'd1;
    end
    write_gray <= gray5(write_pointer);
  end

  // OUT_CLK SIDE OF THE CROSSING
  logic [4:0]  write_gray_meta = '0;
  logic [4:0]  write_gray_sync = '0;
  logic [4:0]  read_pointer = '0;
  logic [16:0] head_meta;
  logic        available;
  logic        pop;
  logic        popped;
  logic [27:0] tag_hold_meta;

  always_ff @(posedge out_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
    head_meta <= crossing[read_pointer[3:0]];
    available <= read_pointer != binary5(write_gray_sync);
    if (pop) read_pointer <= read_pointer + 5'd1;
    read_gray <= gray5(read_pointer);
  end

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
  logic        load;
  logic [7:0]  beam_crc, aux_crc;
  logic        prepare;
  logic        pop_slot;                                 // a sample of a sending superframe is due
  logic        start_slot;                               // and it is the superframe's first
  logic        pop_ok;
  logic        pop_fail;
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
  assign arrival = !sending && available && !popped && head_meta[16] && was_empty;
  assign pop_ok = available && !popped && head_meta[16] == start_slot;
  assign pop_fail = pop_slot && !pop_ok;
  // Prepared ahead, from values that hold for the last column of a superframe. in_phase is taken from the
  // previous position, which a rephase does not disturb because it is only read while data_ready is low.
  // The pop slots are decided a clock before the pops at clocks 1 and 3 of a symbol.
  always_ff @(posedge out_clk) begin
    in_phase <= position >= 8'(REPHASE_POSITION - 3) && position <= 8'(REPHASE_POSITION - 1);
    pop_slot <= sending && !cut && ((phase[0] && next_column != 4'd0 && next_column[0])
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

  // The rephase leaves out out_reset, which takes priority in the schedule anyway.
  assign rephase = !pop_slot && !sending && !data_ready && !in_phase && arrival;

  always_comb begin
    pop = 1'b0;
    if (!out_reset) begin
      if (pop_slot) pop = pop_ok;
      else if (!sending && !data_ready && !arrival) pop = available && !popped;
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

  always_ff @(posedge out_clk) begin
    popped <= pop;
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
          aux_control[2] <= crc8(aux_crc, 8'd0);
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
      count <= '0;
      count_valid <= 1'b0;
      time_known <= 1'b0;
      cut_count <= '0;
      popped <= 1'b0;
      was_empty <= 1'b0;
    end else begin
      if (arrival && !data_ready && !sending) data_ready <= 1'b1;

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
        control <= next_control;
        corrupt <= (cut || pop_fail) && !next_control;
        for (int l = 0; l < LANES; l++) begin
          beam_byte[l] <= beam_next[l];
          aux_byte[l] <= aux_next[l];
        end
        if (head_to_lane2) beam_byte[2] <= head_meta[15:8];
        if (!next_control && upcoming_column[0]) held_byte <= head_meta[7:0];
        if (next_control && upcoming_frame == 2'd0) begin
          sending <= data_ready;
          cut <= 1'b0;
          count <= next_count;
          count_valid <= next_valid;
          time_known <= next_time;
        end
      end

      // Odd columns take their first sample two clocks early
      if (phase[1] && upcoming_column[0]) first_sample <= head_meta[15:0];

      // A missing sample cuts the superframe, and the beam waits for the next start in phase
      if (pop_fail) begin
        cut <= 1'b1;
        data_ready <= 1'b0;
        cut_count <= cut_count + 16'd1;
      end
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
    .out_clk, .out_rst(aux_reset), .load, .column_byte(aux_byte), .control, .corrupt(1'b0), .q(aux_q)
  );

endmodule
