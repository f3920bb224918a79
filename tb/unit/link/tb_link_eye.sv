// Eye training of link_rx with the eye placed at positions over two bits, three lanes a training.
module tb_link_eye;
  import link_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LINK_HALF = 3332;                       // also the bit period
  localparam int EYE_WIDTH = 2033;                       // ps, as in the input link budget
  localparam int POSITION_STEP = 75;                     // eye positions three taps apart

  int step = 25;                                         // ps a tap, +step= to change
  int tolerance = 100;                                   // ps from the eye centre, +tolerance= to change

  // CLOCKS
  logic dp_clk = 1'b0;
  logic link_clk = 1'b0;
  logic link_rst = 1'b1;

  always #4165 dp_clk = ~dp_clk;
  always #(LINK_HALF) link_clk = ~link_clk;

  // DIGITIZER, DELAY ELEMENTS AND RECEIVER
  logic [5:0]  tx_q;
  logic [5:0]  link_q;
  logic [2:0]  delay_loadn, delay_move, delay_direction, delay_cflag;
  logic [6:0]  lane_tap [LANES];
  int          eye_position [LANES] = '{0, 0, 0};
  int          delay_tap [LANES];
  event        placed;                                   // eye_position and step are to be applied

  link_transmitter #(.SECOND(48_128)) tx (.clk(link_clk), .enable(1'b1), .link_q(tx_q));

  for (genvar l = 0; l < LANES; l++) begin : lane
    delay_model delay (
      .clk(link_clk), .data_in(tx_q[2 * l +: 2]), .loadn(delay_loadn[l]), .move(delay_move[l]),
      .direction(delay_direction[l]), .cflag(delay_cflag[l]), .data_out(link_q[2 * l +: 2])
    );

    initial begin
      delay.eye_width = EYE_WIDTH;
      delay.bit_period = LINK_HALF;
    end

    always @(placed) begin
      delay.eye_position = eye_position[l];
      delay.step = step;
    end

    assign delay_tap[l] = delay.tap;
  end

  // The read side is held in reset, because only the link side trains.
  link_rx #(.SECOND(48_128)) dut (
    .link_clk, .link_rst, .link_q, .delay_loadn, .delay_move, .delay_direction, .delay_cflag,
    .dp_clk, .dp_rst(1'b1), .sample_stb(1'b0), .link_due(26'd0), .time_valid(1'b0), .rx_sample(), .rx_valid(),
    .status_clock_alive(), .status_trained(), .status_locked(), .status_aligned(), .status_source_locked(),
    .status_held(), .lane_tap, .event_clock_lost(), .event_lock_lost(), .event_mismatch(), .event_overflow(),
    .event_underflow(), .event_idle(), .crc_error_count(), .code_error_count(), .alignment_count()
  );

  // EYE GEOMETRY
  function automatic int from_centre(input int delay);
    int offset;
    offset = delay % (2 * LINK_HALF) % LINK_HALF;
    return offset > LINK_HALF / 2 ? LINK_HALF - offset : offset;
  endfunction

  function automatic int best_reachable(input int position);
    int best;
    best = LINK_HALF;
    for (int t = 0; t < 128; t++) if (from_centre(position + t * step) < best) best = from_centre(position + t * step);
    return best;
  endfunction

  // TRAININGS
  int errors = 0;
  int trainings = 0;
  int worst = 0;
  int worst_excess = 0;
  int slowest_us = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("%0t ERROR %s", $time, message);
  endtask

  initial begin
    int position [LANES];
    int taps [LANES];
    int distance;
    int excess;
    longint start;
    int count;

    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("tolerance=%d", tolerance));
    count = (2 * LINK_HALF + POSITION_STEP - 1) / POSITION_STEP;
    // Lane skews of -3 to 3 bits, which leaves a bit on each side of the deskew range for the eye positions
    tx.lane_delay[0] = 8;
    for (int l = 1; l < LANES; l++) tx.lane_delay[l] = 5 + $urandom_range(0, 6);
    $display("lane delays %0d %0d %0d bits, eye positions 0 to %0d ps in %0d ps steps, taps of %0d ps",
             tx.lane_delay[0], tx.lane_delay[1], tx.lane_delay[2], 2 * LINK_HALF - 1, POSITION_STEP, step);
    tx.restart(0);

    // Positions run over two bits, so the whole bits of delay change as well.
    for (int first = 0; first < count; first += LANES) begin
      for (int l = 0; l < LANES; l++) begin
        position[l] = ((first + l) % count) * POSITION_STEP;
        eye_position[l] = position[l];
      end
      -> placed;
      link_rst = 1'b1;
      repeat (20) @(posedge link_clk);
      link_rst = 1'b0;
      start = $time;
      while (!(dut.trained && dut.locked) && $time - start < 4_000_000_000) @(posedge link_clk);
      trainings++;
      if (!(dut.trained && dut.locked)) begin
        fail($sformatf("positions %0d %0d %0d ps: no lock in 4 ms (trained %b)", position[0], position[1],
                       position[2], dut.trained));
        continue;
      end
      if (($time - start) / 1_000_000 > slowest_us) slowest_us = int'(($time - start) / 1_000_000);

      // Frame lock must hold at the trained taps.
      repeat (15_000) @(posedge link_clk);
      if (!dut.locked) fail($sformatf("positions %0d %0d %0d ps: lock lost after training", position[0],
                                      position[1], position[2]));

      for (int l = 0; l < LANES; l++) begin
        taps[l] = delay_tap[l];
        distance = from_centre(position[l] + taps[l] * step);
        excess = distance - best_reachable(position[l]);
        if (distance > worst) worst = distance;
        if (excess > worst_excess) worst_excess = excess;
        if (distance > tolerance || taps[l] != int'(dut.trained_tap[l]))
          fail($sformatf("lane %0d, eye at %0d ps: tap %0d (trained_tap %0d) is %0d ps from the centre", l,
                         position[l], taps[l], dut.trained_tap[l], distance));
      end
      $display("%0t positions %4d %4d %4d ps: taps %3d %3d %3d, %0d us", $time, position[0], position[1],
               position[2], taps[0], taps[1], taps[2], ($time - start) / 1_000_000);
    end

    $display("tb_link_eye: %0d trainings, worst %0d ps from the centre (%0d ps beyond the nearest tap), slowest %0d us, %0d errors",
             trainings, worst, worst_excess, slowest_us, errors);
    if (errors != 0 || trainings < count / LANES) $fatal(1, "tb_link_eye FAIL");
    $display("tb_link_eye PASS");
    $finish;
  end

endmodule
