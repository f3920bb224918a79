// STAND-IN FOR combiner_core, used only by the shell's own synthesis checks and never listed in rtl/combiner.f.
module combiner_core (
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        cpu_clk,
  input  logic        cpu_rst,
  input  logic        out_clk,
  input  logic        out_rst,
  input  logic        link_clk [6],
  input  logic        link_rst [6],
  input  logic [5:0]  link_q [6],
  output logic [2:0]  delay_loadn [6],
  output logic [2:0]  delay_move [6],
  output logic [2:0]  delay_direction [6],
  input  logic [2:0]  delay_cflag [6],
  output logic [5:0]  beam_q,
  output logic [5:0]  aux_q,
  input  logic        pps,
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [17:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_acknowledge,
  output logic [31:0] bus_read_data,
  output logic [13:0] reset_control,
  output logic        cpu_reset_request,
  output logic        boot_request,
  input  logic [5:0]  shell_status
);

  // Each link folds its lanes into one bit so that every I/O cell stays in the netlist.
  logic [5:0] link_fold;

  for (genvar link = 0; link < 6; link++) begin : link_stand_in
    logic [5:0] captured;
    logic [2:0] flags;

    always_ff @(posedge link_clk[link] or posedge link_rst[link])
      if (link_rst[link]) begin
        captured <= '0;
        flags    <= '0;
      end else begin
        captured <= link_q[link];
        flags    <= delay_cflag[link];
      end

    assign delay_loadn[link]     = ~captured[2:0];
    assign delay_move[link]      = captured[5:3] ^ flags;
    assign delay_direction[link] = captured[3:1];
    assign link_fold[link]       = ^captured;
  end

  // OUTPUT
  logic [5:0] fold_meta, fold_sync;
  logic pps_meta, pps_sync;

  always_ff @(posedge out_clk or posedge out_rst)
    if (out_rst) begin
      fold_meta <= '0;
      fold_sync <= '0;
      pps_meta  <= 1'b0;
      pps_sync  <= 1'b0;
      beam_q    <= '0;
      aux_q     <= '0;
    end else begin
      fold_meta <= link_fold;
      fold_sync <= fold_meta;
      pps_meta  <= pps;
      pps_sync  <= pps_meta;
      beam_q    <= fold_sync;
      aux_q     <= {5'b0, pps_sync};
    end

  // REGISTER BLOCK
  // The real register block, with stand-ins for the weight tables, the timebase and the dp-side units.
  logic        weight_request, weight_write, weight_acknowledge;
  logic [17:0] weight_address;
  logic [31:0] weight_write_data, weight_read_data;
  logic        weight_commit_request;
  logic        dp_bus_request, dp_bus_write, dp_bus_acknowledge;
  logic [17:0] dp_bus_address;
  logic [31:0] dp_bus_write_data;
  logic [71:0] dp_bus_read_data;
  logic        frame_stb, epoch_write;
  logic [19:0] frame;
  logic [1:0]  epoch_second;
  logic [5:0][10:0] antenna_delay;
  logic [5:0][3:0]  an_shift;
  logic [5:0]  admit_mask, beam_shift;
  logic [19:0] integration_anchor;
  logic [17:0] integration_length;
  logic [9:0]  frame_clock;
  logic [31:0] scratch;
  logic [5:0]  fold_dp_meta, fold_dp;

  always_ff @(posedge dp_clk) begin
    fold_dp_meta <= link_fold;
    fold_dp      <= fold_dp_meta;
  end

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      frame_clock        <= '0;
      frame              <= '0;
      frame_stb          <= 1'b0;
      dp_bus_acknowledge <= 1'b0;
      dp_bus_read_data   <= '0;
    end else begin
      frame_clock        <= frame_clock == 10'd575 ? '0 : frame_clock + 1'b1;
      frame_stb          <= frame_clock == 10'd575;
      if (frame_stb) frame <= frame + 1'b1;
      dp_bus_acknowledge <= dp_bus_request && !dp_bus_acknowledge;
      dp_bus_read_data   <= {antenna_delay[0], an_shift[1], admit_mask, beam_shift, integration_anchor,
                             integration_length[3:0], epoch_second, dp_bus_address[5:0]} ^ {40'b0, dp_bus_write_data};
    end

  always_ff @(posedge cpu_clk or posedge cpu_rst)
    if (cpu_rst) begin
      weight_acknowledge <= 1'b0;
      weight_read_data   <= '0;
      scratch            <= '0;
    end else begin
      weight_acknowledge <= weight_request && !weight_acknowledge;
      if (weight_request && weight_write && !weight_acknowledge)
        scratch <= weight_write_data ^ {14'b0, weight_address} ^ {31'b0, weight_commit_request};
      weight_read_data <= scratch;
    end

  register_block registers (
    .cpu_clk, .cpu_rst,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_acknowledge, .bus_read_data,
    .weight_request, .weight_write, .weight_address, .weight_write_data, .weight_acknowledge, .weight_read_data,
    .weight_commit_request, .weight_commit_pending(1'b0), .weight_active_bank(1'b0), .weight_swap(),
    .weight_refused(1'b0), .accumulator_refused(1'b0),
    .reset_control, .cpu_reset_request, .boot_request, .shell_status,
    .out_rst, .link_rst({link_rst[5], link_rst[4], link_rst[3], link_rst[2], link_rst[1], link_rst[0]}),
    .dp_clk, .dp_rst, .frame_stb, .frame,
    .time_valid(1'b0), .sec_count('0), .pps_second('0), .pps_missing_count('0), .pps_early_count('0),
    .epoch_write, .epoch_second,
    .antenna_delay, .an_shift, .admit_mask, .beam_shift, .integration_anchor, .integration_length,
    .admit_drop(fold_dp), .frame_valid_mask(fold_dp), .frame_member_mask(admit_mask), .frame_dropped(1'b0),
    .dp_bus_request, .dp_bus_write, .dp_bus_address, .dp_bus_write_data, .dp_bus_acknowledge, .dp_bus_read_data
  );

endmodule
