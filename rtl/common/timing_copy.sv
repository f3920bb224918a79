// Register that synthesis keeps apart from its equivalents, so each copy is placed beside the logic it drives.
module timing_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    q <= d;

endmodule
