// Combiner datapath from the link cells to the output link cells, with its register block.
module combiner_core
  import fsc_pkg::*;
(
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        cpu_clk,
  input  logic        cpu_rst,
  input  logic        out_clk,
  input  logic        out_rst,

  // INPUT LINKS
  input  logic        link_clk [ANTENNAS],
  input  logic        link_rst [ANTENNAS],
  input  logic [5:0]  link_q [ANTENNAS],
  output logic [2:0]  delay_loadn [ANTENNAS],
  output logic [2:0]  delay_move [ANTENNAS],
  output logic [2:0]  delay_direction [ANTENNAS],
  input  logic [2:0]  delay_cflag [ANTENNAS],

  // OUTPUT LINKS AND STATION TIME
  output logic [5:0]  beam_q,
  output logic [5:0]  aux_q,
  input  logic        pps,

  // REGISTER BUS (cpu_clk)
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [17:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_acknowledge,
  output logic [31:0] bus_read_data,

  // SHELL CONTROL
  output logic [13:0] reset_control,
  output logic        cpu_reset_request,
  output logic        boot_request,
  input  logic [5:0]  shell_status
);

  // TIMEBASE
  logic                   tb_sample_stb, tb_frame_stb, tb_superframe_stb, tb_time_valid;
  logic [25:0]            tb_sec_count;
  logic [26:0]            tb_epoch_count;
  logic [31:0]            tb_free_count;
  logic [FRAME_WIDTH-1:0] tb_frame;
  logic [25:0]            tb_link_due;
  logic [1:0]             pps_second, epoch_second;
  logic [15:0]            pps_missing_count, pps_early_count;
  logic                   epoch_write;

  timebase u_timebase (
    .dp_clk, .dp_rst, .pps, .epoch_write, .epoch_second,
    .sample_stb (tb_sample_stb), .sec_count (tb_sec_count), .epoch_count (tb_epoch_count),
    .free_count (tb_free_count), .frame_stb (tb_frame_stb), .superframe_stb (tb_superframe_stb), .frame (tb_frame),
    .time_valid (tb_time_valid),
    .link_due (tb_link_due), .pps_second, .pps_seconds (), .pps_missing_count, .pps_early_count
  );

  // TIMEBASE DISTRIBUTION
  // Every unit takes the timebase through one register stage, copied per region of the device so that no
  // count register drives the whole die. The copies are kept apart from each other, because merged they would
  // be one register again. All copies have the same delay, so the units stay in step.
  typedef struct packed {
    logic                   sample_stb;
    logic                   frame_stb;
    logic                   superframe_stb;
    logic                   time_valid;
    logic [25:0]            sec_count;
    logic [26:0]            epoch_count;
    logic [31:0]            free_count;
    logic [FRAME_WIDTH-1:0] frame;
    logic [25:0]            link_due;
  } time_t;

  time_t time_source;
  time_t time_link [2];            // links 0 to 2, links 3 to 5
  time_t time_bank [BANKS];        // each analysis bank and its two delay lines
  time_t time_channel;             // corner turn, combiner, accumulators, register block
  time_t time_output;              // synthesis bank and output link

  // Each copy takes only the fields its units read, the others are zero. The fields are set one by one,
  // because Icarus rejects assignment patterns with member names.
  time_t link_fields, bank_fields, channel_fields;

  always_comb begin
    time_source.sample_stb  = tb_sample_stb;
    time_source.frame_stb   = tb_frame_stb;
    time_source.superframe_stb = tb_superframe_stb;
    time_source.time_valid  = tb_time_valid;
    time_source.sec_count   = tb_sec_count;
    time_source.epoch_count = tb_epoch_count;
    time_source.free_count  = tb_free_count;
    time_source.frame       = tb_frame;
    time_source.link_due    = tb_link_due;
  end

  always_comb begin
    link_fields            = '0;
    link_fields.sample_stb = time_source.sample_stb;
    link_fields.time_valid = time_source.time_valid;
    link_fields.link_due   = time_source.link_due;

    bank_fields             = '0;
    bank_fields.sample_stb  = time_source.sample_stb;
    bank_fields.frame_stb   = time_source.frame_stb;
    bank_fields.epoch_count = time_source.epoch_count;
    bank_fields.free_count  = time_source.free_count;
    bank_fields.frame       = time_source.frame;

    channel_fields            = '0;
    channel_fields.frame_stb  = time_source.frame_stb;
    channel_fields.frame      = time_source.frame;
    channel_fields.time_valid = time_source.time_valid;
    channel_fields.sec_count  = time_source.sec_count;
  end

  // Each copy is a timing_copy, which the flow keeps as a block of its own, because yosys merges equal
  // registers whatever their attributes.
  time_t output_fields;

  always_comb begin
    output_fields          = time_source;
    output_fields.link_due = '0;
  end

  for (genvar side = 0; side < 2; side++) begin : g_time_link
    timing_copy #(.WIDTH($bits(time_t))) copy (.clk(dp_clk), .d(link_fields), .q(time_link[side]));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_time_bank
    timing_copy #(.WIDTH($bits(time_t))) copy (.clk(dp_clk), .d(bank_fields), .q(time_bank[b]));
  end

  timing_copy #(.WIDTH($bits(time_t))) channel_copy (.clk(dp_clk), .d(channel_fields), .q(time_channel));
  timing_copy #(.WIDTH($bits(time_t))) output_copy (.clk(dp_clk), .d(output_fields), .q(time_output));

  // APPLIED CONTROL
  logic [ANTENNAS-1:0][DELAY_WIDTH-1:0] antenna_delay;
  logic [ANTENNAS-1:0][3:0]             an_shift;
  logic [ANTENNAS-1:0]                  admit_mask, admit_drop;
  logic [ANTENNAS-1:0]                  frame_valid_mask, frame_member_mask;
  logic [5:0]                           beam_shift;
  logic [FRAME_WIDTH-1:0]               integration_anchor;
  logic [17:0]                          integration_length;

  // LINK RECEIVERS AND DELAY LINES
  logic [15:0]         rx_sample [ANTENNAS];
  logic [ANTENNAS-1:0] rx_valid;
  logic [15:0]         dl_sample [ANTENNAS];
  logic [ANTENNAS-1:0] dl_valid;

  logic [ANTENNAS-1:0] status_clock_alive, status_trained, status_locked, status_aligned;
  logic [ANTENNAS-1:0] status_source_locked, status_held;
  logic [6:0]          lane_tap [ANTENNAS][3];
  logic [ANTENNAS-1:0] event_clock_lost, event_lock_lost, event_mismatch, event_overflow;
  logic [ANTENNAS-1:0] event_underflow, event_idle;
  logic [15:0]         crc_error_count [ANTENNAS];
  logic [15:0]         code_error_count [ANTENNAS];
  logic [15:0]         alignment_count [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    // Icarus connects neither a member of an array element nor a row of a two-dimensional array to a port, so
    // the timebase copies are taken whole and the lane taps pass through an array of their own.
    /* verilator lint_off UNUSEDSIGNAL */
    time_t      link_time, bank_time;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0] antenna_lane_tap [3];

    assign link_time = time_link[a / 3];
    assign bank_time = time_bank[a / 2];

    for (genvar l = 0; l < 3; l++) begin : g_lane
      assign lane_tap[a][l] = antenna_lane_tap[l];
    end

    link_rx u_link_rx (
      .link_clk (link_clk[a]), .link_rst (link_rst[a]), .link_q (link_q[a]),
      .delay_loadn (delay_loadn[a]), .delay_move (delay_move[a]), .delay_direction (delay_direction[a]),
      .delay_cflag (delay_cflag[a]),
      .dp_clk, .dp_rst, .sample_stb (link_time.sample_stb), .link_due (link_time.link_due),
      .time_valid (link_time.time_valid),
      .rx_sample (rx_sample[a]), .rx_valid (rx_valid[a]),
      .status_clock_alive (status_clock_alive[a]), .status_trained (status_trained[a]),
      .status_locked (status_locked[a]), .status_aligned (status_aligned[a]),
      .status_source_locked (status_source_locked[a]), .status_held (status_held[a]),
      .lane_tap (antenna_lane_tap),
      .event_clock_lost (event_clock_lost[a]), .event_lock_lost (event_lock_lost[a]),
      .event_mismatch (event_mismatch[a]), .event_overflow (event_overflow[a]),
      .event_underflow (event_underflow[a]), .event_idle (event_idle[a]),
      .crc_error_count (crc_error_count[a]), .code_error_count (code_error_count[a]),
      .alignment_count (alignment_count[a])
    );

    delay_line u_delay_line (
      .dp_clk, .dp_rst, .sample_stb (bank_time.sample_stb), .frame_stb (bank_time.frame_stb),
      .free_count (bank_time.free_count[DELAY_WIDTH-1:0]),
      .delay (antenna_delay[a]),
      .rx_sample (rx_sample[a]), .rx_valid (rx_valid[a]),
      .dl_sample (dl_sample[a]), .dl_valid (dl_valid[a])
    );
  end

  // ANALYSIS BANKS
  // Bank 0 holds the coefficient ROM and the other two banks, which run in lockstep with it, read its output.
  logic [BANKS-1:0]                    an_valid, an_antenna, an_frame_valid;
  logic [BANKS-1:0][7:0]               an_position;
  logic [BANKS-1:0][FRAME_WIDTH-1:0]   an_frame;
  logic [BANKS-1:0][15:0]              an_data;
  logic [TAPS_PER_BRANCH-1:0][COEF_WIDTH-1:0] shared_coefficient;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [TAPS_PER_BRANCH-1:0][COEF_WIDTH-1:0] coefficient_out;
    /* verilator lint_off UNUSEDSIGNAL */
    time_t                                      bank_time;
    /* verilator lint_on UNUSEDSIGNAL */

    assign bank_time = time_bank[b];

    analysis_bank #(.COEFFICIENT_ROM (b == 0)) u_analysis_bank (
      .dp_clk, .dp_rst, .sample_stb (bank_time.sample_stb), .frame_stb (bank_time.frame_stb),
      .epoch_count (bank_time.epoch_count), .frame (bank_time.frame),
      .dl_sample ({dl_sample[2*b+1], dl_sample[2*b]}),
      .dl_valid ({dl_valid[2*b+1], dl_valid[2*b]}),
      .an_shift ({an_shift[2*b+1], an_shift[2*b]}),
      .coefficient_branch (),
      .coefficient_in (shared_coefficient),
      .coefficient_out (coefficient_out),
      .an_valid (an_valid[b]), .an_antenna (an_antenna[b]), .an_position (an_position[b]),
      .an_frame (an_frame[b]), .an_frame_valid (an_frame_valid[b]), .an_data (an_data[b])
    );

    if (b == 0) begin : g_shared
      assign shared_coefficient = coefficient_out;
    end
  end

  // CORNER TURN
  logic                              ct_valid;
  logic [7:0]                        ct_channel;
  logic [FRAME_WIDTH-1:0]            ct_frame;
  logic [ANTENNAS-1:0]               ct_valid_mask;
  logic [ANTENNAS-1:0][15:0]         ct_data;
  logic                              frame_dropped;

  corner_turn u_corner_turn (
    .dp_clk, .dp_rst,
    .an_valid, .an_antenna, .an_position, .an_frame, .an_frame_valid, .an_data,
    .ct_valid, .ct_channel, .ct_frame, .ct_valid_mask, .ct_data, .frame_dropped
  );

  // WEIGHTS AND COMBINER
  logic                              weight_request, weight_write, weight_acknowledge;
  logic [17:0]                       weight_address;
  logic [31:0]                       weight_write_data, weight_read_data;
  logic                              weight_refused;
  logic                              weight_commit_request, weight_commit_pending, weight_active_bank;
  logic                              weight_swap;

  logic                              cb_valid;
  logic [7:0]                        cb_channel;
  logic [FRAME_WIDTH-1:0]            cb_frame;
  logic [ANTENNAS-1:0][15:0]         cb_y;
  logic [2*Z_WIDTH-1:0]              cb_z;
  logic [ANTENNAS-1:0]               cb_member, cb_valid_mask;

  combiner u_combiner (
    .dp_clk, .dp_rst,
    .ct_valid, .ct_channel, .ct_frame, .ct_valid_mask, .ct_data,
    .frame_stb (time_channel.frame_stb), .frame (time_channel.frame),
    .admit_mask, .admit_drop, .frame_valid_mask, .frame_member_mask,
    .cpu_clk, .cpu_rst,
    .weight_request, .weight_write, .weight_address, .weight_write_data,
    .weight_acknowledge, .weight_read_data, .weight_refused,
    .weight_commit_request, .weight_commit_pending, .weight_active_bank, .weight_swap,
    .cb_valid, .cb_channel, .cb_frame, .cb_y, .cb_z, .cb_member, .cb_valid_mask
  );

  // SYNTHESIS BANK
  logic        beam_valid, frame_missed;
  logic [15:0] beam_sample;
  logic [31:0] beam_time;

  synthesis_bank u_synthesis_bank (
    .dp_clk, .dp_rst, .sample_stb (time_output.sample_stb), .frame_stb (time_output.frame_stb),
    .frame (time_output.frame), .epoch_count (time_output.epoch_count), .free_count (time_output.free_count),
    .cb_valid, .cb_channel, .cb_frame, .cb_z, .cb_member,
    .beam_shift,
    .beam_valid, .beam_sample, .beam_time, .frame_missed
  );

  // OUTPUT LINKS
  logic        status_sending;
  logic [15:0] cut_count;

  output_link u_output_link (
    .dp_clk, .dp_rst, .sample_stb (time_output.sample_stb), .sec_count (time_output.sec_count),
    .free_count (time_output.free_count), .superframe_stb (time_output.superframe_stb),
    .time_valid (time_output.time_valid),
    .beam_valid, .beam_sample, .beam_time,
    .out_clk, .out_rst, .beam_q, .aux_q, .status_sending, .cut_count
  );

  // REGISTER BUS ROUTING
  // The accumulator windows go to the accumulators' own crossing, every other address to the register block.
  logic        accumulator_select;
  logic        accumulator_acknowledge, register_acknowledge;
  logic [31:0] accumulator_read_data, register_read_data;
  logic        accumulator_access_error;

  assign accumulator_select = bus_address[17:8] == 10'h002 ||
                              (bus_address[17:15] == 3'b100 && bus_address[14:13] != 2'b11);
  assign bus_acknowledge    = accumulator_acknowledge || register_acknowledge;
  assign bus_read_data      = accumulator_acknowledge ? accumulator_read_data : register_read_data;

  // CROSS-SPECTRUM ACCUMULATORS
  accumulators u_accumulators (
    .dp_clk, .dp_rst,
    .cb_valid, .cb_channel, .cb_frame, .cb_y, .cb_z, .cb_member, .cb_valid_mask,
    .frame (time_channel.frame), .integration_anchor, .integration_length,
    .cpu_clk, .cpu_rst,
    .bus_request (bus_request && accumulator_select), .bus_write, .bus_address, .bus_write_data,
    .bus_acknowledge (accumulator_acknowledge), .bus_read_data (accumulator_read_data),
    .dp_access_error (accumulator_access_error)
  );

  // REGISTER BLOCK
  logic        dp_bus_request, dp_bus_write, dp_bus_acknowledge;
  logic [17:0] dp_bus_address;
  logic [31:0] dp_bus_write_data;
  logic [71:0] dp_bus_read_data;
  logic [ANTENNAS-1:0] link_rst_level;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_link_reset
    assign link_rst_level[a] = link_rst[a];
  end

  register_block u_register_block (
    .cpu_clk, .cpu_rst,
    .bus_request (bus_request && !accumulator_select), .bus_write, .bus_address, .bus_write_data,
    .bus_acknowledge (register_acknowledge), .bus_read_data (register_read_data),
    .weight_request, .weight_write, .weight_address, .weight_write_data,
    .weight_acknowledge, .weight_read_data,
    .weight_commit_request, .weight_commit_pending, .weight_active_bank, .weight_swap,
    .weight_refused, .accumulator_refused (accumulator_access_error),
    .reset_control, .cpu_reset_request, .boot_request, .shell_status,
    .out_rst, .link_rst (link_rst_level),
    .dp_clk, .dp_rst, .frame_stb (time_channel.frame_stb), .frame (time_channel.frame),
    .time_valid (time_channel.time_valid), .sec_count (time_channel.sec_count),
    .pps_second, .pps_missing_count, .pps_early_count, .epoch_write, .epoch_second,
    .antenna_delay, .an_shift, .admit_mask, .beam_shift, .integration_anchor, .integration_length,
    .admit_drop, .frame_valid_mask, .frame_member_mask, .frame_dropped,
    .dp_bus_request, .dp_bus_write, .dp_bus_address, .dp_bus_write_data,
    .dp_bus_acknowledge, .dp_bus_read_data
  );

  // LINK STATUS REGISTERS (dp_clk)
  // The register block bridges antenna offsets 6 to 11 here. Events are held until written back as ones. The
  // bridge waits for the acknowledge, so the read is taken through two register stages, because the six
  // receivers' status lies across the whole device.
  logic [6:0]  link_events [ANTENNAS];
  logic [31:0] antenna_word [ANTENNAS];
  logic [31:0] link_word;
  logic [2:0]  status_antenna;
  logic [3:0]  status_offset;
  logic [6:0]  status_data;
  logic        status_is_write;
  logic [1:0]  status_step;
  logic        status_write;
  logic [5:0]  offset_select;
  logic [5:0]  status_select [ANTENNAS];                // offsets 6 to 11, one-hot

  always_ff @(posedge dp_clk) begin
    status_antenna  <= dp_bus_address[6:4];
    status_offset   <= dp_bus_address[3:0];
    status_data     <= dp_bus_write_data[6:0];
    status_is_write <= dp_bus_write;
  end

  // Each receiver's word is chosen by a decoded copy of the offset placed beside it, registered with
  // status_offset, because a shared offset and its decode took a whole dp_clk period across the device.
  always_comb
    for (int k = 0; k < 6; k++) offset_select[k] = dp_bus_address[3:0] == 4'(6 + k);

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_status_select
    timing_copy #(.WIDTH(6)) copy (.clk(dp_clk), .d(offset_select), .q(status_select[a]));
  end

  assign status_write = status_step == 2'd1 && status_is_write;

  always_ff @(posedge dp_clk)
    for (int a = 0; a < ANTENNAS; a++)
      if (dp_rst) link_events[a] <= '0;
      else link_events[a] <= (status_write && status_antenna == 3'(a) && status_offset == 4'd7
                              ? link_events[a] & ~status_data : link_events[a])
                           | {admit_drop[a], event_idle[a], event_underflow[a], event_overflow[a],
                              event_mismatch[a], event_lock_lost[a], event_clock_lost[a]};

  // An antenna's link registers read zero while its receiver is held in link_rst. The events are kept and
  // show again after the release.
  always_ff @(posedge dp_clk) begin
    for (int a = 0; a < ANTENNAS; a++)
      if (status_held[a]) antenna_word[a] <= '0;
      else antenna_word[a] <= {32{status_select[a][0]}} & {27'b0, status_source_locked[a], status_aligned[a],
                                                           status_locked[a], status_trained[a], status_clock_alive[a]}
                            | {32{status_select[a][1]}} & {25'b0, link_events[a]}
                            | {32{status_select[a][2]}} & {16'b0, code_error_count[a]}
                            | {32{status_select[a][3]}} & {16'b0, crc_error_count[a]}
                            | {32{status_select[a][4]}} & {16'b0, alignment_count[a]}
                            | {32{status_select[a][5]}} & {9'b0, lane_tap[a][2], 1'b0, lane_tap[a][1], 1'b0,
                                                           lane_tap[a][0]};
    link_word <= status_antenna < 3'(ANTENNAS) ? antenna_word[status_antenna] : '0;
  end

  // The request is seen in step 0, the address is registered by step 1, the words by step 2 and 3.
  always_ff @(posedge dp_clk)
    if (dp_rst) begin
      status_step        <= '0;
      dp_bus_acknowledge <= 1'b0;
      dp_bus_read_data   <= '0;
    end else begin
      dp_bus_acknowledge <= 1'b0;
      if (!dp_bus_request || dp_bus_acknowledge) begin
        status_step <= '0;
      end else if (status_step == 2'd3) begin
        dp_bus_acknowledge <= 1'b1;
        dp_bus_read_data   <= {40'b0, link_word};
        status_step        <= '0;
      end else begin
        status_step <= status_step + 2'd1;
      end
    end

endmodule
