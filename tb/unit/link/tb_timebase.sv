// Timebase against a counting model: lock, flywheel, PPS jitter, missing and early PPS, epoch writes, dp_rst.
module tb_timebase;
  import fsc_pkg::*;

  localparam int SECOND = 9664;                          // scaled second, 64 mod 192 and 16 mod 48 as the real one
  localparam int CLOCKS = 3 * SECOND;
  localparam int SECONDS = 16;
  localparam int NONE = 1_000_000;

  logic        dp_clk = 1'b0;
  logic        dp_rst = 1'b1;
  logic        pps = 1'b0;
  logic        epoch_write = 1'b0;
  logic [1:0]  epoch_second = '0;
  logic        sample_stb;
  logic [25:0] sec_count;
  logic [26:0] epoch_count;
  logic [31:0] free_count;
  logic        frame_stb;
  logic        superframe_stb;
  logic [19:0] frame;
  logic        time_valid;
  logic [1:0]  pps_second;
  logic [15:0] pps_missing_count;
  logic [15:0] pps_early_count;
  logic [31:0] pps_seconds;
  logic [25:0] link_due;

  timebase #(.SECOND(SECOND)) dut (.*);

  always #4ns dp_clk = ~dp_clk;

  // PPS PLAN: edge offset from the nominal place in each second, and an extra edge
  int offset [SECONDS] = '{0, 0, 0, 0, 1, -1, 0, NONE, 0, 0, 0, 0, 0, 100, 100, 100};
  int extra [SECONDS] = '{NONE, NONE, NONE, NONE, NONE, NONE, NONE, NONE, CLOCKS / 2, NONE, NONE, NONE, NONE,
                          NONE, NONE, NONE};
  localparam int FIRST = 200;

  int     errors = 0;
  longint clock_count = 0;
  longint last_stb = -1;
  longint zero_stb = -1;
  logic [31:0] last_free;
  logic [26:0] last_epoch;
  bit     have_last = 0;
  bit     epoch_jump_allowed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $time, message);
  endtask

  always @(posedge dp_clk) begin
    clock_count <= clock_count + 1;
    for (int s = 0; s < SECONDS; s++) begin
      if (offset[s] != NONE && clock_count == FIRST + s * CLOCKS + offset[s]) pps <= 1'b1;
      if (extra[s] != NONE && clock_count == FIRST + s * CLOCKS + extra[s]) pps <= 1'b1;
      if (offset[s] != NONE && clock_count == FIRST + s * CLOCKS + offset[s] + 40) pps <= 1'b0;
      if (extra[s] != NONE && clock_count == FIRST + s * CLOCKS + extra[s] + 40) pps <= 1'b0;
    end
  end

  // STREAM CHECKS
  always @(posedge dp_clk) begin
    if (dp_rst) begin
      have_last <= 0;
      last_stb <= -1;
    end else if (sample_stb) begin
      if (last_stb >= 0 && clock_count - last_stb < 3) fail($sformatf("strobes %0d clocks apart", clock_count - last_stb));
      last_stb <= clock_count;
      if (have_last && free_count != last_free + 1) fail("free_count skipped");
      last_free <= free_count;
      have_last <= time_valid;
      last_epoch <= epoch_count;
      if (time_valid) begin
        if (32'(sec_count) >= SECOND) fail("sec_count out of range");
        if (sec_count == 0) zero_stb <= clock_count;
        if (32'(epoch_count) % SECOND != 32'(sec_count)) fail("epoch_count and sec_count disagree");
        if (have_last && !epoch_jump_allowed
            && 32'(epoch_count) != (32'(last_epoch) + 1) % CLOCKS)
          fail($sformatf("epoch_count %0d after %0d", epoch_count, last_epoch));
        if (32'(frame) != 32'(epoch_count) / FRAME_ADVANCE) fail("frame wrong");
        if (frame_stb != (32'(epoch_count) % FRAME_ADVANCE == 0)) fail("frame_stb wrong");
        if (superframe_stb != (32'(epoch_count) % 48 == 0))
          fail($sformatf("superframe_stb %0d at epoch_count %0d", superframe_stb, epoch_count));
        if (have_last && !epoch_jump_allowed && clock_count - last_stb != 3) fail("strobe period not 3 while locked");
      end
    end
    if (!dp_rst && !sample_stb && frame_stb) fail("frame_stb without sample_stb");
    if (!dp_rst && !sample_stb && superframe_stb) fail("superframe_stb without sample_stb");
    if (!dp_rst && sample_stb && !time_valid) fail("sample_stb before the counts follow the PPS");
  end

  // LINK SAMPLE DUE
  // From the clock after a strobe whose count follows the last one, link_due is sec_count + 2 - LINK_LATENCY.
  logic        stb_last = 1'b0;
  logic        counts_steady = 1'b0;
  logic [25:0] count_last;
  int          due_checks = 0;

  always @(posedge dp_clk) begin
    stb_last <= sample_stb && !dp_rst;
    if (sample_stb && !dp_rst) begin
      counts_steady <= time_valid && 32'(sec_count) == (32'(count_last) + 1) % SECOND;
      count_last <= sec_count;
    end
    if (stb_last && counts_steady) begin
      due_checks <= due_checks + 1;
      if (32'(link_due) != (32'(sec_count) + SECOND + 2 - LINK_LATENCY) % SECOND)
        fail($sformatf("link_due %0d at sec_count %0d", link_due, sec_count));
    end
  end

  task automatic at_second(input int s, input int clocks_after);
    wait (clock_count == FIRST + s * CLOCKS + clocks_after);
    @(negedge dp_clk);
  endtask

  task automatic expect_counts(input int missing, input int early, input string step);
    if (pps_missing_count != 16'(missing) || pps_early_count != 16'(early))
      fail($sformatf("%s: missing %0d early %0d, expected %0d %0d", step, pps_missing_count, pps_early_count,
                     missing, early));
  endtask

  int second_before;

  initial begin
    repeat (10) @(posedge dp_clk);
    dp_rst <= 1'b0;

    // LOCK AT THE FIRST PPS, SAMPLE 0 A FIXED NUMBER OF CLOCKS AFTER THE EDGE
    at_second(0, 20);
    if (!time_valid) fail("no lock after the first PPS");
    if (zero_stb != FIRST + 7) fail($sformatf("sample 0 at clock %0d, PPS at %0d", zero_stb, FIRST));
    at_second(4, 20);
    expect_counts(0, 0, "on time");
    if (pps_seconds != 4) fail($sformatf("%0d seconds counted, expected 4", pps_seconds));
    if (zero_stb != FIRST + 4 * CLOCKS + 7) fail("flywheel phase moved");

    // JITTER OF ONE CLOCK EITHER WAY, THEN A MISSING PPS
    at_second(6, 20);
    expect_counts(0, 0, "jitter");
    at_second(7, 20);
    expect_counts(1, 0, "missing");
    if (!time_valid) fail("flywheel lost time_valid");
    if (zero_stb != FIRST + 7 * CLOCKS + 7) fail("phase moved by jitter or a missing PPS");

    // ONE EARLY PPS IS COUNTED AND IGNORED
    at_second(9, 20);
    expect_counts(1, 1, "early");

    // EPOCH WRITE TAKES EFFECT AT THE NEXT PPS
    second_before = epoch_count / SECOND;
    epoch_write <= 1'b1;
    epoch_second <= 2'(second_before);
    @(negedge dp_clk);
    epoch_write <= 1'b0;
    epoch_jump_allowed = 1;
    at_second(10, 20);
    epoch_jump_allowed = 0;
    if (epoch_count / SECOND != 27'(second_before)) fail("epoch write not applied");

    // DP_RST MID-SECOND: COUNTS RESTART AT THE NEXT PPS WITH THE SAME EPOCH AND PHASE
    at_second(10, CLOCKS / 3);
    dp_rst <= 1'b1;
    repeat (5) @(negedge dp_clk);
    dp_rst <= 1'b0;
    at_second(11, -20);
    if (time_valid) fail("time_valid before the PPS after dp_rst");
    at_second(11, 20);
    if (!time_valid) fail("no relock after dp_rst");
    if (epoch_count / SECOND != 27'((second_before + 1) % 3)) fail("epoch lost across dp_rst");
    if (zero_stb != FIRST + 11 * CLOCKS + 7) fail("sample phase moved across dp_rst");
    epoch_jump_allowed = 0;

    // TWO MISPLACED PPS IN A ROW RELOCK ONTO THE NEW PLACE, COUNTERS CLEARED BY DP_RST
    at_second(13, 200);
    expect_counts(1, 1, "first moved PPS");
    epoch_jump_allowed = 1;
    at_second(14, 200);
    epoch_jump_allowed = 0;
    expect_counts(2, 2, "second moved PPS");
    if (zero_stb != FIRST + 14 * CLOCKS + 100 + 7) fail("no relock onto the moved PPS");
    at_second(15, 200);
    expect_counts(2, 2, "after relock");
    if (!time_valid) fail("no time after relock");

    if (due_checks < 1000) fail($sformatf("link_due checked only %0d times", due_checks));
    $display("tb_timebase: %0d link_due checks", due_checks);
    $display("tb_timebase: %0d strobes, missing %0d, early %0d, %0d errors", free_count, pps_missing_count,
             pps_early_count, errors);
    if (errors != 0) $fatal(1, "tb_timebase FAIL");
    $display("tb_timebase PASS");
    $finish;
  end

endmodule
