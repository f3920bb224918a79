// Clause 22 MDIO master that also polls the PHY's link status.
module mdio_master #(
  parameter int HALF_PERIOD = 12,                // cpu_clk cycles per MDC level, 2.5 MHz from 60 MHz
  parameter int POLL_WIDTH  = 20
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        command_start,             // ignored while busy
  input  logic [26:0] command,                   // MDIO_COMMAND fields
  output logic        busy,
  output logic [15:0] read_data,
  input  logic        poll_enable,
  input  logic [4:0]  poll_address,
  output logic        link_up,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int TICK_WIDTH     = $clog2(2 * HALF_PERIOD);
  localparam int ADDRESS_BITS   = 46;            // preamble, start, opcode, PHY and register addresses
  localparam int TURNAROUND_BIT = 47;           // driven low by the PHY on a read

  logic mdio_meta, mdio_sync;
  logic [26:0] pending_command;
  logic command_pending;
  logic running, running_poll, running_read;
  logic [63:0] frame;
  logic [5:0] bit_index;
  logic [TICK_WIDTH-1:0] tick;
  logic [16:0] capture;                          // turnaround bit and data
  logic [POLL_WIDTH-1:0] poll_timer;
  logic poll_due;

  always_ff @(posedge clk) begin
    mdio_meta <= mdio_in;
    mdio_sync <= mdio_meta;
  end

  assign busy     = command_pending || (running && !running_poll);
  assign mdio_out = frame[63];

  // The PHY samples MDIO on the rising MDC edge, and read data is taken on the same edge, a bit period after
  // the PHY changed it. With no PHY at the address the pull-up leaves the turnaround bit high, and the poll
  // then reports the link down instead of taking bit 2 of an all-ones word.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending_command <= '0;
      command_pending <= 1'b0;
      running         <= 1'b0;
      running_poll    <= 1'b0;
      running_read    <= 1'b0;
      frame           <= '0;
      bit_index       <= '0;
      tick            <= '0;
      capture         <= '0;
      read_data       <= '0;
      link_up         <= 1'b0;
      poll_timer      <= '0;
      poll_due        <= 1'b1;
      mdc             <= 1'b0;
      mdio_enable     <= 1'b0;
    end else begin
      // POLL SCHEDULE
      poll_timer <= poll_timer + 1'b1;
      if (poll_timer == '1) poll_due <= 1'b1;

      if (command_start && !busy) begin
        command_pending <= 1'b1;
        pending_command <= command;
      end

      if (!running) begin
        tick      <= '0;
        bit_index <= '0;
        mdc       <= 1'b0;
        if (command_pending) begin
          command_pending <= 1'b0;
          running         <= 1'b1;
          running_poll    <= 1'b0;
          running_read    <= !pending_command[26];
          mdio_enable     <= 1'b1;
          frame <= {32'hFFFF_FFFF, 2'b01, pending_command[26] ? 2'b01 : 2'b10, pending_command[25:21],
                    pending_command[20:16], 2'b10, pending_command[26] ? pending_command[15:0] : 16'hFFFF};
        end else if (poll_due && poll_enable) begin
          poll_due     <= 1'b0;
          running      <= 1'b1;
          running_poll <= 1'b1;
          running_read <= 1'b1;
          mdio_enable  <= 1'b1;
          frame        <= {32'hFFFF_FFFF, 2'b01, 2'b10, poll_address, 5'd1, 2'b10, 16'hFFFF};
        end
      end else begin
        tick <= tick + 1'b1;

        // RISING MDC
        if (tick == TICK_WIDTH'(HALF_PERIOD - 1)) begin
          mdc <= 1'b1;
          if (running_read && bit_index >= 6'(TURNAROUND_BIT)) capture <= {capture[15:0], mdio_sync};
        end

        // FALLING MDC, NEXT BIT
        if (tick == TICK_WIDTH'(2 * HALF_PERIOD - 1)) begin
          tick      <= '0;
          mdc       <= 1'b0;
          bit_index <= bit_index + 1'b1;
          frame     <= {frame[62:0], 1'b1};
          if (running_read && bit_index == 6'(ADDRESS_BITS - 1)) mdio_enable <= 1'b0;
          if (bit_index == 6'd63) begin
            running     <= 1'b0;
            mdio_enable <= 1'b0;
            if (running_poll)      link_up   <= !capture[16] && capture[2];
            else if (running_read) read_data <= capture[15:0];
          end
        end
      end
    end

endmodule
