// Corner turn from the analysis banks' FFT order to channel order across the array.
module corner_turn
  import fsc_pkg::*;
(
  input  logic                                dp_clk,
  input  logic                                dp_rst,

  // ANALYSIS BANKS
  input  logic [BANKS-1:0]                    an_valid,
  input  logic [BANKS-1:0]                    an_antenna,
  input  logic [BANKS-1:0][7:0]               an_position,
  input  logic [BANKS-1:0][FRAME_WIDTH-1:0]   an_frame,
  input  logic [BANKS-1:0]                    an_frame_valid,
  input  logic [BANKS-1:0][15:0]              an_data,

  // CHANNEL STREAM
  output logic                                ct_valid,
  output logic [7:0]                          ct_channel,
  output logic [FRAME_WIDTH-1:0]              ct_frame,
  output logic [ANTENNAS-1:0]                 ct_valid_mask,
  output logic [ANTENNAS-1:0][15:0]           ct_data,
  output logic                                frame_dropped    // one clock, a frame completed during a read
);

  localparam int LANES = BANKS;

  // WRITE STAGE
  logic [BANKS-1:0]                  write_valid;
  logic [BANKS-1:0]                  write_antenna;
  logic [BANKS-1:0][8:0]             write_address;   // {frame parity, channel}
  logic [BANKS-1:0]                  write_frame_valid;
  logic [BANKS-1:0][15:0]            write_data;
  logic [FRAME_WIDTH-1:0]            write_frame;     // bank 0 only, the banks run in lockstep

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    always_ff @(posedge dp_clk) begin
      write_valid[b]       <= an_valid[b] && !dp_rst;
      write_antenna[b]     <= an_antenna[b];
      write_address[b]     <= {an_frame[b][0], bitrev8(an_position[b])};
      write_frame_valid[b] <= an_frame_valid[b];
      write_data[b]        <= an_data[b];
    end
  end

  always_ff @(posedge dp_clk)
    write_frame <= an_frame[0];

  // FRAME COMPLETION
  // A frame is taken as written when bank 0 has delivered its 512th point of it. A frame that was entered
  // part way, as after a reset, never reaches the count and is not read.
  logic [FRAME_WIDTH-1:0] count_frame;
  logic [8:0]             write_count;
  logic                   frame_done;

  always_ff @(posedge dp_clk) begin
    frame_done <= 1'b0;
    if (dp_rst) begin
      write_count <= '0;
      count_frame <= '0;
    end else if (write_valid[0]) begin
      if (write_frame != count_frame || write_count == 9'd0) begin
        count_frame <= write_frame;
        write_count <= 9'd1;
      end else begin
        write_count <= write_count + 9'd1;
        frame_done  <= (write_count == 9'd511);
      end
    end
  end

  // FRAME VALIDITY
  logic [ANTENNAS-1:0] even_valid, odd_valid;   // by frame parity

  for (genvar i = 0; i < ANTENNAS; i++) begin : g_valid
    always_ff @(posedge dp_clk)
      if (write_valid[i / 2] && write_antenna[i / 2] == 1'(i % 2)) begin
        if (write_address[i / 2][8])
          odd_valid[i] <= write_frame_valid[i / 2];
        else
          even_valid[i] <= write_frame_valid[i / 2];
      end
  end

  // READ SEQUENCE
  // A frame that completes while the previous one is still being read is dropped and reported.
  logic                   reading;
  logic                   read_phase;
  logic [7:0]             read_channel;
  logic [FRAME_WIDTH-1:0] read_frame;
  logic                   issue_valid;
  logic [7:0]             issue_channel;
  logic [FRAME_WIDTH-1:0] issue_frame;
  logic [ANTENNAS-1:0]    issue_mask;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      reading       <= 1'b0;
      read_phase    <= 1'b0;
      issue_valid   <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      issue_valid <= reading && !read_phase;
      frame_dropped <= frame_done && reading;
      if (!reading) begin
        if (frame_done) begin
          reading      <= 1'b1;
          read_phase   <= 1'b0;
          read_channel <= 8'd0;
          read_frame   <= count_frame;
        end
      end else begin
        read_phase <= !read_phase;
        if (read_phase) begin
          read_channel <= read_channel + 8'd1;
          if (read_channel == 8'd255)
            reading <= 1'b0;
        end
      end
    end
    issue_channel <= read_channel;
    issue_frame   <= read_frame;
    issue_mask    <= read_frame[0] ? odd_valid : even_valid;
  end

`ifndef SYNTHESIS
  // CHECKS
  // Completion is judged from bank 0 alone, so every other bank must have delivered the whole frame by then.
  // Each bank's points are counted here as bank 0's are above. A testbench that forces a completion clears
  // completion_check around it.
  bit completion_check = 1'b1;
  logic [BANKS-1:1][FRAME_WIDTH-1:0] check_write_frame;
  logic [BANKS-1:1][FRAME_WIDTH-1:0] check_frame;
  logic [BANKS-1:1][9:0]             check_count;

  for (genvar b = 1; b < BANKS; b++) begin : g_check
    always_ff @(posedge dp_clk) begin
      check_write_frame[b] <= an_frame[b];
      if (dp_rst) begin
        check_count[b] <= '0;
        check_frame[b] <= '0;
      end else if (write_valid[b]) begin
        if (check_write_frame[b] != check_frame[b] || check_count[b] == '0) begin
          check_frame[b] <= check_write_frame[b];
          check_count[b] <= 10'd1;
        end else begin
          check_count[b] <= check_count[b] + 10'd1;
        end
      end
    end

    always_ff @(posedge dp_clk)
      if (completion_check && !dp_rst && frame_done && (check_frame[b] != count_frame || check_count[b] != 10'd512))
        $error("corner_turn: frame %0d taken from bank 0 while bank %0d has %0d points of frame %0d", count_frame,
               b, check_count[b], check_frame[b]);
  end
`endif

  // LANE ADDRESSES
  // Each lane keeps its own copy of the read address so that the three pairs of RAMs can be placed apart
  // without one register fanning out across the device.
  logic [LANES-1:0][8:0] lane_address;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_address
    timing_copy #(.WIDTH(9)) copy (.clk(dp_clk), .d({read_frame[0], read_channel}), .q(lane_address[l]));
  end

  // FRAME STORES
  logic [ANTENNAS-1:0][15:0] read_word;
  logic [ANTENNAS-1:0][15:0] lane_word;

  for (genvar i = 0; i < ANTENNAS; i++) begin : g_store
    localparam int BANK = i / 2;
    (* no_rw_check *) logic [15:0] store [512];

    always_ff @(posedge dp_clk)
      if (write_valid[BANK] && write_antenna[BANK] == 1'(i % 2))
        store[write_address[BANK]] <= write_data[BANK];

    always_ff @(posedge dp_clk)
      read_word[i] <= store[lane_address[BANK]];
  end

  // LANE PIPELINE
  // Two register stages follow the RAMs: the RAM's own output register and one near the consumer, because
  // the six RAMs sit next to their banks while the combiner sits in the middle.
  localparam int READ_LATENCY = 3;
  logic [READ_LATENCY-1:0]   valid_delay;
  logic [7:0]                channel_delay [READ_LATENCY];
  logic [FRAME_WIDTH-1:0]    frame_delay [READ_LATENCY];
  logic [ANTENNAS-1:0]       mask_delay [READ_LATENCY];

  always_ff @(posedge dp_clk) begin
    lane_word <= read_word;
    ct_data   <= lane_word;

    if (dp_rst)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[READ_LATENCY-2:0], issue_valid};
    channel_delay[0] <= issue_channel;
    frame_delay[0]   <= issue_frame;
    mask_delay[0]    <= issue_mask;
    for (int s = 1; s < READ_LATENCY; s++) begin
      channel_delay[s] <= channel_delay[s-1];
      frame_delay[s]   <= frame_delay[s-1];
      mask_delay[s]    <= mask_delay[s-1];
    end
  end

  assign ct_valid      = valid_delay[READ_LATENCY-1];
  assign ct_channel    = channel_delay[READ_LATENCY-1];
  assign ct_frame      = frame_delay[READ_LATENCY-1];
  assign ct_valid_mask = mask_delay[READ_LATENCY-1];

endmodule
