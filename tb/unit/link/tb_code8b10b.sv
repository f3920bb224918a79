// Exhaustive check of the 8b/10b encoder and decoder against the generator's reference table.
module tb_code8b10b;

  logic [10:0] reference [2048];      // {valid, control, disparity after, byte}
  logic [9:0]  symbol;
  logic        disparity;
  logic [7:0]  data;
  logic        control;
  logic        code_error;
  logic        disparity_out;
  logic [7:0]  encode_data;
  logic        encode_control;
  logic [9:0]  encoded;
  logic        encoded_disparity;
  logic [10:0] expected;
  int          errors;
  int          accepted;
  int          encoded_count;

  decoder_8b10b decoder (
    .symbol, .disparity_in(disparity), .data, .control, .code_error, .disparity_out
  );

  encoder_8b10b encoder (
    .data(encode_data), .control(encode_control), .disparity_in(disparity),
    .symbol(encoded), .disparity_out(encoded_disparity)
  );

  function automatic bit control_code(input logic [7:0] value);
    return value[4:0] == 5'd28 || (value[7:5] == 3'd7 && (value[4:0] == 5'd23 || value[4:0] == 5'd27
           || value[4:0] == 5'd29 || value[4:0] == 5'd30));
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("reference=%s", path)) $fatal(1, "no +reference= table given");
    $readmemh(path, reference);
    if (reference[2047] === 11'bx) $fatal(1, "reference table %s incomplete", path);
    errors = 0;
    accepted = 0;
    encoded_count = 0;

    // DECODER, EVERY SYMBOL AT BOTH DISPARITIES
    // Each half is one flat loop. Verilator 5.046 keeps the zero of a count set before a nested loop that
    // waits, and reads it after the loop (tb_verilator_loop).
    for (int index = 0; index < 2048; index++) begin
      disparity = index[10];
      symbol = index[9:0];
      encode_data = '0;
      encode_control = 1'b0;
      #1;
      expected = reference[index];
      if (expected[10]) begin
        accepted = accepted + 1;
        if (code_error || data !== expected[7:0] || control !== expected[9] || disparity_out !== expected[8]) begin
          errors = errors + 1;
          if (errors < 10) $display("decode %b rd %b: got %h %b err %b rd %b, expected %h", symbol, disparity,
                                    data, control, code_error, disparity_out, expected);
        end
      end else if (!code_error) begin
        errors = errors + 1;
        if (errors < 10) $display("decode %b rd %b: invalid symbol accepted", symbol, disparity);
      end
    end

    // ENCODER, EVERY DATA AND CONTROL CODE AT BOTH DISPARITIES
    for (int index = 0; index < 1024; index++) begin
      encode_data = index[7:0];
      encode_control = index[8];
      if (!encode_control || control_code(encode_data)) begin
        disparity = index[9];
        #1;
        encoded_count = encoded_count + 1;
        expected = reference[{disparity, encoded}];
        if (!expected[10] || expected[7:0] !== encode_data || expected[9] !== encode_control
            || expected[8] !== encoded_disparity) begin
          errors = errors + 1;
          if (errors < 10) $display("encode %h k %b rd %b: got %b rd %b", encode_data, encode_control, disparity,
                                    encoded, encoded_disparity);
        end
      end
    end

    $display("tb_code8b10b: %0d symbols accepted, %0d codes encoded, %0d errors", accepted, encoded_count, errors);
    if (accepted != 536 || encoded_count != 536 || errors != 0) $fatal(1, "tb_code8b10b FAIL");
    $display("tb_code8b10b PASS");
    $finish;
  end

endmodule
