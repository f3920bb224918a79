// 8b/10b decoder with running disparity and code-error detection, in a table half and a disparity half.
module decoder_8b10b
  import code8b10b_pkg::*;
(
  input  logic [9:0] symbol,          // {a, b, c, d, e, i, f, g, h, j}
  input  logic       disparity_in,    // 1 for RD+
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,      // not a code of the current column
  output logic       disparity_out
);

  logic [24:0] lookup;

  decoder_8b10b_lookup sub_blocks (.symbol, .lookup);
  decoder_8b10b_disparity polarity (.lookup, .disparity_in, .data, .control, .code_error, .disparity_out);

endmodule

// The two halves share this file, so every file list that names the decoder stays as it is.
/* verilator lint_off DECLFILENAME */

// Table half of the decoder: both sub-blocks, independent of the running disparity. The receiver registers
// its output, so the two halves share the decoding time of a symbol.
module decoder_8b10b_lookup
  import code8b10b_pkg::*;
(
  input  logic [9:0]  symbol,
  output logic [24:0] lookup          // {6b entry, 4b entry}
);

  logic [12:0] entry6;
  logic        k28;

  // The K28 test is made on the symbol itself, which keeps it off the 6b table and off the path to the 4b half.
  assign entry6 = decode_6b(symbol[9:4]);
  assign k28 = symbol[9:4] == K28_6B || symbol[9:4] == ~K28_6B;
  assign lookup = {entry6, k28 ? decode_k28_4b(symbol[3:0]) : decode_4b(symbol[3:0])};

endmodule

// Disparity half of the decoder: the running disparity, the A7 and K.x.7 rules and the code error.
module decoder_8b10b_disparity (
  input  logic [24:0] lookup,
  input  logic        disparity_in,
  output logic [7:0]  data,
  output logic        control,
  output logic        code_error,
  output logic        disparity_out
);

  logic [4:0]  value6;
  logic        valid6_minus, valid6_plus, k28, high6, low6, a7_minus, a7_plus, k7;
  logic [2:0]  value4_minus, value4_plus;
  logic        valid4_minus, valid4_plus, primary7, alternate7, high4, low4;
  logic        middle;
  logic        needs_alternate;
  logic        rule_error;

  assign {value6, valid6_minus, valid6_plus, k28, high6, low6, a7_minus, a7_plus, k7,
          value4_minus, value4_plus, valid4_minus, valid4_plus, primary7, alternate7, high4, low4} = lookup;

  // DISPARITY
  assign middle = high6 | (disparity_in & ~low6);
  assign disparity_out = high4 | (middle & ~low4);

  // A7 AND K.x.7 RULES
  always_comb begin
    needs_alternate = middle ? a7_plus : a7_minus;
    rule_error = (primary7 && needs_alternate) || (alternate7 && !needs_alternate && !k7);
    control = k28 || (alternate7 && !needs_alternate && k7);
  end

  assign code_error = !(disparity_in ? valid6_plus : valid6_minus)
                    || !(middle ? valid4_plus : valid4_minus) || rule_error;
  assign data = {middle ? value4_plus : value4_minus, value6};

endmodule

/* verilator lint_on DECLFILENAME */
