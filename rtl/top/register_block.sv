// Global and antenna registers, the register bus fabric and the cpu_clk to dp_clk control crossing.
module register_block
  import fsc_pkg::*;
#(
  parameter logic [15:0] IMAGE_VERSION = 16'h0001,
  parameter bit          PRIMARY_IMAGE = 1'b0,
  parameter int          WATCHDOG_CYCLES = 60_000_000,
  parameter int          DP_TIMEOUT = 64             // dp_clk cycles before an unanswered bridge access reads zero
) (
  // REGISTER BUS (cpu_clk)
  input  logic                              cpu_clk,
  input  logic                              cpu_rst,
  input  logic                              bus_request,
  input  logic                              bus_write,
  input  logic [17:0]                       bus_address,
  input  logic [31:0]                       bus_write_data,
  output logic                              bus_acknowledge,
  output logic [31:0]                       bus_read_data,

  // WEIGHT TABLES (cpu_clk)
  output logic                              weight_request,
  output logic                              weight_write,
  output logic [17:0]                       weight_address,
  output logic [31:0]                       weight_write_data,
  input  logic                              weight_acknowledge,
  input  logic [31:0]                       weight_read_data,
  output logic                              weight_commit_request,
  input  logic                              weight_commit_pending,
  input  logic                              weight_active_bank,
  output logic                              weight_swap,       // dp_clk, one clock, the swap of the applied commit
  input  logic                              weight_refused,    // one clock, sets ERROR.weight_refused
  input  logic                              accumulator_refused, // one clock, sets ERROR.dp_access

  // SHELL CONTROL (cpu_clk) AND STATUS (asynchronous levels)
  output logic [13:0]                       reset_control,
  output logic                              cpu_reset_request,
  output logic                              boot_request,
  input  logic [5:0]                        shell_status,   // flash busy, PHY link, eth_tx_rst, eth_rx_rst, PLL 1, PLL 0
  input  logic                              out_rst,
  input  logic [ANTENNAS-1:0]               link_rst,

  // TIMEBASE (dp_clk)
  input  logic                              dp_clk,
  input  logic                              dp_rst,
  input  logic                              frame_stb,
  input  logic [FRAME_WIDTH-1:0]            frame,
  input  logic                              time_valid,
  input  logic [25:0]                       sec_count,
  input  logic [1:0]                        pps_second,
  input  logic [15:0]                       pps_missing_count,
  input  logic [15:0]                       pps_early_count,
  output logic                              epoch_write,
  output logic [1:0]                        epoch_second,

  // APPLIED CONTROL (dp_clk, kept through dp_rst)
  output logic [ANTENNAS-1:0][DELAY_WIDTH-1:0] antenna_delay,
  output logic [ANTENNAS-1:0][3:0]          an_shift,
  output logic [ANTENNAS-1:0]               admit_mask,
  output logic [5:0]                        beam_shift,
  output logic [FRAME_WIDTH-1:0]            integration_anchor,
  output logic [17:0]                       integration_length,
  input  logic [ANTENNAS-1:0]               admit_drop,     // antenna lost, clears its admit bit
  input  logic [ANTENNAS-1:0]               frame_valid_mask,
  input  logic [ANTENNAS-1:0]               frame_member_mask,
  input  logic                              frame_dropped,  // one clock, the corner turn dropped a frame

  // DP-SIDE BUS TO LINK RECEIVERS AND ACCUMULATORS (dp_clk)
  output logic                              dp_bus_request,
  output logic                              dp_bus_write,
  output logic [17:0]                       dp_bus_address,
  output logic [31:0]                       dp_bus_write_data,
  input  logic                              dp_bus_acknowledge,
  input  logic [71:0]                       dp_bus_read_data
);

  localparam logic [31:0] ID_VALUE      = 32'h4B46_5343;
  localparam logic [31:0] CPU_RESET_KEY = 32'h5253_4554;
  localparam logic [31:0] BOOT_KEY      = 32'h424F_4F54;
  localparam int          MAX_ANCHOR    = FRAMES_PER_EPOCH - 1;

  // CONTROL WORD
  typedef struct packed {
    logic [ANTENNAS-1:0][DELAY_WIDTH-1:0] delay;
    logic [ANTENNAS-1:0][3:0]             an_shift;
    logic [ANTENNAS-1:0]                  admit_set;
    logic [ANTENNAS-1:0]                  admit_clear;
    logic [5:0]                           beam_shift;
    logic [FRAME_WIDTH-1:0]               anchor;
    logic [17:0]                          length;
  } control_t;

  localparam logic [4*ANTENNAS-1:0] DEFAULT_AN_SHIFT   = {ANTENNAS{4'd3}};
  localparam logic [5:0]            DEFAULT_BEAM_SHIFT = 6'd21;

  function automatic control_t control_default();
    control_default            = '0;
    control_default.an_shift   = DEFAULT_AN_SHIFT;
    control_default.beam_shift = DEFAULT_BEAM_SHIFT;
    control_default.length     = 18'(MAX_INTEGRATION_FRAMES);
  endfunction

  localparam control_t CONTROL_DEFAULT = control_default();

  // ADDRESS DECODE
  logic [7:0] global_offset;
  logic [3:0] antenna_offset;
  logic [2:0] antenna_index;
  logic       global_space, antenna_space, antenna_bridge;
  logic       weight_space, bank_space, accumulator_space;
  logic       bridge_space;

  assign global_offset     = bus_address[7:0];
  assign antenna_index     = bus_address[6:4];
  assign antenna_offset    = bus_address[3:0];
  assign global_space      = bus_address[17:8] == 10'h000;
  assign antenna_space     = bus_address[17:7] == 11'h002 && antenna_index < 3'(ANTENNAS);
  assign antenna_bridge    = antenna_space && antenna_offset >= 4'd6 && antenna_offset <= 4'd11;
  assign accumulator_space = bus_address[17:8] == 10'h002;
  assign bank_space        = bus_address[17:14] == 4'b1000 || bus_address[17:13] == 5'b10010;
  assign weight_space      = bus_address[17:12] == 6'b010000 || bus_address[17:11] == 7'b0100010;
  assign bridge_space      = (global_space && global_offset >= 8'h17 && global_offset <= 8'h1D) ||
                             antenna_bridge || accumulator_space || (bank_space && bus_address[1:0] == 2'd0);

  // WEIGHT WINDOW
  // The weight tables take the request straight through and answer on the same bus.
  assign weight_request    = bus_request && weight_space && !cpu_rst;
  assign weight_write      = bus_write;
  assign weight_address    = bus_address;
  assign weight_write_data = bus_write_data;

  // LOCAL ACCESS
  logic local_access, local_write;
  logic local_acknowledge;
  logic [31:0] local_read_data, local_read_hold;

  assign local_access = bus_request && !weight_space && !bridge_space && !local_acknowledge && !cpu_rst;
  assign local_write  = local_access && bus_write;

  // SYNCHRONIZED STATUS
  logic [5:0] shell_meta, shell_sync;
  logic [ANTENNAS-1:0] link_rst_meta, link_rst_sync;
  logic dp_rst_meta, dp_rst_sync;
  logic out_rst_meta, out_rst_sync;
  logic time_valid_meta, time_valid_sync;

  always_ff @(posedge cpu_clk) begin
    shell_meta      <= shell_status;
    shell_sync      <= shell_meta;
    link_rst_meta   <= link_rst;
    link_rst_sync   <= link_rst_meta;
    dp_rst_meta     <= dp_rst;
    dp_rst_sync     <= dp_rst_meta;
    out_rst_meta    <= out_rst;
    out_rst_sync    <= out_rst_meta;
    time_valid_meta <= time_valid;
    time_valid_sync <= time_valid_meta;
  end

  // COMMIT REGISTERS, CPU SIDE
  // Shadows, the transfer copy and the request toggle are kept through cpu_rst, so firmware reads back what
  // the beam runs on and a cpu_clk reset never fires a commit.
  control_t shadow = CONTROL_DEFAULT;
  control_t transfer = CONTROL_DEFAULT;
  logic transfer_swap = 1'b0;
  logic commit_toggle = 1'b0;
  logic commit_seen = 1'b0;                    // dp_clk
  logic commit_ack_meta, commit_ack_sync, commit_ack_last;
  logic [FRAME_WIDTH-1:0] commit_frame_dp = '0;     // dp_clk, read as zero before the first commit
  logic [FRAME_WIDTH-1:0] commit_frame_meta = '0;
  logic commit_pending, commit_write, commit_accept, commit_refused;

  assign commit_pending = commit_toggle != commit_ack_sync;
  assign commit_write   = local_write && global_space && global_offset == 8'h10;
  assign commit_refused = commit_write && (commit_pending || (bus_write_data[0] && weight_commit_pending));
  assign commit_accept  = commit_write && !commit_refused;
  assign weight_commit_request = commit_accept && bus_write_data[0];

  always_ff @(posedge cpu_clk) begin
    commit_ack_meta <= commit_seen;
    commit_ack_sync <= commit_ack_meta;
    commit_ack_last <= commit_ack_sync;

    // The applied frame is held in dp_clk from the acknowledge onwards.
    if (commit_ack_sync != commit_ack_last) commit_frame_meta <= commit_frame_dp;
  end

  // ANTENNA FIELDS OF THE SHADOW
  // The per-antenna fields are indexed on plain arrays, and a write replaces the whole field, because Icarus
  // rejects a variable index into a struct member.
  logic [ANTENNAS-1:0][DELAY_WIDTH-1:0] shadow_delay, written_delay;
  logic [ANTENNAS-1:0][3:0]             shadow_an_shift, written_an_shift;

  assign shadow_delay    = shadow.delay;
  assign shadow_an_shift = shadow.an_shift;

  always_comb begin
    written_delay                   = shadow_delay;
    written_delay[antenna_index]    = bus_write_data[DELAY_WIDTH-1:0];
    written_an_shift                = shadow_an_shift;
    written_an_shift[antenna_index] = bus_write_data[3:0];
  end

  // KEPT CPU REGISTERS
  logic [ANTENNAS-1:0][31:0] nominal_delay = '0;
  logic [ANTENNAS-1:0][15:0] nominal_phase = '0;
  logic [ANTENNAS-1:0][31:0] offset_delay = '0;
  logic [ANTENNAS-1:0][15:0] offset_phase = '0;

  always_ff @(posedge cpu_clk) begin
    if (local_write && global_space)
      case (global_offset)
        8'h12: shadow.beam_shift <= bus_write_data[5:0];
        8'h13: if (bus_write_data >= 32'd1 && bus_write_data <= 32'(MAX_INTEGRATION_FRAMES))
                 shadow.length <= bus_write_data[17:0];
        8'h14: if (bus_write_data <= 32'(MAX_ANCHOR)) shadow.anchor <= bus_write_data[FRAME_WIDTH-1:0];
        8'h15: shadow.admit_set <= shadow.admit_set | bus_write_data[ANTENNAS-1:0];
        8'h16: shadow.admit_clear <= shadow.admit_clear | bus_write_data[ANTENNAS-1:0];
        default: ;
      endcase

    if (local_write && antenna_space)
      case (antenna_offset)
        4'd0: shadow.delay                   <= written_delay;
        4'd1: shadow.an_shift                <= written_an_shift;
        4'd2: nominal_delay[antenna_index]   <= bus_write_data;
        4'd3: nominal_phase[antenna_index]   <= bus_write_data[15:0];
        4'd4: offset_delay[antenna_index]    <= bus_write_data;
        4'd5: offset_phase[antenna_index]    <= bus_write_data[15:0];
        default: ;
      endcase

    // A commit copies the shadows and empties the admit requests, which act once.
    if (commit_accept) begin
      transfer <= shadow;
      transfer_swap <= bus_write_data[0];
      shadow.admit_set <= '0;
      shadow.admit_clear <= '0;
      commit_toggle <= !commit_toggle;
    end
  end

  // RESETS, WATCHDOG AND BOOT
  // The watchdog is armed by its first write, so the device runs without firmware until one is loaded. It is
  // outside cpu_rst, so a reset neither disarms nor restarts it. An expiry resets the CPU and starts the count
  // again, and a second expiry with no write between them reloads the device, because a CPU that fails twice
  // from the same RAM will not recover without fresh contents.
  logic [$clog2(WATCHDOG_CYCLES+1)-1:0] watchdog_count = '0;
  logic watchdog_armed = 1'b0;
  logic watchdog_repeated = 1'b0;
  logic watchdog_write, watchdog_expired;

  assign watchdog_write   = local_write && global_space && global_offset == 8'h06;
  assign watchdog_expired = watchdog_armed && watchdog_count == '0;

  always_ff @(posedge cpu_clk)
    if (watchdog_write) begin
      watchdog_armed    <= 1'b1;
      watchdog_count    <= $bits(watchdog_count)'(WATCHDOG_CYCLES);
      watchdog_repeated <= 1'b0;
    end else if (watchdog_expired) begin
      watchdog_count    <= $bits(watchdog_count)'(WATCHDOG_CYCLES);
      watchdog_repeated <= 1'b1;
    end else if (watchdog_armed) begin
      watchdog_count <= watchdog_count - 1'b1;
    end

  always_ff @(posedge cpu_clk or posedge cpu_rst)
    if (cpu_rst)
      reset_control <= '0;
    else if (local_write && global_space && global_offset == 8'h04)
      reset_control <= {bus_write_data[13:8], 4'b0, bus_write_data[3:0]};

  // The request starts 16 cycles after the key or the expiry, so the key's write is acknowledged before
  // cpu_rst clears the bus, and lasts 16 cycles. It is outside cpu_rst, which it raises, so it never cuts
  // itself short, and a key during a request in progress is ignored.
  logic [5:0] cpu_reset_count = '0;

  always_ff @(posedge cpu_clk)
    if (cpu_reset_count != '0)
      cpu_reset_count <= cpu_reset_count - 1'b1;
    else if (watchdog_expired && !watchdog_repeated ||
             local_write && global_space && global_offset == 8'h05 && bus_write_data == CPU_RESET_KEY)
      cpu_reset_count <= 6'd32;

  assign cpu_reset_request = cpu_reset_count != '0 && cpu_reset_count <= 6'd16;

  // PROGRAMN stays low once requested, because the device reloads and never returns. A key during a flash
  // byte transfer is refused, so a reload never starts from a half-written flash command.
  logic boot_key, boot_refused;
  logic boot_latched = 1'b0;

  assign boot_key = local_write && global_space && global_offset == 8'h07 && bus_write_data == BOOT_KEY;
  assign boot_refused = boot_key && shell_sync[5];

  always_ff @(posedge cpu_clk)
    if (boot_key && !shell_sync[5] || watchdog_expired && watchdog_repeated)
      boot_latched <= 1'b1;

  assign boot_request = boot_latched;

  // BRIDGE RESET COUPLING
  // Both ends of the bridge are held in reset by either domain's reset, asserted at once and released two
  // clocks after the release is seen, so neither end ever samples fields or a response that a reset is
  // changing.
  logic [1:0] dp_reset_meta;                   // cpu_clk
  logic [1:0] cpu_reset_meta;                  // dp_clk
  logic       dp_reset_seen, cpu_reset_seen;
  logic       cpu_end_rst, dp_end_rst;

  always_ff @(posedge cpu_clk or posedge dp_rst)
    if (dp_rst) dp_reset_meta <= 2'b11;
    else        dp_reset_meta <= {dp_reset_meta[0], 1'b0};

  always_ff @(posedge dp_clk or posedge cpu_rst)
    if (cpu_rst) cpu_reset_meta <= 2'b11;
    else         cpu_reset_meta <= {cpu_reset_meta[0], 1'b0};

  assign dp_reset_seen  = dp_reset_meta[1];
  assign cpu_reset_seen = cpu_reset_meta[1];
  assign cpu_end_rst    = cpu_rst || dp_reset_seen;
  assign dp_end_rst     = dp_rst || cpu_reset_seen;

  // BRIDGE TO dp_clk, CPU SIDE
  // A four-phase handshake. The fields change only as the request rises, and the response only while the
  // acknowledge is low, so each side samples the other's words only while they are still.
  typedef enum logic [1:0] {BRIDGE_IDLE, BRIDGE_LAUNCH, BRIDGE_REQUEST, BRIDGE_ANSWER} bridge_state_t;

  bridge_state_t bridge_state;
  logic        bridge_request;
  logic        bridge_acknowledge;             // dp_clk
  logic [1:0]  bridge_ack_meta;
  logic        bridge_ack_seen;
  logic        bridge_accept, bridge_launch, bridge_capture;
  logic        bridge_write_hold;
  logic [17:0] bridge_address_hold;
  logic [31:0] bridge_data_hold;
  logic        bridge_field_write;
  logic [17:0] bridge_field_address;
  logic [31:0] bridge_field_data;
  logic [71:0] bridge_response;                // dp_clk
  logic [71:0] bridge_read_meta;
  logic        bridge_done;
  logic [31:0] bridge_result;
  logic [3:1][31:0] bank_holding;
  logic        dp_access_error;
  logic        bank_space_hold;

  assign bridge_ack_seen = bridge_ack_meta[1];
  assign bridge_accept   = bus_request && bridge_space && bridge_state == BRIDGE_IDLE && !bridge_done && !cpu_rst;
  assign bridge_launch   = bridge_state == BRIDGE_LAUNCH && !bridge_request && !bridge_ack_seen && !dp_reset_seen;
  assign bridge_capture  = bridge_state == BRIDGE_REQUEST && bridge_request && bridge_ack_seen;
  assign bank_space_hold = bridge_address_hold[17:14] == 4'b1000 || bridge_address_hold[17:13] == 5'b10010;

  always_ff @(posedge cpu_clk or posedge cpu_end_rst)
    if (cpu_end_rst) begin
      bridge_request  <= 1'b0;
      bridge_ack_meta <= '0;
    end else begin
      bridge_ack_meta <= {bridge_ack_meta[0], bridge_acknowledge};
      if (bridge_launch)       bridge_request <= 1'b1;
      else if (bridge_capture) bridge_request <= 1'b0;
    end

  always_ff @(posedge cpu_clk) begin
    if (bridge_accept) begin
      bridge_write_hold   <= bus_write;
      bridge_address_hold <= bus_address;
      bridge_data_hold    <= bus_write_data;
    end
    if (bridge_launch) begin
      bridge_field_write   <= bridge_write_hold;
      bridge_field_address <= bridge_address_hold;
      bridge_field_data    <= bridge_data_hold;
    end
    if (bridge_capture) bridge_read_meta <= bridge_response;
  end

  // A bridge access is answered at once with zero and ERROR.dp_access while dp_rst is seen.
  always_ff @(posedge cpu_clk or posedge cpu_rst)
    if (cpu_rst) begin
      bridge_state    <= BRIDGE_IDLE;
      bridge_done     <= 1'b0;
      bridge_result   <= '0;
      dp_access_error <= 1'b0;
      bank_holding    <= '0;
    end else begin
      bridge_done     <= 1'b0;
      bridge_result   <= '0;
      dp_access_error <= 1'b0;
      case (bridge_state)
        BRIDGE_IDLE:
          if (bridge_accept) begin
            if (dp_reset_seen) begin
              bridge_done     <= 1'b1;
              dp_access_error <= 1'b1;
            end else begin
              bridge_state <= BRIDGE_LAUNCH;
            end
          end
        BRIDGE_LAUNCH, BRIDGE_REQUEST:
          if (dp_reset_seen) begin
            bridge_done     <= 1'b1;
            dp_access_error <= 1'b1;
            bridge_state    <= BRIDGE_IDLE;
          end else if (bridge_launch) begin
            bridge_state <= BRIDGE_REQUEST;
          end else if (bridge_capture) begin
            bridge_state <= BRIDGE_ANSWER;
          end
        default: begin
          bridge_done   <= 1'b1;
          bridge_result <= bridge_write_hold ? '0 : bridge_read_meta[31:0];
          bridge_state  <= BRIDGE_IDLE;
          if (bank_space_hold && !bridge_write_hold)
            bank_holding <= {{{28{bridge_read_meta[71]}}, bridge_read_meta[71:68]},
                             bridge_read_meta[67:36],
                             {{28{bridge_read_meta[35]}}, bridge_read_meta[35:32]}};
        end
      endcase
    end

  // ERROR FLAGS
  // Kept through cpu_rst, so firmware can read why it restarted.
  logic [7:0] error_flags = '0;
  logic [7:0] error_events;
  logic pll0_was_locked;
  logic value_refused;

  assign value_refused = local_write && global_space &&
                         ((global_offset == 8'h13 &&
                           (bus_write_data == 32'd0 || bus_write_data > 32'(MAX_INTEGRATION_FRAMES))) ||
                          (global_offset == 8'h14 && bus_write_data > 32'(MAX_ANCHOR)))
                       || (bridge_accept && !dp_reset_seen && bus_write && global_space && global_offset == 8'h18 &&
                           bus_write_data[1:0] == 2'd3);
  assign error_events  = {watchdog_expired, pll0_was_locked && !shell_sync[0], boot_refused, 1'b0,
                          value_refused, commit_refused, weight_refused, dp_access_error || accumulator_refused};

  always_ff @(posedge cpu_clk) begin
    pll0_was_locked <= shell_sync[0];
    if (local_write && global_space && global_offset == 8'h03)
      error_flags <= (error_flags & ~bus_write_data[7:0]) | error_events;
    else
      error_flags <= error_flags | error_events;
  end

  // LOCAL READ
  logic [31:0] status_word;

  assign status_word = {14'b0, shell_sync[5], commit_pending || weight_commit_pending, 2'b0, link_rst_sync,
                        shell_sync[4], shell_sync[3], shell_sync[2], out_rst_sync, dp_rst_sync, time_valid_sync,
                        shell_sync[1:0]};

  always_comb begin
    local_read_data = '0;
    if (global_space)
      case (global_offset)
        8'h00: local_read_data = ID_VALUE;
        8'h01: local_read_data = {15'b0, PRIMARY_IMAGE, IMAGE_VERSION};
        8'h02: local_read_data = status_word;
        8'h03: local_read_data = {24'b0, error_flags};
        8'h04: local_read_data = {18'b0, reset_control};
        8'h11: local_read_data = {4'b0, commit_frame_meta, 6'b0, weight_active_bank,
                                  commit_pending || weight_commit_pending};
        8'h12: local_read_data = {26'b0, shadow.beam_shift};
        8'h13: local_read_data = {14'b0, shadow.length};
        8'h14: local_read_data = {12'b0, shadow.anchor};
        default: ;
      endcase
    if (antenna_space)
      case (antenna_offset)
        4'd0: local_read_data = {21'b0, shadow_delay[antenna_index]};
        4'd1: local_read_data = {28'b0, shadow_an_shift[antenna_index]};
        4'd2: local_read_data = nominal_delay[antenna_index];
        4'd3: local_read_data = {16'b0, nominal_phase[antenna_index]};
        4'd4: local_read_data = offset_delay[antenna_index];
        4'd5: local_read_data = {16'b0, offset_phase[antenna_index]};
        default: ;
      endcase
    if (bank_space && bus_address[1:0] != 2'd0)
      local_read_data = bank_holding[bus_address[1:0]];
  end

  always_ff @(posedge cpu_clk or posedge cpu_rst)
    if (cpu_rst) local_acknowledge <= 1'b0;
    else         local_acknowledge <= local_access;

  always_ff @(posedge cpu_clk)
    local_read_hold <= local_access && !bus_write ? local_read_data : '0;

  // BUS ANSWER
  assign bus_acknowledge = local_acknowledge || bridge_done || weight_acknowledge;
  assign bus_read_data   = weight_acknowledge ? weight_read_data
                         : bridge_done        ? bridge_result
                         :                      local_read_hold;

  // BRIDGE TO dp_clk, DP SIDE
  typedef enum logic [1:0] {DP_IDLE, DP_BUSY, DP_ACKNOWLEDGED} dp_state_t;

  dp_state_t   bridge_dp_state;
  logic [1:0]  bridge_request_meta;
  logic        bridge_request_seen;
  logic        bridge_write_meta;
  logic [17:0] bridge_address_meta;
  logic [31:0] bridge_data_meta;
  logic [$clog2(DP_TIMEOUT+1)-1:0] bridge_timer;
  logic        bridge_active;
  logic        dp_local_hit;
  logic [31:0] dp_local_data;

  assign bridge_request_seen = bridge_request_meta[1];
  assign bridge_active       = bridge_dp_state == DP_BUSY;
  assign dp_local_hit        = bridge_address_meta[17:8] == 10'h000;

  always_ff @(posedge dp_clk or posedge dp_end_rst)
    if (dp_end_rst) begin
      bridge_request_meta <= '0;
      bridge_acknowledge  <= 1'b0;
      bridge_dp_state     <= DP_IDLE;
      bridge_timer        <= '0;
      dp_bus_request      <= 1'b0;
    end else begin
      bridge_request_meta <= {bridge_request_meta[0], bridge_request};
      case (bridge_dp_state)
        DP_IDLE: begin
          bridge_timer <= '0;
          if (bridge_request_seen) bridge_dp_state <= DP_BUSY;
        end
        DP_BUSY:
          if (dp_local_hit || (dp_bus_request && dp_bus_acknowledge) ||
              bridge_timer == $bits(bridge_timer)'(DP_TIMEOUT)) begin
            dp_bus_request     <= 1'b0;
            bridge_acknowledge <= 1'b1;
            bridge_dp_state    <= DP_ACKNOWLEDGED;
          end else begin
            dp_bus_request <= 1'b1;
            bridge_timer   <= bridge_timer + 1'b1;
          end
        default:
          if (!bridge_request_seen) begin
            bridge_acknowledge <= 1'b0;
            bridge_dp_state    <= DP_IDLE;
          end
      endcase
    end

  // The fields are still from the request's rise until its fall is seen. The response is written only in
  // DP_BUSY, before the acknowledge rises, and is outside every reset.
  always_ff @(posedge dp_clk) begin
    if (bridge_dp_state == DP_IDLE && bridge_request_seen) begin
      bridge_write_meta   <= bridge_field_write;
      bridge_address_meta <= bridge_field_address;
      bridge_data_meta    <= bridge_field_data;
    end
    if (bridge_active) begin
      if (dp_local_hit)                               bridge_response <= {40'b0, dp_local_data};
      else if (dp_bus_request && dp_bus_acknowledge)  bridge_response <= dp_bus_read_data;
      else if (bridge_timer == $bits(bridge_timer)'(DP_TIMEOUT)) bridge_response <= '0;
    end
  end

  assign dp_bus_write      = bridge_write_meta;
  assign dp_bus_address    = bridge_address_meta;
  assign dp_bus_write_data = bridge_data_meta;

  // GLOBAL dp_clk REGISTERS
  // The drop count and the lost mask are kept through dp_rst, so firmware can still read them after a reset.
  logic [15:0] frame_drops = '0;
  logic [ANTENNAS-1:0] admit_lost = '0;                 // valid_i fell since firmware last cleared the bit
  logic dp_local_write;
  logic [1:0] pps_second_last;
  logic [31:0] pps_seconds;

  assign dp_local_write = bridge_active && dp_local_hit && bridge_write_meta;

  always_ff @(posedge dp_clk) begin
    if (frame_dropped && frame_drops != 16'hFFFF)
      frame_drops <= frame_drops + 16'd1;

    // a fall in the clock of the clear keeps its bit
    if (dp_local_write && bridge_address_meta[7:0] == 8'h1D)
      admit_lost <= (admit_lost & ~bridge_data_meta[ANTENNAS-1:0]) | admit_drop;
    else
      admit_lost <= admit_lost | admit_drop;
  end

  always_comb begin
    dp_local_data = '0;
    case (bridge_address_meta[7:0])
      8'h17: dp_local_data = {10'b0, frame_member_mask, 2'b0, frame_valid_mask, 2'b0, admit_mask};
      8'h18: dp_local_data = {30'b0, pps_second};
      8'h19: dp_local_data = {time_valid, 3'b0, pps_second, sec_count};
      8'h1A: dp_local_data = {pps_early_count, pps_missing_count};
      8'h1B: dp_local_data = pps_seconds;
      8'h1C: dp_local_data = {16'b0, frame_drops};
      8'h1D: dp_local_data = {26'b0, admit_lost};
      default: ;
    endcase
  end

  always_ff @(posedge dp_clk)
    if (dp_rst) begin
      epoch_write      <= 1'b0;
      epoch_second     <= '0;
      pps_second_last  <= '0;
      pps_seconds      <= '0;
    end else begin
      epoch_write <= dp_local_write && bridge_address_meta[7:0] == 8'h18 && bridge_data_meta[1:0] != 2'd3;
      if (dp_local_write && bridge_address_meta[7:0] == 8'h18) epoch_second <= bridge_data_meta[1:0];

      pps_second_last <= pps_second;
      if (!time_valid)                        pps_seconds <= '0;
      else if (pps_second != pps_second_last) pps_seconds <= pps_seconds + 1'b1;
    end

  // COMMIT, DP SIDE
  // The edge detector, the captured copy and the applied registers are outside dp_rst. A commit seen during
  // dp_rst waits, and is applied at the first frame boundary after the release. The weight bank swap goes
  // with the same commit, so one COMMIT takes effect in one frame.
  logic commit_request_meta, commit_request_sync;
  control_t control_meta;
  logic swap_meta;
  logic commit_captured = 1'b0;

  initial begin
    antenna_delay      = '0;
    weight_swap        = 1'b0;
    an_shift           = DEFAULT_AN_SHIFT;
    admit_mask         = '0;
    beam_shift         = DEFAULT_BEAM_SHIFT;
    integration_anchor = '0;
    integration_length = 18'(MAX_INTEGRATION_FRAMES);
  end

  always_ff @(posedge dp_clk) begin
    commit_request_meta <= commit_toggle;
    commit_request_sync <= commit_request_meta;

    if (commit_request_sync != commit_seen && !commit_captured) begin
      control_meta    <= transfer;
      swap_meta       <= transfer_swap;
      commit_captured <= 1'b1;
    end

    admit_mask <= admit_mask & ~admit_drop;
    weight_swap <= 1'b0;
    if (commit_captured && frame_stb && !dp_rst) begin
      weight_swap        <= swap_meta;
      antenna_delay      <= control_meta.delay;
      an_shift           <= control_meta.an_shift;
      beam_shift         <= control_meta.beam_shift;
      integration_anchor <= control_meta.anchor;
      integration_length <= control_meta.length;
      admit_mask         <= ((admit_mask & ~admit_drop) | control_meta.admit_set) & ~control_meta.admit_clear;
      commit_frame_dp    <= frame;
      commit_captured    <= 1'b0;
      commit_seen        <= !commit_seen;
    end
  end

endmodule
