// Dual-clock channel weight table with two banks and a frame-aligned bank swap.
module weight_table
  import fsc_pkg::*;
(
  // WEIGHT WINDOW (cpu_clk)
  input  logic                          cpu_clk,
  input  logic                          cpu_rst,
  input  logic                          weight_request,
  input  logic                          weight_write,
  input  logic [17:0]                   weight_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   weight_write_data,   // bits 31:18 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          weight_acknowledge,
  output logic [31:0]                   weight_read_data,
  output logic                          weight_refused,

  // BANK COMMIT (cpu_clk, then dp_clk)
  input  logic                          weight_commit_request,
  output logic                          weight_commit_pending,
  output logic                          weight_active_bank,
  input  logic                          weight_swap,      // one clock, the register block applies the commit

  // TIMEBASE (dp_clk)
  input  logic                          dp_clk,
  input  logic                          dp_rst,
  input  logic [FRAME_WIDTH-1:0]        frame,

  // READ PORT (dp_clk)
  output logic                          swap_armed,
  output logic                          swap_restart,     // a dp_rst met the swap, take it at the next frame
  output logic [FRAME_WIDTH-1:0]        swap_frame,
  input  logic                          read_enable,
  input  logic                          read_take,        // registered, this read is the first of the new bank
  input  logic [7:0]                    read_channel,
  output logic [ANTENNAS-1:0][17:0]     read_weight
);

  localparam logic [4:0] WINDOW = 5'b01000;   // word addresses 0x10000 to 0x11fff

  // COMMIT HANDSHAKE
  // The swap crosses to dp_clk with the rest of its COMMIT, through the register block, which pulses
  // weight_swap in the clock after the frame_stb that applies the commit, so the swap is scheduled for the
  // same frame as the control registers. The toggles, the swap schedule and the bank select are reset only
  // by configuration, so a reset of either domain alone neither fires a swap that was not requested nor
  // loses one in flight, and the beam resumes on the bank it was using.
  logic commit_toggle;
  logic applied_toggle;
  logic bank_select;
  logic applied_meta, applied_sync;
  logic bank_meta;
  logic take;
  logic [3:0] done_delay;

  initial begin
    commit_toggle    = 1'b0;
    applied_toggle   = 1'b0;
    bank_select      = 1'b0;
    swap_armed       = 1'b0;
    swap_restart     = 1'b0;
    done_delay       = '0;
  end

  always_ff @(posedge cpu_clk) begin
    if (weight_commit_request && !cpu_rst && !weight_commit_pending)
      commit_toggle <= !commit_toggle;
    applied_meta       <= applied_toggle;
    applied_sync       <= applied_meta;
    bank_meta          <= bank_select;
    weight_active_bank <= bank_meta;
  end

  assign weight_commit_pending = commit_toggle != applied_sync;

  assign take = read_take && !dp_rst;

  // A swap is armed whatever dp_rst is, because the register block has applied the rest of its commit. One
  // that meets dp_rst is taken by the first combined frame after the restart, whose number can lie anywhere in
  // the epoch relative to swap_frame, with the admit record that the restarted timebase writes.
  always_ff @(posedge dp_clk) begin
    if (weight_swap && !swap_armed) begin
      swap_armed <= 1'b1;
      swap_frame <= frame;
    end else if (take) begin
      swap_armed  <= 1'b0;
      bank_select <= !bank_select;
    end

    if (dp_rst && (swap_armed || weight_swap))
      swap_restart <= 1'b1;
    else if (take)
      swap_restart <= 1'b0;

    // the bank changes four clocks before the acknowledge, so cpu_clk never sees the acknowledge first
    done_delay <= {done_delay[2:0], take};
    if (done_delay[3])
      applied_toggle <= !applied_toggle;
  end

  // BUS DECODE
  // Every access is acknowledged in its fourth clock. A write is refused while a swap is pending and in
  // the active bank of the beam's rows. The RAM word is registered once before the antenna select,
  // because the RAM's clock-to-output alone is most of a 160 MHz period.
  logic       window_hit;
  logic       access;
  logic       refused;
  logic       access_pending;
  logic       read_return;
  logic       read_select;
  logic       refused_return;
  logic       refused_select;
  logic [2:0] access_antenna;
  logic [2:0] return_antenna;
  logic       access_read;
  logic       return_read;

  assign window_hit = weight_address[17:13] == WINDOW && weight_address[12:10] < 3'(ANTENNAS);
  assign access     = weight_request && window_hit && !access_pending && !cpu_rst;
  assign refused    = weight_write && (weight_commit_pending
                                       || (!weight_address[9] && weight_address[8] == weight_active_bank));

  always_ff @(posedge cpu_clk) begin
    if (cpu_rst) begin
      access_pending     <= 1'b0;
      read_return        <= 1'b0;
      read_select        <= 1'b0;
      weight_acknowledge <= 1'b0;
      refused_return     <= 1'b0;
      refused_select     <= 1'b0;
      weight_refused     <= 1'b0;
    end else begin
      weight_acknowledge <= read_select;
      read_select        <= read_return;
      read_return        <= access;
      access_pending     <= access || read_return || read_select;
      refused_return     <= access && refused;
      refused_select     <= refused_return;
      weight_refused     <= refused_select;
    end
    access_antenna <= weight_address[12:10];
    return_antenna <= access_antenna;
    access_read    <= !weight_write;
    return_read    <= access_read;
  end

  // TABLES
  logic [ANTENNAS-1:0][17:0] cpu_word;
  logic [ANTENNAS-1:0][17:0] cpu_word_hold;
  logic [ANTENNAS-1:0][17:0] dp_word;
  logic [9:0]                dp_row;

  // dp_rst is left out of the row, because a read during the reset is never used.
  assign dp_row = {1'b0, bank_select ^ read_take, read_channel};

  for (genvar i = 0; i < ANTENNAS; i++) begin : g_table
    (* no_rw_check *) logic [17:0] table_ram [1024];

    always_ff @(posedge cpu_clk) begin
      if (access && weight_write && !refused && weight_address[12:10] == 3'(i))
        table_ram[weight_address[9:0]] <= weight_write_data[17:0];
      cpu_word[i] <= table_ram[weight_address[9:0]];
    end

    always_ff @(posedge dp_clk)
      if (read_enable)
        dp_word[i] <= table_ram[dp_row];
  end

  always_ff @(posedge cpu_clk) begin
    cpu_word_hold    <= cpu_word;
    weight_read_data <= '0;
    if (read_select && return_read && !cpu_rst)
      weight_read_data <= {14'd0, cpu_word_hold[return_antenna]};
  end

  // READ OUTPUT
  always_ff @(posedge dp_clk)
    read_weight <= dp_word;

endmodule
