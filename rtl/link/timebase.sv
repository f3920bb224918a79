// Sample, second, epoch and frame counts of the dp_clk domain, locked to the station PPS.
module timebase
  import fsc_pkg::*;
#(
  parameter int SECOND = SAMPLES_PER_SECOND,            // samples per PPS period
  parameter int START_DELAY = 4,                         // clocks from the PPS edge to the strobe of sample 0
  parameter int DUE_LATENCY = LINK_LATENCY               // link_due runs this many samples behind sec_count
) (
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        pps,                               // asynchronous pin
  input  logic        epoch_write,                       // register write, one clock
  input  logic [1:0]  epoch_second,                      // second of the epoch that starts at the next PPS

  output logic        sample_stb,
  output logic [25:0] sec_count,
  output logic [26:0] epoch_count,
  output logic [31:0] free_count,
  output logic        frame_stb,
  output logic        superframe_stb,                    // epoch_count is a multiple of 48 at this strobe
  output logic [19:0] frame,
  output logic        time_valid,
  output logic [25:0] link_due,                          // link sample due at the next strobe, for the receivers

  output logic [1:0]  pps_second,                        // second of the epoch since the last PPS
  output logic [31:0] pps_seconds,                       // seconds since time_valid rose
  output logic [15:0] pps_missing_count,
  output logic [15:0] pps_early_count
);

  localparam int SUPERFRAME_SAMPLES = 48;               // of the output link

  // SLOT STATE
  logic [1:0]  slot_clock;                               // clocks since sample_stb
  logic [2:0]  start_countdown;
  logic        start;
  logic        second_end;                               // sec_count is the last of the second
  logic        second_penult;                            // sec_count is the last but one
  logic [7:0]  frame_offset;                             // epoch_count mod 192
  logic        offset_last;                              // frame_offset is the last of a frame, a clock late
  logic        superframe_last;                          // and the last of an output superframe
  logic        pps_window;
  logic        pps_seen;
  logic        pps_misplaced;
  logic        relock;

  // PPS SYNCHRONIZER AND SECOND OF EPOCH
  // These registers are outside dp_rst, so a datapath reset keeps the epoch and the counts restart at the
  // next PPS with the same frame phase.
  logic pps_meta = 1'b0;
  logic pps_sync = 1'b0;
  logic pps_last = 1'b0;
  logic pps_edge;
  logic [1:0] second = 2'd0;
  logic       second_pending = 1'b0;
  logic [1:0] second_next = 2'd0;
  logic       pps_accept;
  logic       pps_missing;

  always_ff @(posedge dp_clk) begin
    pps_meta <= pps;
    pps_sync <= pps_meta;
    pps_last <= pps_sync;
  end

  assign pps_edge = pps_sync & ~pps_last;

  always_ff @(posedge dp_clk) begin
    if (epoch_write) begin
      second_pending <= 1'b1;
      second_next <= epoch_second;
    end
    if ((pps_edge && (pps_accept || !time_valid || relock)) || pps_missing) begin
      second <= second_pending ? second_next : (second == 2'd2 ? 2'd0 : second + 2'd1);
      if (!epoch_write) second_pending <= 1'b0;
    end
  end

  assign pps_second = second;

  // PPS CHECKS
  // A PPS edge within one clock of the expected place keeps the flywheel, anything else is early.
  assign pps_window = (second_penult && slot_clock != 2'd0)
                   || (second_end && slot_clock == 2'd0);
  assign pps_accept = time_valid && pps_window;
  assign pps_missing = time_valid && second_end && slot_clock == 2'd1 && !pps_seen;
  assign relock = pps_edge && time_valid && !pps_window && pps_misplaced;

  // Counts at the first sample of each second of the epoch
  function automatic logic [26:0] epoch_base(input logic [1:0] index);
    case (index)
      2'd1:    return 27'(SECOND);
      2'd2:    return 27'(2 * SECOND);
      default: return 27'd0;
    endcase
  endfunction

  function automatic logic [19:0] frame_base(input logic [1:0] index);
    case (index)
      2'd1:    return 20'(SECOND / FRAME_ADVANCE);
      2'd2:    return 20'(2 * SECOND / FRAME_ADVANCE);
      default: return 20'd0;
    endcase
  endfunction

  function automatic logic [7:0] offset_base(input logic [1:0] index);
    case (index)
      2'd1:    return 8'(SECOND % FRAME_ADVANCE);
      2'd2:    return 8'(2 * SECOND % FRAME_ADVANCE);
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic superframe_base(input logic [1:0] index);
    case (index)
      2'd1:    return SECOND % SUPERFRAME_SAMPLES == 0;
      2'd2:    return 2 * SECOND % SUPERFRAME_SAMPLES == 0;
      default: return 1'b1;
    endcase
  endfunction

  // LINK SAMPLE DUE
  // The count of the sample that every link receiver releases at the next strobe, sec_count + 2 -
  // DUE_LATENCY of the current slot. It is prepared from the previous slot's sec_count in two steps and
  // loaded with each strobe, so it holds from the strobe on, a clock before the receivers need it, and their
  // own copies cut the route from here. It is one slot late after a jump of the counts, which the receivers
  // absorb by realigning.
  logic [26:0] due_behind;
  logic [25:0] due_upcoming;

  always_ff @(posedge dp_clk) begin
    due_behind <= {1'b0, sec_count} - 27'(DUE_LATENCY - 3);
    due_upcoming <= due_behind[26] ? due_behind[25:0] + 26'(SECOND) : due_behind[25:0];
  end

  // start is the countdown at 1, and offset_last is read two clocks after frame_offset changes at the
  // earliest, so both are taken from registers to keep the countdown and the offset compare out of frame_stb.
  always_ff @(posedge dp_clk) begin
    start <= !dp_rst && start_countdown == 3'd2;
    offset_last <= frame_offset == 8'(FRAME_ADVANCE - 1);
    superframe_last <= 1'b0;
    for (int k = 1; k <= FRAME_ADVANCE / SUPERFRAME_SAMPLES; k++)
      if (frame_offset == 8'(k * SUPERFRAME_SAMPLES - 1)) superframe_last <= 1'b1;
  end

  initial begin
    if (START_DELAY < 3 || START_DELAY > 8) $fatal(1, "timebase needs START_DELAY from 3 to 8");
    if (FRAME_ADVANCE % SUPERFRAME_SAMPLES != 0) $fatal(1, "timebase needs superframes within a frame");
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      slot_clock <= '0;
      start_countdown <= '0;
      sample_stb <= 1'b0;
      frame_stb <= 1'b0;
      superframe_stb <= 1'b0;
      sec_count <= '0;
      epoch_count <= '0;
      free_count <= '0;
      frame <= '0;
      frame_offset <= '0;
      second_end <= 1'b0;
      second_penult <= 1'b0;
      time_valid <= 1'b0;
      pps_seen <= 1'b0;
      pps_misplaced <= 1'b0;
      pps_missing_count <= '0;
      pps_early_count <= '0;
      pps_seconds <= '0;
    end else begin
      sample_stb <= 1'b0;
      frame_stb <= 1'b0;
      superframe_stb <= 1'b0;

      // Lock at the first edge, and again at the second of two misplaced edges in a row
      if (pps_edge && (!time_valid || relock) && start_countdown == '0) begin
        start_countdown <= 3'(START_DELAY - 1);
        time_valid <= 1'b0;
      end else if (start_countdown != '0) begin
        start_countdown <= start_countdown - 3'd1;
      end

      if (start) begin
        sample_stb <= 1'b1;
        link_due <= due_upcoming;
        frame_stb <= offset_base(second) == '0;
        superframe_stb <= superframe_base(second);
        slot_clock <= '0;
        sec_count <= '0;
        second_end <= 1'b0;
        second_penult <= 1'b0;
        epoch_count <= epoch_base(second);
        frame <= frame_base(second);
        frame_offset <= offset_base(second);
        free_count <= free_count + 32'd1;
        time_valid <= 1'b1;
        pps_seconds <= '0;
      end else if (start_countdown != '0 || !time_valid) begin
        slot_clock <= '0;
      end else if (slot_clock == 2'd2) begin
        slot_clock <= '0;
        sample_stb <= 1'b1;
        link_due <= due_upcoming;
        free_count <= free_count + 32'd1;
        if (second_end) begin
          pps_seconds <= pps_seconds + 32'd1;
          sec_count <= '0;
          second_end <= 1'b0;
          second_penult <= 1'b0;
          epoch_count <= epoch_base(second);
          frame <= frame_base(second);
          frame_offset <= offset_base(second);
          frame_stb <= offset_base(second) == '0;
          superframe_stb <= superframe_base(second);
        end else begin
          sec_count <= sec_count + 26'd1;
          second_end <= sec_count == 26'(SECOND - 2);
          second_penult <= sec_count == 26'(SECOND - 3);
          epoch_count <= epoch_count + 27'd1;
          superframe_stb <= superframe_last;
          if (offset_last) begin
            frame_offset <= '0;
            frame <= frame + 20'd1;
            frame_stb <= 1'b1;
          end else begin
            frame_offset <= frame_offset + 8'd1;
          end
        end
      end else begin
        slot_clock <= slot_clock + 2'd1;
      end

      // PPS checks
      if (start) pps_seen <= 1'b0;
      else if (pps_accept && pps_edge) pps_seen <= 1'b1;
      else if (second_end && slot_clock == 2'd2) pps_seen <= 1'b0;

      if (pps_edge && time_valid && !pps_window) begin
        pps_misplaced <= !pps_misplaced;
        pps_early_count <= pps_early_count + 16'd1;
      end else if (pps_accept && pps_edge) begin
        pps_misplaced <= 1'b0;
      end
      if (pps_missing) pps_missing_count <= pps_missing_count + 16'd1;
    end
  end

endmodule
