`timescale 1ps / 1ps

class MdioTransaction;
  bit          write;
  logic [4:0]  phy;
  logic [4:0]  register;
  logic [15:0] data;
  longint      start_time;
  longint      end_time;
endclass

module mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd5
) (
  input  logic mdc,
  input  logic mac_out,
  input  logic mac_enable,
  output logic mdio
);

  longint unsigned output_delay = 10_000;   // clock to output after MDC rises, 0 to 300 ns
  logic [15:0] registers [32];
  logic        drive = 1'b0;
  logic        drive_value = 1'b1;
  int          contentions = 0;
  int          frame_errors = 0;
  bit          frame_active = 1'b0;        // between the start bits and the last data bit
  MdioTransaction log [$];

  // OPEN-DRAIN WIRE
  // Both ends driving at once reads as X and is counted.
  always_comb
    if (mac_enable && drive) mdio = 1'bx;
    else if (mac_enable)     mdio = mac_out;
    else if (drive)          mdio = drive_value;
    else                     mdio = 1'b1;

  always @(posedge mac_enable or posedge drive)
    if (mac_enable && drive) contentions++;

  initial
    for (int r = 0; r < 32; r++) registers[r] = 16'(r * 16'h0101);

  task automatic drive_later(input logic enable, input logic value);
    fork
      begin
        #(output_delay);
        drive = enable;
        drive_value = value;
      end
    join_none
  endtask

  // FRAME DECODER
  typedef enum { IDLE, START, HEADER, TURNAROUND, DATA } state_t;

  state_t      state = IDLE;
  int          ones = 0;
  int          count = 0;
  logic [11:0] header = '0;
  logic [15:0] shift = '0;
  MdioTransaction current;

  always @(posedge mdc) begin
    logic bit_value;
    bit_value = mdio;

    case (state)
      IDLE:
        if (bit_value === 1'b1) ones++;
        else begin
          if (ones < 32) frame_errors++;
          state = START;
          frame_active = 1'b1;
          current = new;
          current.start_time = longint'($time);
        end

      START:
        if (bit_value !== 1'b1) begin
          frame_errors++;
          state = IDLE;
          frame_active = 1'b0;
          ones = 0;
        end else begin
          state = HEADER;
          count = 0;
        end

      HEADER: begin
        header = {header[10:0], bit_value};
        count++;
        if (count == 12) begin
          current.write = header[11:10] == 2'b01;
          current.phy = header[9:5];
          current.register = header[4:0];
          if (header[11:10] != 2'b01 && header[11:10] != 2'b10) frame_errors++;
          state = TURNAROUND;
          count = 0;
        end
      end

      // Read turnaround: the first bit is left undriven, the second is driven low by the PHY.
      TURNAROUND: begin
        count++;
        if (current.write && (count == 1 ? bit_value !== 1'b1 : bit_value !== 1'b0)) frame_errors++;
        if (!current.write && count == 1 && current.phy == ADDRESS) drive_later(1'b1, 1'b0);
        if (count == 1 && !current.write && current.phy == ADDRESS) shift = registers[current.register];
        if (count == 2) begin
          if (!current.write && current.phy == ADDRESS) drive_later(1'b1, shift[15]);
          state = DATA;
          count = 0;
        end
      end

      DATA: begin
        current.data = {current.data[14:0], bit_value};
        count++;
        if (!current.write && current.phy == ADDRESS)
          drive_later(count < 16, count < 16 ? shift[15 - count] : 1'b1);
        if (count == 16) begin
          if (current.write && current.phy == ADDRESS) registers[current.register] = current.data;
          current.end_time = longint'($time);
          log.push_back(current);
          state = IDLE;
          frame_active = 1'b0;
          ones = 0;
        end
      end
    endcase
  end

endmodule
