// Polyphase synthesis FIR: sixteen frame terms per beam sample on seventeen multipliers.
module synthesis_fir
  import fsc_pkg::*;
#(
  parameter int ALIGNMENT        = 1,                            // 0 selects g[s] = h[3071 - s]
  parameter     COEFFICIENT_FILE = "rtl/common/proto_coef.hex",
  localparam int SLOTS           = 17                            // history slots, one more than the terms
) (
  input  logic                        clk,
  input  logic                        rst,

  // SAMPLE START (the clock after sample_stb)
  input  logic                        start,
  input  logic [7:0]                  position,          // slot within the frame, 0 to 191
  input  logic [4:0]                  newest,            // slot of the newest frame term
  input  logic [7:0]                  point,             // t mod 256
  input  logic [5:0]                  shift,             // beam_shift of t

  // HISTORY
  output logic                        history_read,
  output logic                        history_part,      // 0 real, 1 imaginary
  output logic [7:0]                  history_point,
  input  logic [SLOTS-1:0][16:0]      history_word,      // five clocks after history_read
  input  logic [SLOTS-1:0]            slot_valid,
  input  logic [SLOTS-1:0]            slot_member,       // the slot's frame had at least one member antenna

  // RESULT
  output logic                        result_valid,
  output logic                        result_full,       // every term from a whole frame, one with a member
  output logic [15:0]                 result_sample
);

  localparam int TERMS       = 16;
  localparam int ROMS        = 3;
  localparam int SUM_WIDTH   = 40;
  localparam int LAST_TAP    = PROTOTYPE_LENGTH - 1;

  // SAMPLE PHASE
  // The sample t is computed 768 slots (four frames) after its own slot, so t and the current slot share
  // their place in the frame. The newest frame term is the frame m with T_m <= t - ALIGNMENT, d = t -
  // ALIGNMENT - T_m, and term j uses h[3071 - d - 192 j] from history slot (newest - j) modulo 17.
  logic [1:0]  step;                 // clock within the sample, 0 on the first ROM read
  logic        wrap;                 // d = 0, the newest frame starts at t - ALIGNMENT

  assign wrap = position == 8'(191 + ALIGNMENT);

  // CONTROL PIPELINE
  // Each value is delayed only as far as its last use.
  localparam int DEPTH = 20;
  logic [DEPTH-1:0] valid_delay;
  logic [7:0]       point_delay [2];
  logic [4:0]       newest_delay [2];
  logic [5:0]       shift_delay [DEPTH];

  always_ff @(posedge clk) begin
    if (rst)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[DEPTH-2:0], start};
    point_delay[0]  <= point;
    newest_delay[0] <= newest;
    shift_delay[0]  <= shift;
    newest_delay[1] <= newest_delay[0];
    for (int s = 1; s < 2; s++)
      point_delay[s] <= point_delay[s-1];
    for (int s = 1; s < DEPTH; s++)
      shift_delay[s] <= shift_delay[s-1];
  end

  // TAP INDICES
  // valid_delay[k] marks clock k + 2 of a sample, start being clock 1 and the tap indices valid in clock 2
  logic [11:0] tap [TERMS];
  logic [11:0] tap_next [TERMS];

  // d is position + 1 - ALIGNMENT off the wrap, so each tap is one subtraction from the position.
  for (genvar j = 0; j < TERMS; j++) begin : g_tap
    assign tap_next[j] = wrap ? 12'(LAST_TAP - 192 * j) : 12'(LAST_TAP - 192 * j - 1 + ALIGNMENT) - 12'(position);

    always_ff @(posedge clk)
      if (start)
        tap[j] <= tap_next[j];
  end

  always_ff @(posedge clk)
    if (start)
      step <= 2'd0;
    else if (step != 2'd3)
      step <= step + 2'd1;

  // READ SCHEDULE
  // Term j is read in step read_step(j). The terms of one RAM that share a step are two adjacent ones, so
  // they sit in adjacent slots, and slot k reads through port k mod 2. Only a pair that straddles slots 0 and
  // 16 has equal parities, so slot 16 takes the port that its partner leaves free. Each slot then chooses
  // among the three RAMs alone instead of among all six ports.
  function automatic logic [1:0] read_step(input logic [4:0] term);
    case (term)
      5'd0, 5'd1, 5'd7, 5'd8, 5'd14, 5'd15: return 2'd0;
      5'd2, 5'd3, 5'd9, 5'd10, 5'd11:       return 2'd1;
      default:                               return 2'd2;
    endcase
  endfunction

  // first of the two terms that RAM q can read in step s
  function automatic int first_term(input int q, input int s);
    case (q)
      2:       return s == 0 ? 0 : s == 1 ? 2 : 4;
      1:       return s == 0 ? 7 : s == 1 ? 9 : 5;
      default: return s == 0 ? 14 : s == 1 ? 10 : 12;
    endcase
  endfunction

  // Port of each term in the start clock, the parity of its slot (newest - j) mod 17, which flips where the
  // slot number wraps. The partner of a term in slot 16 is the next term (slot 15, port 1) at even j, and in
  // the middle RAM at odd j. The parity is written as a compare and not as a table, because yosys turns a
  // constant table into a ROM and moves the newest slot's register behind it, which in the whole device left
  // the timebase's frame_stb with the slot arithmetic and the table in one clock.
  logic [TERMS-1:0] term_port;

  for (genvar j = 0; j < TERMS; j++) begin : g_term
    logic wrapped;               // newest - j is negative

    if (j == 0) begin : g_first
      assign wrapped = 1'b0;
    end else begin : g_later
      assign wrapped = newest < 5'(j);
    end

    assign term_port[j] = newest == 5'((j + SLOTS - 1) % SLOTS) ? 1'(j % 2) ^ (tap_next[j][11:10] == 2'd1)
                                                                : newest[0] ^ 1'(j % 2) ^ wrapped;
  end

  // COEFFICIENT ROM
  // h is split into three RAMs of 1,024 taps. The sixteen taps of a sample are 192 apart, so no RAM holds
  // more than six of them.
  logic [9:0]  rom_address [ROMS][2];
  logic [17:0] rom_hold [ROMS][2];

  for (genvar q = 0; q < ROMS; q++) begin : g_rom
    // The whole file is read and only this RAM's quarter is addressed, so synthesis keeps 1,024 words.
    logic [17:0] taps [PROTOTYPE_LENGTH];

    initial $readmemh(COEFFICIENT_FILE, taps);

    for (genvar port = 0; port < 2; port++) begin : g_port
      // Each step reads the first term of its pair if that term is this port's and this RAM's, else the
      // second. The choice is registered with the taps.
      logic [2:0] take_first;

      for (genvar s = 0; s < 3; s++) begin : g_step
        localparam int FIRST = first_term(q, s);

        always_ff @(posedge clk)
          if (start)
            take_first[s] <= term_port[FIRST] == 1'(port) && int'(tap_next[FIRST][11:10]) == q;
      end

      always_comb
        case (step)
          2'd0:    rom_address[q][port] = take_first[0] ? tap[first_term(q, 0)][9:0] : tap[first_term(q, 0) + 1][9:0];
          2'd1:    rom_address[q][port] = take_first[1] ? tap[first_term(q, 1)][9:0] : tap[first_term(q, 1) + 1][9:0];
          default: rom_address[q][port] = take_first[2] ? tap[first_term(q, 2)][9:0] : tap[first_term(q, 2) + 1][9:0];
        endcase

      // A plain register, so that synthesis finds the RAM's output register. The RAM's slow clock-to-output
      // ends on a register of its own, because rom_hold fans out across the slots.
      logic [17:0] word;
      logic [17:0] captured;

      always_ff @(posedge clk) begin
        word              <= taps[{2'(q), rom_address[q][port]}];
        captured          <= word;
        rom_hold[q][port] <= captured;
      end
    end
  end

  // SLOT COEFFICIENTS
  // Slot k holds term (newest - k) mod 17, and the one slot without a term gets zero. Each slot register
  // is loaded straight from the RAM port that reads its term, in that term's read step, and the set is
  // copied once complete so that the next sample's loads can begin.
  logic [4:0]  slot_term [SLOTS];
  logic        slot_zero [SLOTS];
  logic [1:0]  slot_step [SLOTS];
  logic [1:0]  slot_rom [SLOTS];
  logic [17:0] slot_source [SLOTS];
  logic [17:0] slot_load [SLOTS];
  logic [17:0] slot_coefficient [SLOTS];

  // (newest - k) mod 17 for each slot k, as a constant table indexed by newest. Written as a priority search
  // it mapped to seven LUT levels; a table lookup maps to a balanced multiplexer.
  // The row is one flat vector, entry v at bits 5 v + 4 to 5 v, because Icarus evaluates no constant
  // function of an unpacked or multidimensional type.
  typedef logic [159:0] term_row_t;

  function automatic term_row_t term_row(input int k);
    term_row_t row;
    for (int value = 0; value < 32; value++)
      row[5*value +: 5] = value < SLOTS ? 5'((value - k + SLOTS) % SLOTS) : 5'd16;
    return row;
  endfunction

  localparam int LOADED_AT = 6;      // valid_delay index with every slot register loaded

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    localparam term_row_t TERM_OF_NEWEST = term_row(k);

    always_ff @(posedge clk)
      slot_term[k] <= TERM_OF_NEWEST[5*newest_delay[1] +: 5];

    // taken in the one clock (valid_delay[2]) in which both slot_term and tap belong to this sample
    always_ff @(posedge clk)
      if (valid_delay[2]) begin
        slot_zero[k] <= slot_term[k] == 5'(TERMS) || !slot_valid[k];
        slot_step[k] <= read_step(slot_term[k]);
        slot_rom[k]  <= tap[slot_term[k][3:0]][11:10];
      end

    logic port;

    if (k == SLOTS - 1) begin : g_flexible
      always_ff @(posedge clk)
        if (valid_delay[2])
          port <= slot_term[k][0] ^ (tap[slot_term[k][3:0]][11:10] == 2'd1);
    end else begin : g_fixed
      assign port = 1'(k % 2);
    end

    always_comb
      case (slot_rom[k])
        2'd0:    slot_source[k] = rom_hold[0][port];
        2'd1:    slot_source[k] = rom_hold[1][port];
        default: slot_source[k] = rom_hold[2][port];
      endcase

    // rom_hold carries read step s in the clock of valid_delay[3 + s]
    always_ff @(posedge clk)
      if (valid_delay[3] && slot_zero[k])
        slot_load[k] <= '0;
      else if (!slot_zero[k] && ((valid_delay[3] && slot_step[k] == 2'd0) || (valid_delay[4] && slot_step[k] == 2'd1)
                                 || (valid_delay[5] && slot_step[k] == 2'd2)))
        slot_load[k] <= slot_source[k];

    always_ff @(posedge clk)
      if (valid_delay[LOADED_AT])
        slot_coefficient[k] <= slot_load[k];
  end

  // HISTORY READ
  // The real part is read for the first multiplier clock and the imaginary part for the second.
  localparam int MULTIPLY_AT = LOADED_AT + 1;   // valid_delay index of the first multiplier clock

  always_ff @(posedge clk) begin
    if (rst)
      history_read <= 1'b0;
    else
      history_read <= valid_delay[MULTIPLY_AT - 6] || valid_delay[MULTIPLY_AT - 5];
    history_part <= valid_delay[MULTIPLY_AT - 5];
    if (valid_delay[MULTIPLY_AT - 6])
      history_point <= point_delay[MULTIPLY_AT - 6];
  end

  // MULTIPLIERS
  // Multiplier k belongs to history slot k and takes the real part in the first clock and the imaginary
  // part in the second. The third clock of the sample slot is left for the second beam.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product [SLOTS];                     // 35 bits significant
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < SLOTS; k++) begin : g_multiplier
    dsp_multiplier u_multiplier (.clk, .a(18'(signed'(history_word[k]))), .b(slot_coefficient[k]),
                                  .product(product[k]));
  end

  // ADDER TREE
  // Seventeen products go through five registered levels, the real sum and then the imaginary one.
  logic signed [SUM_WIDTH-1:0] level1 [9];
  logic signed [SUM_WIDTH-1:0] level2 [5];
  logic signed [SUM_WIDTH-1:0] level3 [3];
  logic signed [SUM_WIDTH-1:0] level4 [2];
  logic signed [SUM_WIDTH-1:0] sum;

  function automatic logic signed [SUM_WIDTH-1:0] widen(input logic [34:0] value);
    return SUM_WIDTH'(signed'(value));
  endfunction

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++)
      level1[n] <= widen(product[2*n][34:0]) + widen(product[2*n+1][34:0]);
    level1[8] <= widen(product[16][34:0]);
    for (int n = 0; n < 4; n++)
      level2[n] <= level1[2*n] + level1[2*n+1];
    level2[4] <= level1[8];
    level3[0] <= level2[0] + level2[1];
    level3[1] <= level2[2] + level2[3];
    level3[2] <= level2[4];
    level4[0] <= level3[0] + level3[1];
    level4[1] <= level3[2];
    sum       <= level4[0] + level4[1];
  end

  // REQUANTIZE
  // rnd(x, s) is (x + 2^(s-1)) >>> s. A sum is under 2^38 in magnitude, so every shift of 39 or more
  // gives zero. The real part passes one clock ahead of the imaginary part. The rounding constant is
  // decoded a clock ahead. The shift s = 8 c + f first takes a window of 16 bits at 8 c and then the eight
  // result bits at f, and the range check is split the same way, because only eight bits of the shifted sum
  // and whether the bits above them equal its sign are ever used.
  localparam int SUM_AT = MULTIPLY_AT + 7;   // two product registers and five levels
  logic signed [SUM_WIDTH-1:0] round_value;
  logic signed [SUM_WIDTH-1:0] rounded;
  logic [15:0]                 window;
  logic                        window_sign;
  logic                        upper_uniform;    // rounded above the window equals its sign
  logic [7:0]                  fine;
  logic                        fine_uniform;     // the window above the result equals the sign
  logic                        fine_sign;
  logic                        fine_upper;
  logic                        fine_zero;
  logic [7:0]                  saturated;
  logic [7:0]                  saturated_re;

  // bits 39 down to 8 c + 16 all equal bit 39
  function automatic logic uniform_above(input logic signed [SUM_WIDTH-1:0] value, input logic [2:0] coarse);
    case (coarse)
      3'd0:    return value[SUM_WIDTH-1:16] == {(SUM_WIDTH - 16){value[SUM_WIDTH-1]}};
      3'd1:    return value[SUM_WIDTH-1:24] == {(SUM_WIDTH - 24){value[SUM_WIDTH-1]}};
      3'd2:    return value[SUM_WIDTH-1:32] == {(SUM_WIDTH - 32){value[SUM_WIDTH-1]}};
      default: return 1'b1;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    round_value <= '0;
    if (shift_delay[SUM_AT - 1] != 6'd0 && shift_delay[SUM_AT - 1] < 6'd39)
      round_value <= SUM_WIDTH'(1) << (shift_delay[SUM_AT - 1] - 6'd1);
    rounded <= sum + round_value;

    case (shift_delay[SUM_AT + 1][5:3])
      3'd0:    window <= rounded[15:0];
      3'd1:    window <= rounded[23:8];
      3'd2:    window <= rounded[31:16];
      3'd3:    window <= rounded[39:24];
      default: window <= {{8{rounded[SUM_WIDTH-1]}}, rounded[39:32]};
    endcase
    window_sign   <= rounded[SUM_WIDTH-1];
    upper_uniform <= uniform_above(rounded, shift_delay[SUM_AT + 1][5:3]);

    fine         <= 8'(window >> shift_delay[SUM_AT + 2][2:0]);
    fine_uniform <= ((window[15:7] ^ {9{window_sign}}) >> shift_delay[SUM_AT + 2][2:0]) == 9'd0;
    fine_sign    <= window_sign;
    fine_upper   <= upper_uniform;
    fine_zero    <= shift_delay[SUM_AT + 2] >= 6'd39;

    if (fine_zero)
      saturated <= '0;
    else if (fine_upper && fine_uniform)
      saturated <= fine;
    else
      saturated <= fine_sign ? 8'h80 : 8'h7f;
    if (valid_delay[SUM_AT + 4])
      saturated_re <= saturated;
    if (valid_delay[SUM_AT + 5])
      result_sample <= {saturated_re, saturated};
  end

  always_ff @(posedge clk)
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= valid_delay[SUM_AT + 5];

  // HISTORY STATE
  // Taken with slot_zero and carried beside the sum to the result.
  logic [SUM_AT+5:3] full_delay;
  logic              slots_full, slots_voiced;

  always_comb begin
    slots_full   = 1'b1;
    slots_voiced = 1'b0;
    for (int k = 0; k < SLOTS; k++)
      if (slot_term[k] != 5'(TERMS)) begin
        slots_full   = slots_full && slot_valid[k];
        slots_voiced = slots_voiced || slot_member[k];
      end
  end

  always_ff @(posedge clk) begin
    if (valid_delay[2])
      full_delay[3] <= slots_full && slots_voiced;
    for (int s = 4; s <= SUM_AT + 5; s++)
      full_delay[s] <= full_delay[s-1];
    if (valid_delay[SUM_AT + 5])
      result_full <= full_delay[SUM_AT + 5];
  end

endmodule
