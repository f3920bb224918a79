// DELAYF model: 128 taps, load to zero, one step a MOVE pulse, CFLAG at the ends, and a closed eye that
// corrupts the bits passing through.
module delay_model (
  input  logic       clk,
  input  logic [1:0] data_in,
  input  logic       loadn,
  input  logic       move,
  input  logic       direction,                          // low increases the delay
  output logic       cflag,
  output logic [1:0] data_out
);

  // SETTINGS, written by the test
  int   bad_first = 200;                                 // closed from this tap
  int   bad_last = -1;                                   // to this tap
  int   eye_width = 0;                                   // ps, 0 for an eye open at every tap
  int   eye_position = 0;                                // delay at tap 0 after the eye centre, ps
  int   step = 25;                                       // ps a tap
  int   bit_period = 3332;                               // ps

  int   tap = 0;
  logic move_last = 1'b0;

  always @(posedge clk) begin
    move_last <= move;
    if (!loadn) tap <= 0;
    else if (move && !move_last) begin
      if (!direction && tap < 127) tap <= tap + 1;
      if (direction && tap > 0) tap <= tap - 1;
    end
  end

  assign cflag = direction ? tap == 0 : tap == 127;

  // SAMPLING POINT
  // With eye_width set, the delay moves the sampling point through the bits. A whole bit of delay shows the
  // stream one bit later, and a point farther than half the eye from a bit's centre samples at random.
  logic [15:0] history = '0;                             // newest bit at 0
  logic [17:0] stream;

  always @(posedge clk) history <= stream[15:0];

  assign stream = {history, data_in[0], data_in[1]};

  function automatic int whole_bits(input int delay);
    return (delay + bit_period / 2) / bit_period;
  endfunction

  function automatic int from_centre(input int delay);
    int offset;
    offset = delay - whole_bits(delay) * bit_period;
    return offset < 0 ? -offset : offset;
  endfunction

  always_comb begin
    int delay;
    data_out = data_in;
    if (eye_width > 0) begin
      delay = eye_position + tap * step;
      data_out = {stream[whole_bits(delay)], stream[whole_bits(delay) + 1]};
      if (2 * from_centre(delay) > eye_width) data_out = data_out ^ 2'($urandom_range(0, 3));
    end
    if (tap >= bad_first && tap <= bad_last) data_out = data_out ^ 2'($urandom_range(0, 3) == 0 ? 1 : 0);
  end

endmodule
