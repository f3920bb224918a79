// Digitizer link on the device pins, its samples made by the sky generator instead of read from vectors.
`timescale 1ns / 1fs

module long_link
  import tb_link_pkg::*;
#(
  parameter int ANTENNA = 0
) (
  input  logic       link_clk,            // forwarded clock, already stopped while the link is cut
  input  bit         running,
  input  real        pps_time,            // station PPS, ns of simulation time
  input  bit         pps_seen,
  output logic [2:0] data_p,
  output longint     sent_sample,         // absolute sample of the superframe on the wire
  output bit         sent_valid
);

  import "DPI-C" function int sky_sample(input int antenna, input longint n);

  // SUPERFRAME SEQUENCER
  // Samples are numbered from the PPS without wrapping, and the count on the wire is that number within its
  // second, so all six antennas see one sky.
  longint          sample;
  bit              data_valid;
  bit              restart_pending = 1'b1;
  real             pps_used = 0.0;
  int              frame = 0;
  int              column = 0;
  bit              disparity [3] = '{default: 1'b0};
  logic [7:0][7:0] control;
  logic [15:0]     samples [SUPERFRAME_SAMPLES];
  bit              lane_bits [3][64];
  int              bits_written [3] = '{4, 4, 4};
  int              bits_read [3] = '{4, 4, 4};

  initial for (int l = 0; l < 3; l++) for (int b = 0; b < 64; b++) lane_bits[l][b] = 1'b1;

  function automatic longint aligned_sample();
    longint now = longint'(($realtime - pps_time) / SAMPLE_PERIOD_NS);
    longint steps = now >= 0 ? (now + SUPERFRAME_SAMPLES - 1) / SUPERFRAME_SAMPLES : -(-now / SUPERFRAME_SAMPLES);
    return steps * SUPERFRAME_SAMPLES;
  endfunction

  task automatic start_superframe();
    if (restart_pending || pps_time != pps_used) begin
      sample = aligned_sample();
      restart_pending = 1'b0;
      pps_used = pps_time;
    end else begin
      sample += SUPERFRAME_SAMPLES;
    end
    data_valid = pps_seen && sample >= 0;
    if (data_valid) for (int i = 0; i < SUPERFRAME_SAMPLES; i++) samples[i] = 16'(sky_sample(ANTENNA, sample + i));
    control = control_bytes(wrap_count(sample), data_valid, 8'h01);
    sent_sample = sample;
    sent_valid = data_valid;
  endtask

  task automatic push_symbol(input int lane, input logic [7:0] value, input bit is_control);
    logic [10:0] coded = encode(value, is_control, disparity[lane]);
    disparity[lane] = coded[10];
    for (int b = 9; b >= 0; b--) begin
      lane_bits[lane][bits_written[lane] % 64] = coded[b];
      bits_written[lane]++;
    end
  endtask

  task automatic push_column();
    if (frame == 0 && column == 0) start_superframe();
    if (column == 0) begin
      push_symbol(0, frame == 0 ? K28_5 : K28_1, 1'b1);
      push_symbol(1, control[2 * frame], 1'b0);
      push_symbol(2, control[2 * frame + 1], 1'b0);
    end else begin
      for (int l = 0; l < 3; l++) begin
        int byte_index = 3 * (column - 1) + l;
        logic [15:0] value = data_valid ? samples[frame * FRAME_SAMPLES + byte_index / 2] : 16'h0000;
        push_symbol(l, byte_index[0] ? value[7:0] : value[15:8], 1'b0);
      end
    end
    column++;
    if (column == FRAME_COLUMNS) begin
      column = 0;
      frame = (frame + 1) % SUPERFRAME_FRAMES;
    end
  endtask

  // BIT OUTPUT
  // Each clock's two bits per lane leave as in the system testbench, the first on the falling edge and the
  // second on the next rising edge, so each change sits half a clock from the edge that samples it.
  logic [5:0] word, next_word;

  always @(posedge link_clk) begin
    for (int l = 0; l < 3; l++) data_p[l] <= word[2 * l + 1];
    while (bits_written[0] - bits_read[0] < 2 || bits_written[1] - bits_read[1] < 2 ||
           bits_written[2] - bits_read[2] < 2)
      push_column();
    for (int l = 0; l < 3; l++)
      for (int b = 0; b < 2; b++) begin
        next_word[2 * l + b] = lane_bits[l][bits_read[l] % 64];
        bits_read[l]++;
      end
  end

  always @(negedge link_clk) begin
    word = next_word;
    for (int l = 0; l < 3; l++) data_p[l] <= word[2 * l];
  end

  // A stopped link starts again on the next superframe of the grid with its bit queues emptied.
  always @(negedge running) begin
    restart_pending = 1'b1;
    for (int l = 0; l < 3; l++) bits_read[l] = bits_written[l];
    frame = 0;
    column = 0;
  end

  initial data_p = '0;

endmodule
