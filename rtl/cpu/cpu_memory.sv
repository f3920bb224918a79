// Code, data and stack of the CPU in one true dual-port block RAM with byte writes.
module cpu_memory #(
  parameter int    MEMORY_BYTES = 65536,
  parameter        MEMORY_INIT = "",   // untyped, see cpu_subsystem
  localparam int   WORDS = MEMORY_BYTES / 4,
  localparam int   ADDRESS_WIDTH = $clog2(WORDS)
) (
  input  logic                     clk,

  // FETCH PORT
  input  logic                     fetch_enable,   // low holds the last word
  input  logic [ADDRESS_WIDTH-1:0] fetch_address,
  output logic [31:0]              fetch_data,

  // DATA PORT
  input  logic [ADDRESS_WIDTH-1:0] data_address,
  input  logic [3:0]               data_write,     // one enable per byte lane
  input  logic [31:0]              data_write_data,
  output logic [31:0]              data_read_data
);

  // A fetch of the word being stored is never used, so collisions are left undefined. Without this, yosys
  // doubles the block RAM to give the fetch port the old word.
  (* no_rw_check *)
  logic [31:0] storage [WORDS];

  initial
    if (MEMORY_INIT != "")
      $readmemh(MEMORY_INIT, storage);

  always_ff @(posedge clk)
    if (fetch_enable)
      fetch_data <= storage[fetch_address];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (data_write[lane])
        storage[data_address][8*lane +: 8] <= data_write_data[8*lane +: 8];
    data_read_data <= storage[data_address];
  end

endmodule
