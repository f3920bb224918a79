// SPI byte and word engine for the configuration flash, a slave of the register bus.
module flash_controller (
  input  logic        clk,
  input  logic        rst,
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [17:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_acknowledge,
  output logic [31:0] bus_read_data,
  output logic        flash_clk,
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_busy
);

  localparam logic [3:0] FLASH_DATA    = 4'h0;
  localparam logic [3:0] FLASH_STATUS  = 4'h1;
  localparam logic [3:0] FLASH_DIVIDER = 4'h2;
  localparam logic [3:0] FLASH_WORD    = 4'h3;

  // The transfer bit stays set for this many clocks after a release, so writes are ignored and chip select
  // stays high for at least five clocks (83 ns) against the flash's 50 ns deselect time after a program or erase.
  localparam int DESELECT_CLOCKS = 4;

  logic [3:0]  divider;
  logic [3:0]  half_period;              // divider of the transfer in progress
  logic [3:0]  tick;
  logic        clock_high;
  logic [5:0]  bits_left;
  logic [31:0] transmit_shift;
  logic [31:0] receive_shift;            // last four bytes received, the latest in 7:0
  logic        release_after;
  logic        transfer;
  logic [2:0]  deselect_count;
  logic        access;
  logic        start_byte, start_word;

  // BUS SIDE
  assign access     = bus_request && !bus_acknowledge;
  assign start_byte = access && bus_write && bus_address[3:0] == FLASH_DATA && !transfer;
  assign start_word = access && bus_write && bus_address[3:0] == FLASH_WORD && !transfer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_acknowledge <= 1'b0;
      bus_read_data   <= '0;
      divider         <= 4'd1;
    end else begin
      bus_acknowledge <= access;
      bus_read_data   <= '0;
      if (access && !bus_write)
        case (bus_address[3:0])
          FLASH_DATA:    bus_read_data <= {24'b0, receive_shift[7:0]};
          FLASH_STATUS:  bus_read_data <= {30'b0, !flash_csn, transfer};
          FLASH_DIVIDER: bus_read_data <= {28'b0, divider};
          FLASH_WORD:    bus_read_data <= {receive_shift[7:0], receive_shift[15:8], receive_shift[23:16],
                                           receive_shift[31:24]};
          default: ;
        endcase

      // A divider of 0 would give a 30 MHz CCLK, which misses the MISO read, so it is stored as 1.
      if (access && bus_write && bus_address[3:0] == FLASH_DIVIDER)
        divider <= bus_write_data[3:0] == 4'd0 ? 4'd1 : bus_write_data[3:0];
    end

  // SHIFT ENGINE
  // SPI mode 0. MOSI and chip select change with the falling CCLK edge, and MISO is taken on the clock edge
  // that raises CCLK, half a CCLK period after the flash launched it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      half_period    <= 4'd1;
      tick           <= '0;
      clock_high     <= 1'b0;
      bits_left      <= '0;
      transmit_shift <= '0;
      receive_shift  <= '0;
      release_after  <= 1'b0;
      transfer       <= 1'b0;
      deselect_count <= '0;
      flash_clk      <= 1'b0;
      flash_csn      <= 1'b1;
      flash_mosi     <= 1'b0;
    end else if (start_byte || start_word) begin
      transfer       <= 1'b1;
      half_period    <= divider;
      tick           <= '0;
      clock_high     <= 1'b0;
      flash_csn      <= 1'b0;
      flash_mosi     <= bus_write_data[7];
      if (start_word) begin
        bits_left      <= 6'd32;
        release_after  <= 1'b0;
        transmit_shift <= {bus_write_data[7:0], bus_write_data[15:8], bus_write_data[23:16],
                           bus_write_data[31:24]};
      end else begin
        bits_left      <= 6'd8;
        release_after  <= bus_write_data[8];
        transmit_shift <= {bus_write_data[7:0], 24'b0};
      end
    end else if (deselect_count != 0) begin
      deselect_count <= deselect_count - 1'b1;
      if (deselect_count == 3'd1) transfer <= 1'b0;
    end else if (transfer) begin
      if (tick != half_period) begin
        tick <= tick + 1'b1;
      end else begin
        tick       <= '0;
        clock_high <= !clock_high;
        if (!clock_high) begin
          flash_clk     <= 1'b1;
          receive_shift <= {receive_shift[30:0], flash_miso};
        end else begin
          flash_clk      <= 1'b0;
          transmit_shift <= {transmit_shift[30:0], 1'b0};
          flash_mosi     <= transmit_shift[30];
          bits_left      <= bits_left - 1'b1;
          if (bits_left == 6'd1) begin
            if (release_after) begin
              flash_csn      <= 1'b1;
              deselect_count <= 3'(DESELECT_CLOCKS);
            end else begin
              transfer <= 1'b0;
            end
          end
        end
      end
    end

  assign flash_busy = transfer || !flash_csn;

endmodule
