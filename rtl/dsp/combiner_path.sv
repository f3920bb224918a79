// Channel path from the analysis banks through the corner turn to the combined stream.
module combiner_path
  import fsc_pkg::*;
(
  input  logic                                dp_clk,
  input  logic                                dp_rst,
  input  logic                                cpu_clk,
  input  logic                                cpu_rst,

  // ANALYSIS BANKS
  input  logic [BANKS-1:0]                    an_valid,
  input  logic [BANKS-1:0]                    an_antenna,
  input  logic [BANKS-1:0][7:0]               an_position,
  input  logic [BANKS-1:0][FRAME_WIDTH-1:0]   an_frame,
  input  logic [BANKS-1:0]                    an_frame_valid,
  input  logic [BANKS-1:0][15:0]              an_data,

  // TIMEBASE AND APPLIED CONTROL (dp_clk)
  input  logic                                frame_stb,
  input  logic [FRAME_WIDTH-1:0]              frame,
  input  logic [ANTENNAS-1:0]                 admit_mask,
  output logic [ANTENNAS-1:0]                 admit_drop,
  output logic [ANTENNAS-1:0]                 frame_valid_mask,
  output logic [ANTENNAS-1:0]                 frame_member_mask,

  // WEIGHT WINDOW (cpu_clk)
  input  logic                                weight_request,
  input  logic                                weight_write,
  input  logic [17:0]                         weight_address,
  input  logic [31:0]                         weight_write_data,
  output logic                                weight_acknowledge,
  output logic [31:0]                         weight_read_data,
  output logic                                weight_refused,
  input  logic                                weight_commit_request,
  output logic                                weight_commit_pending,
  output logic                                weight_active_bank,
  input  logic                                weight_swap,      // dp_clk, from the register block's commit

  // COMBINED STREAM
  output logic                                cb_valid,
  output logic [7:0]                          cb_channel,
  output logic [FRAME_WIDTH-1:0]              cb_frame,
  output logic [ANTENNAS-1:0][15:0]           cb_y,
  output logic [2*Z_WIDTH-1:0]                cb_z,
  output logic [ANTENNAS-1:0]                 cb_member,
  output logic [ANTENNAS-1:0]                 cb_valid_mask,
  output logic                                frame_dropped
);

  logic                      ct_valid;
  logic [7:0]                ct_channel;
  logic [FRAME_WIDTH-1:0]    ct_frame;
  logic [ANTENNAS-1:0]       ct_valid_mask;
  logic [ANTENNAS-1:0][15:0] ct_data;

  corner_turn u_corner_turn (.*);

  combiner u_combiner (.*);

endmodule
