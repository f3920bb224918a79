// Register addresses and fields of doc/registers.rst used by the top-level testbench.
`timescale 1ns / 1fs

package tb_register_pkg;

  // GLOBAL REGISTERS
  localparam logic [17:0] REG_ID                  = 18'h00000;
  localparam logic [17:0] REG_STATUS              = 18'h00002;
  localparam logic [17:0] REG_ERROR               = 18'h00003;
  localparam logic [17:0] REG_RESET_CONTROL       = 18'h00004;
  localparam logic [17:0] REG_CPU_RESET           = 18'h00005;
  localparam logic [17:0] REG_WATCHDOG            = 18'h00006;
  localparam logic [17:0] REG_BOOT                = 18'h00007;
  localparam logic [17:0] REG_COMMIT              = 18'h00010;
  localparam logic [17:0] REG_COMMIT_STATUS       = 18'h00011;
  localparam logic [17:0] REG_BEAM_SHIFT          = 18'h00012;
  localparam logic [17:0] REG_INTEGRATION_LENGTH  = 18'h00013;
  localparam logic [17:0] REG_INTEGRATION_ANCHOR  = 18'h00014;
  localparam logic [17:0] REG_ADMIT_SET           = 18'h00015;
  localparam logic [17:0] REG_ADMIT_CLEAR         = 18'h00016;
  localparam logic [17:0] REG_ADMIT               = 18'h00017;
  localparam logic [17:0] REG_EPOCH_SECOND        = 18'h00018;
  localparam logic [17:0] REG_TIME                = 18'h00019;
  localparam logic [17:0] REG_TIME_EVENTS         = 18'h0001A;
  localparam logic [17:0] REG_PPS_COUNTS          = 18'h0001A;   // 15:0 missing, 31:16 misplaced
  localparam logic [17:0] REG_PPS_SECONDS         = 18'h0001B;
  localparam logic [17:0] REG_FRAME_DROPS         = 18'h0001C;
  localparam logic [17:0] REG_ADMIT_LOST          = 18'h0001D;

  localparam logic [31:0] ID_VALUE                = 32'h4B465343;
  localparam logic [31:0] CPU_RESET_KEY           = 32'h52534554;
  localparam logic [31:0] BOOT_KEY                = 32'h424F4F54;
  localparam logic [31:0] RESET_CONTROL_BITS      = 32'h00003F0F;

  // STATUS and ERROR bits
  localparam int STATUS_PLL0_LOCKED  = 0;
  localparam int STATUS_PLL1_LOCKED  = 1;
  localparam int STATUS_TIME_VALID   = 2;
  localparam int STATUS_DP_RST       = 3;
  localparam int STATUS_OUT_RST      = 4;
  localparam int STATUS_ETH_RX_RST   = 5;
  localparam int STATUS_ETH_TX_RST   = 6;
  localparam int STATUS_PHY_LINK     = 7;
  localparam int STATUS_LINK_RST     = 8;     // 13:8, one bit per antenna
  localparam int STATUS_COMMIT_PENDING = 16;
  localparam int STATUS_FLASH_BUSY   = 17;
  localparam int ERROR_DP_ACCESS     = 0;
  localparam int ERROR_WEIGHT_REFUSED = 1;
  localparam int ERROR_COMMIT_REFUSED = 2;
  localparam int ERROR_FLASH_REFUSED = 5;
  localparam int ERROR_PLL0_LOST     = 6;
  localparam int ERROR_WATCHDOG      = 7;

  // RESET_CONTROL bits, also the reset_control port
  localparam int CONTROL_DP          = 0;
  localparam int CONTROL_OUT         = 1;
  localparam int CONTROL_ETH_RX      = 2;
  localparam int CONTROL_ETH_TX      = 3;
  localparam int CONTROL_LINK        = 8;     // 13:8, one bit per antenna

  // ANTENNA REGISTERS at 0x100 + 16 a
  localparam logic [17:0] ANTENNA_BASE            = 18'h00100;
  localparam int          ANTENNA_DELAY           = 0;
  localparam int          ANTENNA_AN_SHIFT        = 1;
  localparam int          ANTENNA_NOMINAL_DELAY   = 2;
  localparam int          ANTENNA_NOMINAL_PHASE   = 3;
  localparam int          ANTENNA_OFFSET_DELAY    = 4;
  localparam int          ANTENNA_OFFSET_PHASE    = 5;
  localparam int          ANTENNA_LINK_STATUS     = 6;     // 0 clock alive, 1 trained, 2 word lock, 3 aligned
  localparam int          ANTENNA_LINK_EVENTS     = 7;     // 0 clock lost, 1 lock lost, 2 count mismatch, 3 overflow,
                                                           // 4 underflow, 5 idle superframe, 6 admit cleared
  localparam int          ANTENNA_CODE_ERRORS     = 8;
  localparam int          ANTENNA_CRC_ERRORS      = 9;
  localparam int          ANTENNA_ALIGNMENTS      = 10;
  localparam int          ANTENNA_LANE_TAPS       = 11;

  localparam int LINK_ALIGNED        = 3;
  localparam int EVENT_CLOCK_LOST    = 0;
  localparam int EVENT_LOCK_LOST     = 1;
  localparam int EVENT_COUNT_MISMATCH = 2;
  localparam int EVENT_OVERFLOW      = 3;
  localparam int EVENT_UNDERFLOW     = 4;
  localparam int EVENT_ADMIT_CLEARED = 6;

  // ACCUMULATOR CONTROL AND STAMPS
  localparam logic [17:0] REG_DUMP                = 18'h00200;
  localparam logic [17:0] REG_DUMP_STATUS         = 18'h00201;
  localparam logic [17:0] REG_STAMP_INTEGRATION   = 18'h00210;
  localparam logic [17:0] REG_STAMP_FIRST_FRAME   = 18'h00211;
  localparam logic [17:0] REG_STAMP_FRAMES        = 18'h00212;
  localparam logic [17:0] REG_STAMP_VALID         = 18'h00213;
  localparam logic [17:0] REG_STAMP_READY_FRAMES  = 18'h00218;

  localparam logic [31:0] DUMP_HOLD               = 32'd1;
  localparam logic [31:0] DUMP_RELEASE            = 32'd2;

  // WINDOWS
  localparam logic [17:0] WEIGHT_BASE             = 18'h10000;
  localparam logic [17:0] ACCUMULATOR_BASE        = 18'h20000;

  function automatic logic [17:0] antenna_register(input int antenna, input int offset);
    return ANTENNA_BASE + 18'(16 * antenna + offset);
  endfunction

  function automatic logic [17:0] accumulator_word(input int antenna, input int channel, input int word);
    return ACCUMULATOR_BASE + 18'(1024 * antenna + 4 * channel + word);
  endfunction

endpackage
