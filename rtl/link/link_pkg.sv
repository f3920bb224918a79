// Link frame constants, elastic FIFO word layout and the control CRC.
package link_pkg;

  // FRAME
  localparam int LANES = 3;
  localparam int COLUMNS = 9;
  localparam int FRAMES_PER_SUPERFRAME = 4;
  localparam int SAMPLES_PER_SUPERFRAME = 48;
  localparam int CLOCKS_PER_SYMBOL = 5;
  localparam logic [7:0] K28_5 = 8'hBC;                  // frame 0 of a superframe
  localparam logic [7:0] K28_1 = 8'h3C;                  // frames 1 to 3

  // ELASTIC FIFO WORDS
  localparam int FIFO_WIDTH = 30;
  localparam int FIFO_DEPTH = 512;
  localparam int HEADER = 29;                            // word is a superframe header
  localparam int GOOD = 28;                              // header: control column intact and CRC correct
  localparam int ERROR = 28;                             // sample: a code error in its bytes
  localparam int DATA_VALID = 27;
  localparam int SOURCE_LOCKED = 26;

  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  function automatic logic [9:0] gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, because a running XOR is mapped as a chain of ten LUTs.
  function automatic logic [9:0] binary(input logic [9:0] value);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // CONSTANT COMPARES AND LFSR COUNTS
  // Both avoid a carry chain, which costs four LUTs at its ends beyond the LUTs that it replaces.
  function automatic logic below(input logic [25:0] value, input logic [25:0] limit);
    logic result;
    logic equal;
    result = 1'b0;
    equal = 1'b1;
    for (int i = 25; i >= 0; i--) begin
      if (equal && !value[i] && limit[i]) result = 1'b1;
      equal = equal && value[i] == limit[i];
    end
    return result;
  endfunction

  // A count that is only tested for its end runs as a 7-bit LFSR, started the given number of steps
  // before LFSR_END.
  localparam logic [6:0] LFSR_END = 7'h7f;

  function automatic logic [6:0] lfsr_next(input logic [6:0] state);
    return {state[5:0], state[6] ^ state[5]};
  endfunction

  function automatic logic [6:0] lfsr_before(input int steps);
    logic [6:0] state;
    state = LFSR_END;
    for (int i = 0; i < steps; i++) state = {state[0] ^ state[6], state[6:1]};
    return state;
  endfunction

endpackage
