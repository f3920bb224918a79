// Radix-2 butterfly of the single-path delay-feedback FFT with its feedback delay.
module fft_sdf_stage #(
  parameter int SPAN     = 128,        // feedback delay, distance between paired points
  parameter int WIDTH    = 17,
  parameter int RAM_SPAN = 64          // spans from this size up are held in block RAM
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [2*WIDTH-1:0] in_data,    // {re, im}

  output logic               out_valid,
  output logic               out_first,
  output logic [2*WIDTH-1:0] out_data
);

  localparam int POSITION_BITS = $clog2(SPAN) + 1;
  localparam int ENTRY_BITS    = 2 * WIDTH + 2;

  typedef logic signed [WIDTH-1:0] part_t;

  // BUTTERFLY ARITHMETIC
  // Every sum is written with two operands, because yosys builds wider sums from LUT full adders.
  // The appended ones make the rounding constant of the half sum.
  function automatic part_t half_sum(input part_t a, input part_t b);
    logic [WIDTH+1:0] total;
    total = {a[WIDTH-1], a, 1'b1} + {b[WIDTH-1], b, 1'b1};
    return part_t'(total[WIDTH+1:2]);
  endfunction

  // (a - b + 1) >>> 1 is taken as (a - (b - 1)) >>> 1 with b - 1 formed in the input register, so the
  // feedback loop holds one carry chain. Only a = 2^(WIDTH-1) - 1 with b = -2^(WIDTH-1) overflows, and
  // that case is known from registered flags, so its saturation folds into the store multiplexer.
  function automatic part_t half_difference(input part_t a, input logic signed [WIDTH:0] b_less_one,
                                            input logic at_limit);
    logic signed [WIDTH+1:0] difference;
    difference = (WIDTH + 2)'(a) - (WIDTH + 2)'(b_less_one);
    return at_limit ? part_t'((1 << (WIDTH - 1)) - 1) : part_t'(difference >>> 1);
  endfunction

  // INPUT REGISTER
  // The input arrives from another part of the pipeline, so it gets a clock of its own before
  // the two carry chains of the half difference.
  logic               point_valid;
  logic               point_first;
  logic [2*WIDTH-1:0] point_data;

  localparam part_t LARGEST  = part_t'((1 << (WIDTH - 1)) - 1);
  localparam part_t SMALLEST = part_t'(1 << (WIDTH - 1));

  logic [1:0] point_largest;      // {re, im} equal LARGEST
  logic signed [WIDTH:0] point_re_less_one, point_im_less_one;

  // POSITION IN THE BLOCK OF 2 * SPAN
  // Counted on the input side, so that the half select, which steers every bit of the store and output
  // multiplexers, leaves a register. It is kept in two copies, one per part.
  logic [POSITION_BITS-1:0] count;
  logic [POSITION_BITS-1:0] position;
  logic                     second_half_next;
  logic                     second_half_re;
  logic                     second_half_im;
  logic                     second_half;

  assign position = in_first ? '0 : count;

  always_ff @(posedge clk)
    count <= position + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid    <= 1'b0;
      point_first    <= 1'b0;
    end else begin
      point_valid    <= in_valid;
      point_first    <= in_first;
    end
    point_data     <= in_data;
    point_largest  <= {part_t'(in_data[2*WIDTH-1:WIDTH]) == LARGEST, part_t'(in_data[WIDTH-1:0]) == LARGEST};
    point_re_less_one <= (WIDTH + 1)'(part_t'(in_data[2*WIDTH-1:WIDTH])) - signed'((WIDTH + 1)'(1));
    point_im_less_one <= (WIDTH + 1)'(part_t'(in_data[WIDTH-1:0])) - signed'((WIDTH + 1)'(1));
  end

  assign second_half_next = !rst && in_valid && position[POSITION_BITS-1];

  timing_copy second_half_re_copy (.clk(clk), .d(second_half_next), .q(second_half_re));
  timing_copy second_half_im_copy (.clk(clk), .d(second_half_next), .q(second_half_im));

  assign second_half = second_half_re;

  // FEEDBACK DELAY
  logic                 held_valid;
  logic                 held_first;
  logic [2*WIDTH-1:0]   held_data;
  logic [ENTRY_BITS-1:0] store;

  if (SPAN >= RAM_SPAN) begin : g_ram
    // Write register, RAM and two read registers make up the SPAN clocks of the loop.
    localparam int ADDRESS_BITS = $clog2(SPAN);

    (* ram_style = "block" *)
    logic [ENTRY_BITS-1:0]   line [SPAN];
    logic [ENTRY_BITS-1:0]   store_q;
    logic [ENTRY_BITS-1:0]   read_q;
    logic [ENTRY_BITS-1:0]   held_q;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [ADDRESS_BITS:0]   fill;             // held flags are stale until the RAM has been written once

    assign read_address = write_address - ADDRESS_BITS'(SPAN - 3);

    always_ff @(posedge clk) begin
      store_q <= store;
      line[write_address] <= store_q;
      read_q <= line[read_address];
      held_q <= read_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_address <= '0;
        fill          <= '0;
      end else begin
        write_address <= write_address + 1'b1;
        if (!fill[ADDRESS_BITS])
          fill <= fill + 1'b1;
      end
    end

    assign held_valid = held_q[ENTRY_BITS-1] && fill[ADDRESS_BITS];
    assign held_first = held_q[ENTRY_BITS-2] && fill[ADDRESS_BITS];
    assign held_data  = held_q[2*WIDTH-1:0];

  end else begin : g_registers
    logic [SPAN-1:0]      flag_valid;
    logic [SPAN-1:0]      flag_first;
    logic [2*WIDTH-1:0]   line [SPAN];

    always_ff @(posedge clk) begin
      line[0] <= store[2*WIDTH-1:0];
      for (int i = 1; i < SPAN; i++)
        line[i] <= line[i-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        flag_valid <= '0;
        flag_first <= '0;
      end else begin
        flag_valid <= SPAN'({flag_valid, store[ENTRY_BITS-1]});
        flag_first <= SPAN'({flag_first, store[ENTRY_BITS-2]});
      end
    end

    assign held_valid = flag_valid[SPAN-1];
    assign held_first = flag_first[SPAN-1];
    assign held_data  = line[SPAN-1];
  end

  // HELD LIMIT FLAGS
  // The held operand of a butterfly is always an input stored SPAN clocks earlier, so whether it is
  // the largest value travels beside it in registers and the overflow is known before the subtraction.
  logic [SPAN-1:0] largest_line_re, largest_line_im;

  always_ff @(posedge clk) begin
    largest_line_re <= SPAN'({largest_line_re, !second_half && point_largest[1]});
    largest_line_im <= SPAN'({largest_line_im, !second_half && point_largest[0]});
  end

  // The overflow of the next clock is registered from the flags one step up the line, so that the store
  // multiplexer takes a single flag.
  logic [1:0] next_largest;
  logic [1:0] at_limit;        // {re, im} held is LARGEST and the point is SMALLEST

  if (SPAN > 1) begin : g_next_line
    assign next_largest = {largest_line_re[SPAN-2], largest_line_im[SPAN-2]};
  end else begin : g_next_input
    assign next_largest = {!second_half && point_largest[1], !second_half && point_largest[0]};
  end

  always_ff @(posedge clk)
    at_limit <= next_largest & {part_t'(in_data[2*WIDTH-1:WIDTH]) == SMALLEST,
                                part_t'(in_data[WIDTH-1:0]) == SMALLEST};

  // BUTTERFLY OR PASS
  part_t held_re, held_im, in_re, in_im;

  assign {held_re, held_im} = held_data;
  assign {in_re, in_im}     = point_data;

  always_comb begin
    store[ENTRY_BITS-1:ENTRY_BITS-2] = second_half ? 2'b10 : {point_valid, point_first};
    store[2*WIDTH-1:WIDTH] = second_half_re ? half_difference(held_re, point_re_less_one, at_limit[1]) : in_re;
    store[WIDTH-1:0]       = second_half_im ? half_difference(held_im, point_im_less_one, at_limit[0]) : in_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= second_half || held_valid;
      out_first <= held_first;
    end
    out_data[2*WIDTH-1:WIDTH] <= second_half_re ? half_sum(held_re, in_re) : held_re;
    out_data[WIDTH-1:0]       <= second_half_im ? half_sum(held_im, in_im) : held_im;
  end

endmodule
