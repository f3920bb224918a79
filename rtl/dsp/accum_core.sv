// Integration boundaries, bank select, stamps and the dp_clk command port of the accumulators.
module accum_core
  import fsc_pkg::*;
(
  input  logic                          dp_clk,
  input  logic                          dp_rst,
  input  logic                          cpu_reset_seen,       // cpu_rst through its reset synchronizer

  // COMBINED STREAM
  input  logic                          cb_valid,
  input  logic [7:0]                    cb_channel,
  input  logic [FRAME_WIDTH-1:0]        cb_frame,
  input  logic [ANTENNAS-1:0][15:0]     cb_y,
  input  logic [2*Z_WIDTH-1:0]          cb_z,
  input  logic [ANTENNAS-1:0]           cb_member,
  input  logic [ANTENNAS-1:0]           cb_valid_mask,

  // SCHEDULE
  input  logic [FRAME_WIDTH-1:0]        frame,                // timebase frame number
  input  logic [FRAME_WIDTH-1:0]        integration_anchor,
  input  logic [17:0]                   integration_length,

  // COMMAND PORT
  input  logic                          dp_bus_request,
  input  logic                          dp_bus_write,
  input  logic [17:0]                   dp_bus_address,
  input  logic [31:0]                   dp_bus_write_data,
  output logic                          dp_bus_acknowledge,
  output logic [71:0]                   dp_bus_read_data
);

  localparam int LANES = ANTENNAS / 2;
  localparam int EPOCH = FRAMES_PER_EPOCH;
  localparam int WRITE_EDGE = 9;                             // a channel's RAM write, edges after capture

  typedef struct packed {
    logic [31:0]                    number;
    logic [FRAME_WIDTH-1:0]         first_frame;
    logic [17:0]                    frames;
    logic [ANTENNAS-1:0]            valid_mask;
    logic [ANTENNAS-1:0][17:0]      ready_frames;
  } stamp_t;

  // ARRIVAL
  // The combined stream is registered as it arrives, a clock ahead of edge 0, because the combiner sits
  // across the die. The frame start is decoded here, so the boundary test and the schedule update start
  // from flops.
  logic                           arrival_valid;
  logic                           arrival_start;
  logic [7:0]                     arrival_channel;
  logic [FRAME_WIDTH-1:0]         arrival_frame;
  logic [ANTENNAS-1:0][15:0]      arrival_y;
  logic [2*Z_WIDTH-1:0]           arrival_z;
  logic [ANTENNAS-1:0]            arrival_member;
  logic [ANTENNAS-1:0]            arrival_valid_mask;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      arrival_valid <= 1'b0;
      arrival_start <= 1'b0;
    end else begin
      arrival_valid <= cb_valid;
      arrival_start <= cb_valid && cb_channel == 8'd0;
    end

  always_ff @(posedge dp_clk) begin
    arrival_channel    <= cb_channel;
    arrival_frame      <= cb_frame;
    arrival_y          <= cb_y;
    arrival_z          <= cb_z;
    arrival_member     <= cb_member;
    arrival_valid_mask <= cb_valid_mask;
  end

  // CAPTURE (edge 0)
  logic                           in_valid;
  logic                           decision;                 // frame start, decided at edge 1
  logic [7:0]                     in_channel;
  logic [FRAME_WIDTH-1:0]         in_frame;
  logic [ANTENNAS-1:0][15:0]      in_y;
  logic [2*Z_WIDTH-1:0]           in_z;
  logic [ANTENNAS-1:0]            in_member;
  logic [ANTENNAS-1:0]            in_valid_mask;
  logic                           in_grid_hit, in_change_hit, in_anchor_hit;

  // Schedule state is kept through dp_rst, like the applied registers it follows.
  logic [FRAME_WIDTH-1:0] next_boundary = '0;              // next grid frame
  logic [31:0]            next_number = '0;                // its grid index
  logic [17:0]            length_active = 18'(MAX_INTEGRATION_FRAMES);
  logic [FRAME_WIDTH-1:0] anchor_seen = '0;
  logic [17:0]            length_seen = 18'(MAX_INTEGRATION_FRAMES);
  logic                   change_pending = 1'b0;
  logic                   change_late = 1'b0;
  logic                   change_in_reset = 1'b0;           // pending change met by dp_rst
  logic [FRAME_WIDTH-1:0] change_frame = '0;
  logic [FRAME_WIDTH-1:0] last_frame = '0;
  logic                   frame_seen = 1'b0;
  logic                   restart_open = 1'b0;              // dp_rst seen, its first boundary not yet
  logic                   restart_decided = 1'b0;           // a frame decided since dp_rst
  logic [FRAME_WIDTH-1:0] restart_from = '0;                // last frame decided before dp_rst
  logic [FRAME_WIDTH-1:0] boundary_after_next, anchor_after;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      in_valid <= 1'b0;
      decision <= 1'b0;
    end else begin
      in_valid <= arrival_valid;
      decision <= arrival_start;
    end

  always_ff @(posedge dp_clk)
    if (arrival_valid) begin
      in_channel      <= arrival_channel;
      in_frame        <= arrival_frame;
      in_y            <= arrival_y;
      in_z            <= arrival_z;
      in_member       <= arrival_member;
      in_valid_mask   <= arrival_valid_mask;
      in_grid_hit     <= arrival_frame == next_boundary;
      in_change_hit   <= change_pending && (change_late || arrival_frame == change_frame);
      in_anchor_hit   <= arrival_frame == anchor_seen;
    end

  // BOUNDARY DECISION (edge 1)
  logic   boundary, change_boundary;
  logic   active_bank = 1'b0;                               // bank being written
  logic   read_bank = 1'b1;                                 // bank the CPU reads
  logic   hold = 1'b0;
  logic   fresh = 1'b0;
  logic   swap_pending = 1'b0;
  logic   idle_valid = 1'b0;
  logic [15:0] dropped = '0;
  stamp_t idle_stamp = '0;
  stamp_t finished_stamp;
  stamp_t running_stamp;
  logic   running;
  logic [ANTENNAS-1:0] ready;
  logic [31:0] start_number;

  assign change_boundary = decision && in_change_hit;
  assign boundary        = decision && (in_change_hit || in_grid_hit);

  // A change of schedule starts an integration outside the grid (number all ones) unless that frame is the
  // new anchor.
  assign start_number = change_boundary ? (in_anchor_hit ? 32'd0 : '1) : next_number;

  logic [ANTENNAS-1:0][17:0] ready_first, ready_sum;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_ready
    assign ready[a]       = in_valid_mask[a] && |(in_member & ~(ANTENNAS'(1) << a));
    assign ready_first[a] = 18'(ready[a]);
    assign ready_sum[a]   = running_stamp.ready_frames[a] + 18'(ready[a]);
  end

  // Item control for the lanes, one clock per channel.
  logic item_valid, item_first, item_bank, item_swap;

  // Every channel of an integration's first frame is written instead of added.
  logic first_frame;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      item_valid  <= 1'b0;
      item_swap   <= 1'b0;
      running     <= 1'b0;
      first_frame <= 1'b0;
    end else begin
      item_valid <= in_valid && (boundary || running);
      item_swap  <= boundary && running && !hold;
      if (boundary) running <= 1'b1;
      if (decision) first_frame <= boundary;
    end

  always_ff @(posedge dp_clk) begin
    item_first <= in_valid && (boundary || first_frame && !decision);
    item_bank  <= boundary && running && !hold ? !active_bank : active_bank;

    if (boundary) begin
      running_stamp.number       <= start_number;
      running_stamp.first_frame  <= in_frame;
      running_stamp.frames       <= 18'd1;
      running_stamp.valid_mask   <= in_valid_mask;
      running_stamp.ready_frames <= ready_first;
      if (running && !hold) finished_stamp <= running_stamp;
    end else if (decision && running) begin
      running_stamp.frames     <= running_stamp.frames + 1'b1;
      running_stamp.valid_mask <= running_stamp.valid_mask & in_valid_mask;
      running_stamp.ready_frames <= ready_sum;
    end
  end

  // SWAP IN FLIGHT
  // The read bank and the idle stamp change on the edge of the new integration's first RAM write, after the
  // old integration's last write. Commands wait meanwhile.
  logic [WRITE_EDGE-1:2] swap_stage;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) swap_stage <= '0;
    else        swap_stage <= {swap_stage[WRITE_EDGE-2:2], item_swap};

  // BANKS, HOLD AND COUNTS
  // Kept through dp_rst. A dp_rst during a swap completes it with an invalid stamp, because the finished
  // bank has lost its last writes.
  logic command_hold, command_release;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      if (swap_pending) begin
        read_bank    <= !active_bank;
        idle_valid   <= 1'b0;
        fresh        <= 1'b0;
        swap_pending <= 1'b0;
      end
    end else begin
      if (boundary && running && !hold) begin
        active_bank  <= !active_bank;
        swap_pending <= 1'b1;
      end
      if (boundary && running && hold) dropped <= dropped + 1'b1;

      if (swap_stage[WRITE_EDGE-1]) begin
        read_bank    <= !active_bank;
        idle_stamp   <= finished_stamp;
        idle_valid   <= 1'b1;
        fresh        <= 1'b1;
        swap_pending <= 1'b0;
      end
    end

    if (cpu_reset_seen || command_release) hold <= 1'b0;
    else if (command_hold)                 hold <= 1'b1;
    if (command_hold) fresh <= 1'b0;
  end

  // SCHEDULE
  // Boundaries lie on anchor + n length. A change of anchor or length, seen in the clock after the
  // timebase frame f starts, ends the running integration before combined frame f. Grid frames missed while
  // the stream stops (dp_rst) are stepped over one at a time, in clocks without a frame start.
  logic [FRAME_WIDTH:0] boundary_sum, anchor_sum;
  logic [FRAME_WIDTH:0] lag_grid, lag_change, target_ahead, stream_ahead;
  logic [FRAME_WIDTH:0] stream_reach = '0;                 // furthest stream_ahead since dp_rst
  logic [FRAME_WIDTH:0] epoch_less_length;
  logic [1:0]           engine_phase;
  logic                 grid_running, grid_near, target_reached, grid_behind, change_behind;

  assign boundary_sum = {1'b0, next_boundary} + {3'b0, length_active};
  assign anchor_sum   = {1'b0, anchor_seen} + {3'b0, length_seen};
  assign grid_behind  = restart_open ? target_reached && !grid_near : grid_running;

  always_ff @(posedge dp_clk) begin
    boundary_after_next <= boundary_sum >= (FRAME_WIDTH+1)'(EPOCH) ? FRAME_WIDTH'(boundary_sum - EPOCH)
                                                                    : boundary_sum[FRAME_WIDTH-1:0];
    anchor_after        <= anchor_sum >= (FRAME_WIDTH+1)'(EPOCH) ? FRAME_WIDTH'(anchor_sum - EPOCH)
                                                                  : anchor_sum[FRAME_WIDTH-1:0];
    epoch_less_length   <= (FRAME_WIDTH+1)'(EPOCH) - {3'b0, length_active};
  end

  logic schedule_changed, schedule_changed_last;

  assign schedule_changed = integration_anchor != anchor_seen || integration_length != length_seen;

  // A change that a dp_rst meets is late, so it acts at the first combined frame after the restart, whose
  // number can lie anywhere in the epoch relative to change_frame.
  always_ff @(posedge dp_clk) begin
    if (schedule_changed) begin
      anchor_seen     <= integration_anchor;
      length_seen     <= integration_length;
      change_pending  <= 1'b1;
      change_late     <= dp_rst;
      change_in_reset <= dp_rst;
      change_frame    <= frame;
    end else if (change_boundary) begin
      change_pending  <= 1'b0;
      change_late     <= 1'b0;
      change_in_reset <= 1'b0;
    end else if (dp_rst && change_pending) begin
      change_late     <= 1'b1;
      change_in_reset <= 1'b1;
    end

    if (decision) begin
      last_frame <= in_frame;
      frame_seen <= 1'b1;
    end

    // The restarted stream can lie anywhere in the epoch, so until its first boundary a target is judged
    // from the last frame before the reset, against the furthest that the stream has reached from it. A late
    // change's own boundary leaves that rule open for its anchor.
    if (dp_rst) begin
      restart_open    <= frame_seen;
      restart_decided <= 1'b0;
      restart_from    <= last_frame;
    end else begin
      if (decision) restart_decided <= 1'b1;
      if (boundary && !(change_boundary && change_in_reset)) restart_open <= 1'b0;
    end

    if (change_boundary) begin
      length_active <= length_seen;
      next_boundary <= in_anchor_hit ? anchor_after : anchor_seen;
      next_number   <= in_anchor_hit ? 32'd1 : 32'd0;
    end else if (boundary) begin
      next_boundary <= boundary_after_next;
      next_number   <= next_number + 1'b1;
    end

    // Catch-up engine: lag = (last frame - target) mod EPOCH, behind when under half an epoch, or after a
    // reset when the target lies on the stream's path from the frame before it and is not within one length
    // ahead. Its four phases restart whenever a frame start is captured or decided or the schedule changes, so
    // a step never acts on a lag computed from values that have moved since. The change restarts it a clock
    // late, off the wide compare, and guards the one step that could fall in that clock.
    schedule_changed_last <= schedule_changed;
    if (arrival_start || decision || schedule_changed_last || !frame_seen) begin
      engine_phase <= 2'd0;
    end else begin
      engine_phase <= engine_phase + 1'b1;
      case (engine_phase)
        2'd0: begin
          lag_grid     <= {1'b0, last_frame} - {1'b0, next_boundary};
          lag_change   <= {1'b0, last_frame} - {1'b0, change_frame};
          target_ahead <= {1'b0, next_boundary} - {1'b0, restart_from};
          stream_ahead <= {1'b0, last_frame} - {1'b0, restart_from};
        end
        2'd1: begin
          if (lag_grid[FRAME_WIDTH])     lag_grid     <= lag_grid + (FRAME_WIDTH+1)'(EPOCH);
          if (lag_change[FRAME_WIDTH])   lag_change   <= lag_change + (FRAME_WIDTH+1)'(EPOCH);
          if (target_ahead[FRAME_WIDTH]) target_ahead <= target_ahead + (FRAME_WIDTH+1)'(EPOCH);
          if (stream_ahead[FRAME_WIDTH]) stream_ahead <= stream_ahead + (FRAME_WIDTH+1)'(EPOCH);
        end
        2'd2: begin
          grid_running   <= lag_grid < (FRAME_WIDTH+1)'(EPOCH / 2);
          grid_near      <= lag_grid >= epoch_less_length;
          target_reached <= target_ahead <= stream_ahead || target_ahead <= stream_reach ||
                            target_ahead > (FRAME_WIDTH+1)'(EPOCH / 2);
          if (stream_ahead > stream_reach) stream_reach <= stream_ahead;
          change_behind  <= lag_change < (FRAME_WIDTH+1)'(EPOCH / 2);
        end
        2'd3: begin
          if (grid_behind) begin
            next_boundary <= boundary_after_next;
            next_number   <= next_number + 1'b1;
          end
          if (change_behind && change_pending && restart_decided && !schedule_changed) change_late <= 1'b1;
        end
      endcase
    end

    if (dp_rst) stream_reach <= '0;
  end

  // LANES
  logic [LANES-1:0]          lane_read_start, lane_read_done;
  logic [143:0]              lane_read_word [LANES];
  logic [8:0]                cpu_read_address;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    accum_lane lane (
      .dp_clk           (dp_clk),
      .dp_rst           (dp_rst),
      .item_valid       (item_valid),
      .item_first       (item_first),
      .item_bank        (item_bank),
      .item_channel     (in_channel),
      .item_y           (in_y[2*l+1 -: 2]),
      .item_z           (in_z),
      .item_member      (in_member[2*l+1 -: 2]),
      .cpu_read_start   (lane_read_start[l]),
      .cpu_read_address (cpu_read_address),
      .cpu_read_done    (lane_read_done[l]),
      .cpu_read_word    (lane_read_word[l])
    );
  end

  // COMMANDS
  // One command at a time. A command waits while a swap is in flight, so the hold and every read apply to
  // the bank that is idle after the swap.
  logic        command_busy, command_accept;
  logic        accumulator_space, bank_space, request_held;
  logic [2:0]  command_antenna;
  logic [1:0]  command_lane;
  logic        command_half;
  logic [71:0] register_data;
  logic [ANTENNAS-1:0][17:0] idle_ready;

  assign idle_ready = idle_stamp.ready_frames;

  // The address is decoded into registers and a command is taken in the second clock of its request, so the
  // decode is off the path into the response register.
  always_ff @(posedge dp_clk) begin
    accumulator_space <= dp_bus_address[17:8] == 10'h002;
    bank_space        <= dp_bus_address[17:15] == 3'b100 && dp_bus_address[14:13] != 2'b11;
  end

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) request_held <= 1'b0;
    else        request_held <= dp_bus_request && !dp_bus_acknowledge && !command_accept;

  assign command_accept = dp_bus_request && request_held && (accumulator_space || bank_space) &&
                          !dp_bus_acknowledge && !command_busy && !swap_pending && !dp_rst;
  assign command_hold      = command_accept && accumulator_space && dp_bus_write &&
                             dp_bus_address[7:0] == 8'h00 && dp_bus_write_data[1:0] == 2'd1;
  assign command_release   = command_accept && accumulator_space && dp_bus_write &&
                             dp_bus_address[7:0] == 8'h00 && dp_bus_write_data[1:0] == 2'd2;

  always_comb begin
    register_data = '0;
    case (dp_bus_address[7:0])
      8'h01: register_data[31:0] = {dropped, 14'b0, fresh, hold};
      8'h10: register_data[31:0] = idle_stamp.number;
      8'h11: register_data[31:0] = 32'(idle_stamp.first_frame);
      8'h12: register_data[31:0] = 32'(idle_stamp.frames);
      8'h13: register_data[31:0] = {idle_valid, 25'b0, idle_stamp.valid_mask};
      8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D:
             register_data[31:0] = 32'(idle_ready[dp_bus_address[2:0]]);
      default: ;
    endcase
  end

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      command_busy       <= 1'b0;
      dp_bus_acknowledge <= 1'b0;
      lane_read_start    <= '0;
    end else begin
      dp_bus_acknowledge <= 1'b0;
      lane_read_start    <= '0;
      if (command_accept) begin
        if (bank_space && !dp_bus_write && dp_bus_address[12:10] < 3'(ANTENNAS)) begin
          command_busy <= 1'b1;
          lane_read_start[dp_bus_address[12:11]] <= 1'b1;
        end else begin
          dp_bus_acknowledge <= 1'b1;
        end
      end else if (command_busy && lane_read_done[command_lane]) begin
        command_busy       <= 1'b0;
        dp_bus_acknowledge <= 1'b1;
      end
    end

  assign command_lane = 2'(command_antenna >> 1);
  assign command_half = command_antenna[0];

  always_ff @(posedge dp_clk) begin
    if (command_accept) begin
      command_antenna  <= dp_bus_address[12:10];
      cpu_read_address <= {read_bank, dp_bus_address[9:2]};
      dp_bus_read_data <= bank_space || dp_bus_write ? '0 : register_data;
    end else if (command_busy && lane_read_done[command_lane]) begin
      dp_bus_read_data <= command_half ? lane_read_word[command_lane][143:72]
                                       : lane_read_word[command_lane][71:0];
    end
  end

endmodule
