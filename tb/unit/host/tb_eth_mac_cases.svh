// RESET AND REGISTERS
task automatic case_reset_state;
  logic [31:0] value;
  int transactions;
  bytes_t reference = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
  begin_case("reset_state");
  check(crc32(reference) == 32'hCBF4_3926, "CRC-32 of the testbench fails its reference value");

  repeat (20) @(posedge eth_rx_clk);
  #1 eth_rx_rst = 1'b0;
  repeat (20) @(posedge eth_tx_clk);
  #1 eth_tx_rst = 1'b0;
  repeat (20) @(posedge cpu_clk);
  #1 cpu_rst = 1'b0;

  // First clock after cpu_rst
  read_register(MAC_HIGH, value);
  check(value[15:0] == 16'h0, $sformatf("MAC_HIGH after reset %08x", value));
  read_register(MAC_LOW, value);
  check(value == 32'h0, $sformatf("MAC_LOW after reset %08x", value));
  read_register(RX_STATUS, value);
  check(value == 32'h2, $sformatf("RX_STATUS after reset %08x, the reset reported in bit 1", value));
  write_register(RX_RELEASE, 32'h0);
  read_register(RX_STATUS, value);
  check(value == 32'h0, $sformatf("RX_STATUS %08x after a release with nothing waiting", value));
  wait_cpu(20);
  read_register(TX_STATUS, value);
  check(value == 32'h1, $sformatf("TX_STATUS after reset %08x", value));
  read_register(MAC_COUNTS, value);
  check(value == 32'h0, $sformatf("MAC_COUNTS after reset %08x", value));
  read_register(MDIO_POLL, value);
  check(value[8] == 1'b1, $sformatf("MDIO_POLL after configuration %08x, polling off", value));

  // Polling stays off until its own case, so command reads are not mixed with BMSR reads.
  write_register(MDIO_POLL, 32'(PHY_ADDRESS));
  read_register(MDIO_POLL, value);
  check(value[8:0] == {1'b0, 3'b0, PHY_ADDRESS}, $sformatf("MDIO_POLL read back %08x", value));

  write_register(MAC_HIGH, {16'h0, STATION[47:32]});
  write_register(MAC_LOW, STATION[31:0]);
  read_register(MAC_HIGH, value);
  check(value[15:0] == STATION[47:32], $sformatf("MAC_HIGH read back %08x", value));
  read_register(MAC_LOW, value);
  check(value == STATION[31:0], $sformatf("MAC_LOW read back %08x", value));

  // Unused addresses of the block are acknowledged and change nothing. A BMSR poll may run meanwhile.
  transactions = phy.log.size();
  for (logic [17:0] address = 18'h029; address <= 18'h02F; address++) begin
    read_register(address, value);
    write_register(address, 32'h0);
  end
  read_register(RX_WINDOW + 18'h5FF, value);
  wait_cpu(2_000);
  for (int i = transactions; i < phy.log.size(); i++)
    check(!phy.log[i].write && phy.log[i].register == 5'd1, "MDIO frame after writes to unused addresses");
  read_register(MAC_HIGH, value);
  check(value[15:0] == STATION[47:32], $sformatf("MAC_HIGH %08x after writes to unused addresses", value));
  read_register(MAC_LOW, value);
  check(value == STATION[31:0], $sformatf("MAC_LOW %08x after writes to unused addresses", value));
  read_register(MDIO_POLL, value);
  check(value[8:0] == {4'b0, PHY_ADDRESS}, $sformatf("MDIO_POLL %08x after writes to unused addresses", value));
  end_case();
endtask

// RECEIVE
task automatic case_rx_good;
  int lengths [4] = '{64, 1518, 64, 1518};
  bytes_t frame;
  begin_case("rx_good");
  counts_mark();
  for (int i = 0; i < 4; i++) begin
    frame = make_frame(i < 2 ? STATION : BROADCAST, lengths[i], next_tag++);
    rx_send(frame);
    rx_expect(frame);
    if (i % 2 == 1) rx_drain();
  end

  // Random lengths, two at a time so both always fit
  for (int i = 0; i < 24; i++) begin
    frame = make_frame($urandom_range(1) ? STATION : BROADCAST, $urandom_range(1518, 64), next_tag++);
    rx_send(frame, -1, $urandom_range(40, 12));
    rx_expect(frame);
    if (i % 2 == 1) rx_drain();
  end
  counts_check(0, 0, 0, 0);
  end_case();
endtask

task automatic case_rx_filter;
  logic [47:0] destinations [8] = '{STATION, STATION ^ 48'h1, BROADCAST, STATION ^ 48'h0100_0000_0000,
                                    48'h01_00_5E_00_00_01, STATION, STATION ^ 48'h0000_8000_0000, STATION};
  bit          taken [8] = '{1, 0, 1, 0, 0, 1, 0, 1};
  int          lengths [8] = '{100, 100, 100, 100, 100, 1518, 1518, 64};
  bytes_t frame;
  begin_case("rx_filter");
  counts_mark();
  foreach (destinations[i]) begin
    frame = make_frame(destinations[i], lengths[i], next_tag++);
    rx_send(frame);
    if (taken[i]) rx_expect(frame);
  end
  rx_drain();
  counts_check(0, 0, 0, 0);
  end_case();
endtask

task automatic case_rx_errors;
  int error_positions [3] = '{150, 0, 299};
  int position;
  bytes_t frame, good;
  begin_case("rx_errors");
  counts_mark();

  // Runt and over-long frames with a good FCS
  frame = make_frame(STATION, 63, next_tag++);
  rx_send(frame);
  good = make_frame(STATION, 64, next_tag++);
  rx_send(good);
  rx_expect(good);
  rx_drain();
  counts_check(0, 0, 0, 1);

  frame = make_frame(STATION, 1519, next_tag++);
  rx_send(frame);
  good = make_frame(STATION, 1518, next_tag++);
  rx_send(good);
  rx_expect(good);
  rx_drain();
  counts_check(0, 0, 0, 1);

  // RX_ER in mid-frame, on the first byte and on the last FCS byte
  foreach (error_positions[i]) begin
    frame = make_frame(STATION, 300, next_tag++);
    rx_send(frame, error_positions[i]);
    good = make_frame(BROADCAST, 300, next_tag++);
    rx_send(good);
    rx_expect(good);
    rx_drain();
    counts_check(0, 0, 0, 1);
  end

  // Counter wrap, with runts as close together as the line allows
  for (int i = 0; i < 300; i++) rx_send(make_frame(STATION, 63, next_tag++));
  good = make_frame(STATION, 64, next_tag++);
  rx_send(good);
  rx_expect(good);
  rx_drain();
  counts_check(0, 0, 0, 300);

  // False carrier between frames
  rx_send_false_carrier();
  good = make_frame(STATION, 64, next_tag++);
  rx_send(good);
  rx_expect(good);
  rx_drain();
  counts_mark();

  // Bad FCS, own address and broadcast
  for (int i = 0; i < 2; i++) begin
    frame = make_frame(i == 0 ? STATION : BROADCAST, i == 0 ? 100 : 1518, next_tag++);
    position = frame.size() - 1 - i;
    frame[position] ^= 8'h10;
    rx_send(frame);
    good = make_frame(STATION, 100, next_tag++);
    rx_send(good);
    rx_expect(good);
    rx_drain();
    counts_check(0, 1, 0, 0);
  end
  end_case();
endtask

// Back-to-back frames with the host away until the buffer has overflowed
task automatic case_rx_full;
  localparam int SENT = 30;
  localparam int LENGTH = 200;
  int accepted, lowest, highest;
  bytes_t frame;
  begin_case("rx_full");
  counts_mark();
  rx_skipped = 0;
  rx_received = 0;
  for (int i = 0; i < SENT; i++) begin
    frame = make_frame(i % 3 == 0 ? BROADCAST : STATION, LENGTH, next_tag++);
    rx_send(frame);
    rx_expect(frame, 1'b1);
  end
  rx_wait_idle();
  rx_drain();
  accepted = rx_received;

  // Between a 16-byte overhead per frame and none at all
  lowest = BUFFER_BYTES / (LENGTH + 16) - 1;
  highest = BUFFER_BYTES / (LENGTH - 4);
  $display("rx_full: %0d of %0d frames of %0d bytes taken", accepted, SENT, LENGTH);
  check(accepted + rx_skipped == SENT, "frames taken and dropped do not add up");
  check(accepted >= lowest && accepted <= highest,
        $sformatf("%0d frames taken, expected %0d to %0d", accepted, lowest, highest));
  counts_check(SENT - accepted, 0, 0, 0);

  frame = make_frame(STATION, 1518, next_tag++);
  rx_send(frame);
  rx_expect(frame);
  rx_drain();
  end_case();
endtask

// Host draining while random frames arrive back to back
task automatic case_rx_stream;
  localparam int SENT = 60;
  bytes_t frame;
  begin_case("rx_stream");
  counts_mark();
  rx_skipped = 0;
  rx_received = 0;
  for (int i = 0; i < SENT; i++) begin
    frame = make_frame($urandom_range(1) ? STATION : BROADCAST, $urandom_range(600, 64), next_tag++);
    rx_send(frame, -1, $urandom_range(30, 12));
    rx_expect(frame, 1'b1);
  end
  rx_drain();
  $display("rx_stream: %0d of %0d frames taken", rx_received, SENT);
  check(rx_received + rx_skipped == SENT, "frames taken and dropped do not add up");
  counts_check(rx_skipped, 0, 0, 0);
  end_case();
endtask

// TRANSMIT
task automatic case_tx_short;
  bytes_t frames [$];
  begin_case("tx_short");
  counts_mark();
  for (int length = 14; length <= 61; length++) begin
    frames.push_back(random_bytes(length, next_tag++));
    host_transmit(frames[$]);
  end
  foreach (frames[i]) tx_expect(frames[i]);
  tx_wait_idle();
  check(tx_captured.size() == 0, $sformatf("%0d frames on the wire that were never committed", tx_captured.size()));
  counts_check(0, 0, 0, 0);
  end_case();
endtask

task automatic case_tx_long;
  bytes_t frames [$];
  bytes_t frame;
  logic [31:0] status;
  begin_case("tx_long");

  // Nothing leaves before the commit, however slowly the frame is written
  tx_wait_idle();
  frame = random_bytes(1514, next_tag++);
  tx_wait_room();
  for (int w = 0; w < 379; w++) begin
    logic [31:0] word = '0;
    for (int b = 0; b < 4; b++) if (4 * w + b < 1514) word[8*b +: 8] = frame[4 * w + b];
    write_register(TX_WINDOW + 18'(w), word);
    if (w % 50 == 0) wait_cpu(40);
  end
  wait_cpu(200);
  check(!tx_active && tx_captured.size() == 0, "frame sent before TX_COMMIT");
  write_register(TX_COMMIT, 32'd1514);
  tx_expect(frame);

  for (int i = 0; i < 12; i++) begin
    int length = i == 0 ? 1514 : (i == 1 ? 60 : (i == 2 ? 1513 : $urandom_range(1514, 62)));
    frames.push_back(random_bytes(length, next_tag++));
    host_transmit(frames[$]);
  end
  foreach (frames[i]) tx_expect(frames[i]);
  tx_wait_idle();
  check(tx_captured.size() == 0, "frames on the wire that were never committed");
  read_register(TX_STATUS, status);
  check(status == 32'h1, $sformatf("TX_STATUS %08x with the buffer empty", status));
  end_case();
endtask

// TX_STATUS near full, with eth_tx_clk stopped so nothing drains. Every frame written on room must leave intact.
// The read right after the commit may be more cautious than the settled one, never less.
task automatic case_tx_room;
  bytes_t first, second, third;
  logic [31:0] status, settled;
  int boundary = -1;
  begin_case("tx_room");
  for (int length = 1036; length <= 1072; length++) begin
    // The freed space reaches the cpu side one pointer code per clock, up to 380 words after a frame, so the
    // clock is stopped only once that has settled.
    tx_wait_idle();
    repeat (1_000) @(posedge eth_tx_clk);
    tx_clock_run = 1'b0;
    wait_cpu(4);

    first = random_bytes(1514, next_tag++);
    host_transmit(first);
    read_register(TX_STATUS, status);
    check(status[0], "no room after one frame of 1,514 bytes");
    second = random_bytes(length, next_tag++);
    tx_write(second);
    write_register(TX_COMMIT, 32'(length));
    read_register(TX_STATUS, status);
    wait_cpu(2_000);
    read_register(TX_STATUS, settled);
    check(!status[0] || settled[0], $sformatf("room shown at the commit of %0d bytes and not after", 1514 + length));
    if (!status[0] && settled[0]) $display("tx_room: room shown late with %0d bytes queued", 1514 + length);
    status = settled;
    if (length <= 1040) check(status[0], $sformatf("no room with %0d bytes queued", 1514 + length));
    if (length >= 1069) check(!status[0], $sformatf("room shown with %0d bytes queued", 1514 + length));
    if (status[0] && boundary >= 0)
      check(1'b0, $sformatf("room shown with %0d bytes queued but not with %0d", 1514 + length, 1514 + boundary));
    if (!status[0] && boundary < 0) boundary = length;
    if (status[0]) begin
      third = random_bytes(1514, next_tag++);
      tx_write(third);
      write_register(TX_COMMIT, 32'd1514);
    end

    tx_clock_run = 1'b1;
    tx_expect(first);
    tx_expect(second);
    if (status[0]) tx_expect(third);
  end
  $display("tx_room: room for 1,514 bytes last shown with %0d bytes queued in two frames", 1514 + boundary - 1);
  tx_wait_idle();
  check(tx_captured.size() == 0, "frames on the wire that were never committed");
  end_case();
endtask

// RESETS
task automatic case_eth_rx_reset;
  bytes_t queued [2], cut, during, across, after [2], outgoing;
  logic [31:0] value;
  begin_case("eth_rx_rst");
  queued[0] = make_frame(STATION, 300, next_tag++);
  queued[1] = make_frame(BROADCAST, 300, next_tag++);
  rx_send(queued[0]);
  rx_send(queued[1]);
  rx_wait_idle();
  read_register(RX_STATUS, value);
  check(value == {5'b0, 11'd296, 15'b0, 1'b1}, $sformatf("RX_STATUS %08x before the reset", value));

  // Transmit carries on through the receive reset
  outgoing = random_bytes(1514, next_tag++);
  host_transmit(outgoing);

  // Asserted in mid-frame, off both clock edges
  cut = make_frame(STATION, 1000, next_tag++);
  rx_send(cut);
  do @(posedge eth_rx_clk); while (rx_tag != tag_of(cut) || rx_byte < 300);
  #3_131;
  eth_rx_rst = 1'b1;

  wait_cpu(12);
  read_register(RX_STATUS, value);
  check(value == 32'h0, $sformatf("RX_STATUS %08x during eth_rx_rst", value));
  read_register(RX_WINDOW, value);
  check(value == 32'h0, $sformatf("receive window %08x during eth_rx_rst", value));
  write_register(RX_RELEASE, 32'h0);

  // A frame during the reset, and one that starts before the release and ends after it
  during = make_frame(STATION, 200, next_tag++);
  across = make_frame(STATION, 600, next_tag++);
  rx_send(during);
  rx_send(across);
  do @(posedge eth_rx_clk); while (rx_tag != tag_of(across) || rx_byte < 150);
  @(posedge eth_rx_clk);
  #1 eth_rx_rst = 1'b0;

  // First cpu_clk cycle after the release
  @(posedge cpu_clk);
  #1;
  write_register(RX_RELEASE, 32'h0);
  for (int i = 0; i < 40; i++) begin
    read_register(RX_STATUS, value);
    check((value & ~32'h2) == 32'h0, $sformatf("RX_STATUS %08x after eth_rx_rst, nothing taken yet", value));
  end
  rx_wait_idle();
  read_register(RX_STATUS, value);
  check((value & ~32'h2) == 32'h0, $sformatf("RX_STATUS %08x, a frame cut by the release was taken", value));
  check(value[1], "RX_STATUS bit 1 reports the receive reset until a release after it");
  write_register(RX_RELEASE, 32'h0);
  read_register(RX_STATUS, value);
  check(value == 32'h0, $sformatf("RX_STATUS %08x after a release that follows the reset", value));

  after[0] = make_frame(BROADCAST, 64, next_tag++);
  after[1] = make_frame(STATION, 1518, next_tag++);
  rx_send(after[0]);
  rx_send(after[1]);
  rx_expect(after[0]);
  rx_expect(after[1]);
  rx_drain();
  tx_expect(outgoing);
  counts_mark();
  end_case();
endtask

task automatic case_eth_tx_reset;
  bytes_t on_wire, queued, refused, next;
  bytes_t incoming;
  bytes_t frame;
  TxCapture capture;
  logic [31:0] value;
  int reads = 0;
  begin_case("eth_tx_rst");
  tx_wait_idle();
  counts_mark();

  on_wire = random_bytes(1514, next_tag++);
  queued = random_bytes(200, next_tag++);
  host_transmit(on_wire);
  host_transmit(queued);
  do @(posedge eth_tx_clk); while (!tx_active || tx_current.data.size() < 400);
  #2_345;
  eth_tx_rst = 1'b1;

  // Receive carries on through the transmit reset
  incoming = make_frame(STATION, 64, next_tag++);
  rx_send(incoming);
  rx_expect(incoming);

  wait_cpu(12);
  read_register(TX_STATUS, value);
  check(value == 32'h0, $sformatf("TX_STATUS %08x during eth_tx_rst", value));
  refused = random_bytes(100, next_tag++);
  tx_write(refused);
  write_register(TX_COMMIT, 32'd100);

  repeat (64) @(posedge eth_tx_clk);
  #1 eth_tx_rst = 1'b0;

  // First cpu_clk cycle after the release, then polls until the cpu side has left reset
  @(posedge cpu_clk);
  #1;
  do begin
    read_register(TX_STATUS, value);
    reads++;
  end while (value != 32'h1 && reads < 100);
  check(value == 32'h1, $sformatf("TX_STATUS %08x long after eth_tx_rst", value));
  next = random_bytes(300, next_tag++);
  tx_write(next);
  write_register(TX_COMMIT, 32'd300);

  tx_next(capture, frame);
  if (capture == null) check(1'b0, "no frame seen on the wire before the reset");
  else begin
    check(capture.reset_seen, "frame on the wire not cut by eth_tx_rst");
    check(preamble_good(capture), "preamble of the cut frame");
    check(frame.size() < 1518 && frame.size() >= 390,
          $sformatf("cut frame has %0d bytes on the wire", frame.size()));
    check(first_difference(frame, bytes_t'(on_wire[0 : frame.size() - 1])) == "", "cut frame differs before the cut");
  end
  tx_expect(next);
  tx_wait_idle();
  wait_cpu(2_000);
  check(tx_captured.size() == 0 && !tx_active, "a frame queued or refused during eth_tx_rst was sent");
  rx_drain();
  counts_check(0, 0, 1, 0);
  end_case();
endtask

task automatic case_cpu_reset;
  bytes_t sent [3], queued [2], across, soon, later;
  logic [31:0] value;
  begin_case("cpu_rst");
  tx_wait_idle();
  rx_drain();

  // Two published transmit frames, held until the reset
  tx_clock_run = 1'b0;
  wait_cpu(4);
  sent[0] = random_bytes(300, next_tag++);
  sent[1] = random_bytes(1000, next_tag++);
  host_transmit(sent[0]);
  host_transmit(sent[1]);

  queued[0] = make_frame(STATION, 1518, next_tag++);
  queued[1] = make_frame(STATION, 1518, next_tag++);
  rx_send(queued[0]);
  rx_send(queued[1]);
  rx_wait_idle();
  read_register(RX_STATUS, value);
  check(value[0], "no frame waiting before cpu_rst");

  tx_clock_run = 1'b1;
  do @(posedge eth_tx_clk); while (!tx_active || tx_current.data.size() < 100);
  #5_557;
  cpu_rst = 1'b1;
  bus_request = 1'b0;

  // A frame that starts during the reset and ends about 120 clocks after it, and one straight after, both kept
  across = make_frame(STATION, 300, next_tag++);
  soon = make_frame(BROADCAST, 64, next_tag++);
  rx_send(across);
  rx_send(soon);
  rx_expect(across);
  rx_expect(soon);
  repeat (30) @(posedge cpu_clk);
  #1 cpu_rst = 1'b0;

  // First cpu_clk cycle after the release
  read_register(MAC_HIGH, value);
  check(value[15:0] == STATION[47:32], $sformatf("MAC_HIGH %08x after cpu_rst", value));
  read_register(MAC_LOW, value);
  check(value == STATION[31:0], $sformatf("MAC_LOW %08x after cpu_rst", value));
  read_register(MDIO_POLL, value);
  check(value[8:0] == {4'b0, PHY_ADDRESS}, $sformatf("MDIO_POLL %08x after cpu_rst", value));
  for (int i = 0; i < 10; i++) begin
    read_register(RX_STATUS, value);
    check((value & ~32'h2) == 32'h0, $sformatf("RX_STATUS %08x after cpu_rst, a discarded frame is shown", value));
  end

  tx_expect(sent[0]);
  tx_expect(sent[1]);
  sent[2] = random_bytes(700, next_tag++);
  host_transmit(sent[2]);
  tx_expect(sent[2]);

  later = make_frame(STATION, 500, next_tag++);
  rx_send(later);
  rx_expect(later);
  rx_drain();
  tx_wait_idle();
  check(tx_captured.size() == 0, "frames on the wire that were never committed");
  counts_mark();
  end_case();
endtask

// MDIO
task automatic mdio_wait(output logic [31:0] value);
  int reads = 0;
  do begin
    read_register(MDIO_COMMAND, value);
    reads++;
  end while (value[31] && reads < 5_000);
  check(!value[31], "MDIO_COMMAND busy for too long");
endtask

task automatic mdio_command(input bit write, input logic [4:0] address, input logic [4:0] register,
                            input logic [15:0] data, output logic [31:0] value);
  logic [31:0] first;
  write_register(MDIO_COMMAND, {5'b0, write, address, register, data});
  read_register(MDIO_COMMAND, first);
  check(first[31], "MDIO_COMMAND not busy right after the command");
  mdio_wait(value);
endtask

function automatic MdioTransaction mdio_last;
  return phy.log.size() == 0 ? null : phy.log[phy.log.size() - 1];
endfunction

task automatic case_mdio;
  logic [4:0] registers [3] = '{5'd2, 5'd4, 5'd31};
  logic [31:0] value;
  MdioTransaction last;
  begin_case("mdio");
  mdio_wait(value);
  phy.registers[2] = 16'h0141;
  phy.registers[31] = 16'($urandom);

  mdio_command(1'b1, PHY_ADDRESS, 5'd4, 16'hA5C3, value);
  last = mdio_last();
  check(last != null && last.write && last.phy == PHY_ADDRESS && last.register == 5'd4 && last.data == 16'hA5C3,
        "write frame on MDIO");
  check(phy.registers[4] == 16'hA5C3, $sformatf("PHY register 4 is %04x after the write", phy.registers[4]));

  foreach (registers[i]) begin
    logic [4:0] register = registers[i];
    mdio_command(1'b0, PHY_ADDRESS, register, 16'h0, value);
    check(value[15:0] == phy.registers[register],
          $sformatf("read of PHY register %0d gave %04x, expected %04x", register, value[15:0],
                    phy.registers[register]));
    last = mdio_last();
    check(last != null && !last.write && last.phy == PHY_ADDRESS && last.register == register, "read frame on MDIO");
  end

  // No PHY at address 9, so the pull-up answers
  mdio_command(1'b0, 5'd9, 5'd2, 16'h0, value);
  check(value[15:0] == 16'hFFFF, $sformatf("read of an absent PHY gave %04x", value[15:0]));
  mdio_command(1'b1, 5'd9, 5'd4, 16'h1234, value);
  check(phy.registers[4] == 16'hA5C3, "write to another PHY address taken");

  check(phy.contentions == 0, $sformatf("%0d MDIO contentions", phy.contentions));
  check(phy.frame_errors == 0, $sformatf("%0d malformed MDIO frames", phy.frame_errors));
  check(shortest_mdc_period >= 24 * 2 * CPU_HALF, $sformatf("MDC period %0d ps", shortest_mdc_period));
  check(shortest_mdc_high >= 160_000 && shortest_mdc_low >= 160_000,
        $sformatf("MDC high %0d ps, low %0d ps", shortest_mdc_high, shortest_mdc_low));
  check(mdio_setup_faults == 0 && mdio_hold_faults == 0,
        $sformatf("MDIO set-up faults %0d, hold faults %0d", mdio_setup_faults, mdio_hold_faults));
  $display("mdio: MDC period %0d ps, high %0d ps, low %0d ps", shortest_mdc_period, shortest_mdc_high,
           shortest_mdc_low);
  end_case();
endtask

// Waits for the next BMSR poll to finish, for at most limit cpu_clk cycles.
task automatic wait_poll(output MdioTransaction poll, input longint limit);
  int seen = phy.log.size();
  longint start = longint'($time);
  poll = null;
  while (poll == null && longint'($time) - start < limit * 2 * CPU_HALF) begin
    #(1_000 * 2 * CPU_HALF);
    for (int i = seen; i < phy.log.size(); i++)
      if (!phy.log[i].write && phy.log[i].register == 5'd1) poll = phy.log[i];
    seen = phy.log.size();
  end
endtask

task automatic case_mdio_poll;
  localparam longint INTERVAL = 64'd1 << 20;
  MdioTransaction poll, previous;
  logic [31:0] value;
  int count;
  longint gap;
  begin_case("mdio_poll");

  // The Ethernet clocks are stopped to shorten the run, because the poll lives on cpu_clk alone.
  rx_clock_run = 1'b0;
  tx_clock_run = 1'b0;
  phy.registers[1] = 16'h7949;
  write_register(MDIO_POLL, 32'h100 | 32'(PHY_ADDRESS));

  wait_poll(poll, 2 * INTERVAL + 10_000);
  check(poll != null && poll.phy == PHY_ADDRESS, "no BMSR read of the polled PHY");
  wait_cpu(200);
  check(phy_link_up === 1'b0, "phy_link_up high with the link down");

  // Link up, and a command raised as a poll starts
  phy.registers[1] = 16'h796D;
  previous = poll;
  do @(posedge cpu_clk); while (!phy.frame_active);
  #1;
  write_register(MDIO_COMMAND, {5'b0, 1'b0, PHY_ADDRESS, 5'd2, 16'h0});
  mdio_wait(value);
  check(value[15:0] == phy.registers[2], $sformatf("command beside a poll read %04x", value[15:0]));
  count = phy.log.size();
  check(count >= 2 && phy.log[count - 1].register == 5'd2 && phy.log[count - 2].register == 5'd1,
        "command and poll out of order on MDIO");
  poll = phy.log[count - 2];
  if (previous != null) begin
    gap = (poll.start_time - previous.start_time) / (2 * CPU_HALF);
    $display("mdio_poll: BMSR read every %0d cpu_clk cycles", gap);
    check(gap >= INTERVAL / 2 && gap <= 2 * INTERVAL, $sformatf("BMSR poll interval %0d cycles", gap));
  end
  wait_cpu(200);
  check(phy_link_up === 1'b1, "phy_link_up low with the link up");

  phy.registers[1] = 16'h7949;
  wait_poll(poll, 2 * INTERVAL + 10_000);
  check(poll != null, "no BMSR read after the link went down");
  wait_cpu(200);
  check(phy_link_up === 1'b0, "phy_link_up high after the link went down");

  write_register(MDIO_POLL, 32'(PHY_ADDRESS));
  wait_poll(poll, 3 * INTERVAL / 2);
  check(poll == null, "BMSR read with polling off");
  rx_clock_run = 1'b1;
  tx_clock_run = 1'b1;
  check(phy.contentions == 0 && phy.frame_errors == 0, "MDIO contention or malformed frame during polls");
  end_case();
endtask

task automatic run_cases;
  case_reset_state();
  case_rx_good();
  case_rx_filter();
  case_rx_errors();
  case_rx_full();
  case_rx_stream();
  case_tx_short();
  case_tx_long();
  case_tx_room();
  case_eth_rx_reset();
  case_eth_tx_reset();
  case_cpu_reset();
  case_mdio();
  if (!$test$plusargs("skip_poll")) case_mdio_poll();
endtask
