// Weights every antenna's channel sample and sums the members into the beam spectrum.
module combiner
  import fsc_pkg::*;
(
  input  logic                            dp_clk,
  input  logic                            dp_rst,

  // CHANNEL STREAM
  input  logic                            ct_valid,
  input  logic [7:0]                      ct_channel,
  input  logic [FRAME_WIDTH-1:0]          ct_frame,
  input  logic [ANTENNAS-1:0]             ct_valid_mask,
  input  logic [ANTENNAS-1:0][15:0]       ct_data,

  // TIMEBASE AND APPLIED CONTROL (dp_clk)
  input  logic                            frame_stb,
  input  logic [FRAME_WIDTH-1:0]          frame,
  input  logic [ANTENNAS-1:0]             admit_mask,
  output logic [ANTENNAS-1:0]             admit_drop,
  output logic [ANTENNAS-1:0]             frame_valid_mask,
  output logic [ANTENNAS-1:0]             frame_member_mask,

  // WEIGHT WINDOW (cpu_clk)
  input  logic                            cpu_clk,
  input  logic                            cpu_rst,
  input  logic                            weight_request,
  input  logic                            weight_write,
  input  logic [17:0]                     weight_address,
  input  logic [31:0]                     weight_write_data,
  output logic                            weight_acknowledge,
  output logic [31:0]                     weight_read_data,
  output logic                            weight_refused,
  input  logic                            weight_commit_request,
  output logic                            weight_commit_pending,
  output logic                            weight_active_bank,
  input  logic                            weight_swap,

  // COMBINED STREAM
  output logic                            cb_valid,
  output logic [7:0]                      cb_channel,
  output logic [FRAME_WIDTH-1:0]          cb_frame,
  output logic [ANTENNAS-1:0][15:0]       cb_y,
  output logic [2*Z_WIDTH-1:0]            cb_z,
  output logic [ANTENNAS-1:0]             cb_member,
  output logic [ANTENNAS-1:0]             cb_valid_mask
);

  localparam int MULTIPLIERS = 4;
  localparam int MULTIPLIER_LATENCY = 5;

  // INPUT STAGE
  logic                      in_valid;
  logic [7:0]                in_channel;
  logic [FRAME_WIDTH-1:0]    in_frame;
  logic [ANTENNAS-1:0]       in_mask;
  logic [ANTENNAS-1:0][15:0] in_sample;
  logic                      in_frame_start;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      in_valid       <= 1'b0;
      in_frame_start <= 1'b0;
    end else begin
      in_valid       <= ct_valid;
      in_frame_start <= ct_valid && ct_channel == 8'd0;
    end
    in_channel <= ct_channel;
    in_frame   <= ct_frame;
    in_mask    <= ct_valid_mask;
    in_sample  <= ct_data;
  end

  // FRAME COMPARISON
  // A bank swap scheduled for frame f is taken by the first frame numbered f or later (modulo the epoch)
  // whose channel 0 arrives on ct_valid after the swap was armed, or by the first frame after a restart if a
  // dp_rst met the swap. The comparison takes two stages ahead
  // of the weight read, and the swap decision is registered there too, so that the weight RAM's bank
  // address comes from flops and not through the frame start.
  localparam logic signed [FRAME_WIDTH:0] HALF_EPOCH = (FRAME_WIDTH+1)'(FRAMES_PER_EPOCH / 2);

  logic                        swap_armed;
  logic                        swap_restart;
  logic [FRAME_WIDTH-1:0]      swap_frame;

  logic                        compare_valid;
  logic                        compare_frame_start;
  logic                        compare_armed;
  logic                        compare_restart;
  logic signed [FRAME_WIDTH:0] frame_difference;
  logic [7:0]                  compare_channel;
  logic [FRAME_WIDTH-1:0]      compare_frame;
  logic [ANTENNAS-1:0]         compare_mask;
  logic [ANTENNAS-1:0][15:0]   compare_sample;

  logic                        read_valid;
  logic                        read_frame_start;
  logic                        read_take;
  logic [7:0]                  read_channel;
  logic [FRAME_WIDTH-1:0]      read_frame;
  logic [ANTENNAS-1:0]         read_mask;
  logic [ANTENNAS-1:0][15:0]   read_sample;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      compare_valid       <= 1'b0;
      compare_frame_start <= 1'b0;
      read_valid          <= 1'b0;
      read_frame_start    <= 1'b0;
    end else begin
      compare_valid       <= in_valid;
      compare_frame_start <= in_frame_start;
      read_valid          <= compare_valid;
      read_frame_start    <= compare_frame_start;
    end
    compare_armed    <= swap_armed;
    compare_restart  <= swap_restart;
    frame_difference <= signed'({1'b0, in_frame}) - signed'({1'b0, swap_frame});
    compare_channel  <= in_channel;
    compare_frame    <= in_frame;
    compare_mask     <= in_mask;
    compare_sample   <= in_sample;

    read_take    <= !dp_rst && compare_valid && compare_frame_start && compare_armed &&
                    (compare_restart ||
                     (frame_difference >= 0 ? frame_difference < HALF_EPOCH : frame_difference < -HALF_EPOCH));
    read_channel <= compare_channel;
    read_frame   <= compare_frame;
    read_mask    <= compare_mask;
    read_sample  <= compare_sample;
  end

  // ADMISSION
  // The applied admit mask of every timebase frame is recorded, and combined frame m takes the record of
  // frame m, so an admission applied at frame f acts from combined frame f. The record is reset only by
  // configuration, like the mask. An antenna whose valid_i falls is dropped at once: the combiner clears
  // it in every record and asks the register block to clear the mask.
  logic [ANTENNAS-1:0]    admit_record [8];
  logic                   frame_stb_delayed;
  logic [2:0]             frame_delayed;
  logic [ANTENNAS-1:0]    previous_valid;
  logic                   previous_known;
  logic [ANTENNAS-1:0]    fall;
  logic [ANTENNAS-1:0]    fall_now;
  logic [ANTENNAS-1:0]    drop_late;
  logic [ANTENNAS-1:0]    read_member;

  initial
    for (int n = 0; n < 8; n++)
      admit_record[n] = '0;

  assign fall        = previous_known ? previous_valid & ~read_mask : '0;
  assign fall_now    = read_valid && read_frame_start ? fall : '0;
  assign read_member = admit_record[read_frame[2:0]] & read_mask;

  // The register block clears its mask two clocks after a fall, so a record taken in between leaves out
  // the falling antennas itself.
  always_ff @(posedge dp_clk) begin
    frame_stb_delayed <= frame_stb && !dp_rst;
    frame_delayed     <= frame[2:0];
    admit_drop        <= fall_now;
    drop_late         <= admit_drop;

    for (int n = 0; n < 8; n++)
      if (frame_stb_delayed && frame_delayed == 3'(n))
        admit_record[n] <= admit_mask & ~fall_now & ~admit_drop & ~drop_late;
      else
        admit_record[n] <= admit_record[n] & ~fall_now;

    if (dp_rst) begin
      frame_valid_mask  <= '0;
      frame_member_mask <= '0;
    end else if (read_valid && read_frame_start) begin
      frame_valid_mask  <= read_mask;
      frame_member_mask <= read_member;
    end
  end

  always_ff @(posedge dp_clk)
    if (dp_rst) begin
      previous_known <= 1'b0;
    end else if (read_valid && read_frame_start) begin
      previous_known <= 1'b1;
      previous_valid <= read_mask;
    end

  // WEIGHTS
  logic [ANTENNAS-1:0][17:0] weight;

  weight_table u_weight_table (
    .cpu_clk,
    .cpu_rst,
    .weight_request,
    .weight_write,
    .weight_address,
    .weight_write_data,
    .weight_acknowledge,
    .weight_read_data,
    .weight_refused,
    .weight_commit_request,
    .weight_commit_pending,
    .weight_active_bank,
    .weight_swap,
    .dp_clk,
    .dp_rst,
    .frame,
    .swap_armed,
    .swap_restart,
    .swap_frame,
    .read_enable      (read_valid),
    .read_take        (read_take),
    .read_channel     (read_channel),
    .read_weight      (weight)
  );

  // SAMPLE ALIGNMENT
  logic [1:0]                valid_align;
  logic [ANTENNAS-1:0][15:0] sample_align [2];
  logic [7:0]                channel_align [2];
  logic [FRAME_WIDTH-1:0]    frame_align [2];
  logic [ANTENNAS-1:0]       member_align [2];
  logic [ANTENNAS-1:0]       mask_align [2];

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      valid_align <= '0;
    else
      valid_align <= {valid_align[0], read_valid};
    sample_align[0]  <= read_sample;
    sample_align[1]  <= sample_align[0];
    channel_align[0] <= read_channel;
    channel_align[1] <= channel_align[0];
    frame_align[0]   <= read_frame;
    frame_align[1]   <= frame_align[0];
    member_align[0]  <= read_member;
    member_align[1]  <= member_align[0];
    mask_align[0]    <= read_mask;
    mask_align[1]    <= mask_align[0];
  end

  // PRODUCT SCHEDULE
  // A channel takes two clocks. Antennas 0 to 3 use the four multipliers in the first and antennas 4 and 5
  // use multipliers 0 and 1 in the second, so the other half of the second clock is free for the second
  // beam. Antennas 4 and 5 are held for their clock.
  logic                      channel_first;
  logic [1:0][17:0]          held_weight;
  logic [1:0][15:0]          held_sample;
  logic [MULTIPLIERS-1:0][17:0] operand_weight;
  logic [MULTIPLIERS-1:0][15:0] operand_sample;
  logic [MULTIPLIERS-1:0][15:0] product;

  assign channel_first = valid_align[1];

  always_ff @(posedge dp_clk)
    if (channel_first) begin
      held_weight <= {weight[5], weight[4]};
      held_sample <= {sample_align[1][5], sample_align[1][4]};
    end

  always_comb begin
    for (int j = 0; j < MULTIPLIERS; j++) begin
      operand_weight[j] = weight[j];
      operand_sample[j] = sample_align[1][j];
    end
    if (!channel_first) begin
      operand_weight[0] = held_weight[0];
      operand_sample[0] = held_sample[0];
      operand_weight[1] = held_weight[1];
      operand_sample[1] = held_sample[1];
    end
  end

  for (genvar j = 0; j < MULTIPLIERS; j++) begin : g_multiplier
    combiner_multiplier u_multiplier (
      .clk     (dp_clk),
      .weight  (operand_weight[j]),
      .sample  (operand_sample[j]),
      .product (product[j])
    );
  end

  // PRODUCT COLLECTION
  localparam int COLLECT = MULTIPLIER_LATENCY + 3;
  logic [COLLECT-1:0]        valid_delay;
  logic [7:0]                channel_delay [COLLECT];
  logic [FRAME_WIDTH-1:0]    frame_delay [COLLECT];
  logic [ANTENNAS-1:0]       member_delay [COLLECT];
  logic [ANTENNAS-1:0]       mask_delay [COLLECT];

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[COLLECT-2:0], channel_first};
    channel_delay[0] <= channel_align[1];
    frame_delay[0]   <= frame_align[1];
    member_delay[0]  <= member_align[1];
    mask_delay[0]    <= mask_align[1];
    for (int s = 1; s < COLLECT; s++) begin
      channel_delay[s] <= channel_delay[s-1];
      frame_delay[s]   <= frame_delay[s-1];
      member_delay[s]  <= member_delay[s-1];
      mask_delay[s]    <= mask_delay[s-1];
    end
  end

  // valid_delay[MULTIPLIER_LATENCY-1] marks the clock in which antennas 0 to 3 leave the multipliers
  logic                       first_out;
  logic                       second_out;
  logic [ANTENNAS-1:0][15:0]  y;
  logic [3:0]                 member;

  assign first_out  = valid_delay[MULTIPLIER_LATENCY-1];
  assign second_out = valid_delay[MULTIPLIER_LATENCY];
  assign member     = member_delay[MULTIPLIER_LATENCY][3:0];

  always_ff @(posedge dp_clk) begin
    if (first_out)
      for (int j = 0; j < 4; j++)
        y[j] <= product[j];
    if (second_out) begin
      y[4] <= product[0];
      y[5] <= product[1];
    end
  end

  // BEAM SUM
  function automatic logic signed [Z_WIDTH-1:0] masked(input logic [7:0] value, input logic enable);
    return enable ? Z_WIDTH'(signed'(value)) : '0;
  endfunction

  logic signed [Z_WIDTH-1:0] partial_re, partial_im;

  always_ff @(posedge dp_clk)
    if (second_out) begin
      partial_re <= masked(y[0][15:8], member[0]) + masked(y[1][15:8], member[1])
                  + masked(y[2][15:8], member[2]) + masked(y[3][15:8], member[3]);
      partial_im <= masked(y[0][7:0], member[0]) + masked(y[1][7:0], member[1])
                  + masked(y[2][7:0], member[2]) + masked(y[3][7:0], member[3]);
    end

  // OUTPUT
  localparam int LAST = MULTIPLIER_LATENCY + 1;

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      cb_valid <= 1'b0;
    else
      cb_valid <= valid_delay[LAST];
    if (valid_delay[LAST]) begin
      cb_y          <= y;
      cb_z[2*Z_WIDTH-1:Z_WIDTH] <= partial_re + masked(y[4][15:8], member_delay[LAST][4])
                                              + masked(y[5][15:8], member_delay[LAST][5]);
      cb_z[Z_WIDTH-1:0]         <= partial_im + masked(y[4][7:0], member_delay[LAST][4])
                                              + masked(y[5][7:0], member_delay[LAST][5]);
      cb_channel    <= channel_delay[LAST];
      cb_frame      <= frame_delay[LAST];
      cb_member     <= member_delay[LAST];
      cb_valid_mask <= mask_delay[LAST];
    end
  end

endmodule
