// Smoke test of the MAC: frames both ways, drops and their counts, MDIO and each reset once.
`timescale 1ns / 1ps

module tb_eth_mac_smoke;

  typedef logic [7:0] bytes_t[$];

  logic cpu_clk = 1'b0;
  logic eth_rx_clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic cpu_rst = 1'b1;
  logic eth_rx_rst = 1'b1;
  logic eth_tx_rst = 1'b1;

  always #8.333 cpu_clk = !cpu_clk;
  always #4.0 eth_rx_clk = !eth_rx_clk;
  always #4.003 eth_tx_clk = !eth_tx_clk;

  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [17:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic [4:0]  rx_rise = '0;
  logic [4:0]  rx_fall = '0;
  logic [4:0]  tx_rise, tx_fall;
  logic        mdc, mdio_out, mdio_enable, mdio_in, phy_link_up;

  eth_mac dut (.*);

  localparam logic [47:0] STATION = 48'h02_12_34_56_78_9A;

  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", message, $time);
    end
  endtask

  // CRC
  function automatic logic [31:0] crc_of(input bytes_t data);
    logic [31:0] crc = '1;
    logic [7:0] value;
    foreach (data[i]) begin
      value = data[i];
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ value[b]) ? 32'hEDB8_8320 : 32'h0);
    end
    return ~crc;
  endfunction

  function automatic bytes_t with_fcs(input bytes_t data);
    logic [31:0] fcs = crc_of(data);
    bytes_t frame = data;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    return frame;
  endfunction

  function automatic bit same(input bytes_t first, input bytes_t second);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[i]) if (first[i] !== second[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bytes_t make_frame(input logic [47:0] destination, input int length, input int seed);
    bytes_t frame;
    for (int i = 0; i < 6; i++) frame.push_back(destination[40 - 8*i +: 8]);
    for (int i = 6; i < length; i++) frame.push_back(8'((i * 37 + seed * 11) ^ (i >> 3)));
    return frame;
  endfunction

  // REGISTER BUS
  // With now set, the request is raised in the current cpu_clk cycle instead of the next one.
  task automatic access(input bit write, input logic [17:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, input bit now = 1'b0);
    int cycles = 0;
    if (!now) @(posedge cpu_clk);
    #1;
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    do begin
      @(posedge cpu_clk);
      cycles++;
    end while (!bus_acknowledge && cycles < 50);
    read_data = bus_read_data;
    check(cycles <= 4, $sformatf("acknowledge of %05h within four clocks (%0d)", address, cycles));
    #1;
    bus_request = 1'b0;
  endtask

  task automatic write_register(input logic [17:0] address, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, now);
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data);
    access(1'b0, address, data, data);
  endtask

  // RGMII RECEIVE DRIVER
  // error_at marks the byte that carries RX_ER, -1 for none.
  task automatic send(input bytes_t frame, input int error_at = -1);
    bytes_t line;
    for (int i = 0; i < 7; i++) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
    foreach (line[i]) begin
      logic [7:0] value = line[i];
      @(posedge eth_rx_clk);
      #1;
      rx_rise = {1'b1, value[3:0]};
      rx_fall = {1'b1 ^ (i - 8 == error_at), value[7:4]};
    end
    @(posedge eth_rx_clk);
    #1;
    rx_rise = '0;
    rx_fall = '0;
    repeat (12) @(posedge eth_rx_clk);
  endtask

  // RGMII TRANSMIT MONITOR
  bytes_t tx_line, tx_last;
  int tx_frames = 0;
  int tx_bad = 0;

  always @(posedge eth_tx_clk)
    if (tx_rise[4]) begin
      tx_line.push_back({tx_fall[3:0], tx_rise[3:0]});
    end else if (tx_line.size() != 0) begin
      bytes_t body;
      logic [7:0] dropped;
      bit good;
      body.delete();
      good = tx_line.size() >= 8 + 64;
      for (int i = 0; i < 8 && i < tx_line.size(); i++)
        if (tx_line[i] != (i == 7 ? 8'hD5 : 8'h55)) good = 1'b0;
      for (int i = 8; i < tx_line.size() - 4; i++) body.push_back(tx_line[i]);
      for (int i = 0; i < 8 && tx_line.size() != 0; i++) dropped = tx_line.pop_front();
      if (good && !same(with_fcs(body), tx_line)) good = 1'b0;
      if (!good) begin
        tx_bad++;
        $display("transmit frame of %0d bytes fails its preamble or FCS at %0t", tx_line.size() + 8, $time);
      end
      tx_last = body;
      tx_frames++;
      tx_line.delete();
    end

  // PHY MANAGEMENT MODEL
  // Registers answer at every PHY address. The PHY changes MDIO 100 ns after a rising MDC edge, and bit 0 of
  // a frame is the first rising edge after the master starts to drive.
  logic [15:0] phy_registers [32];
  logic phy_drive = 1'b0;
  bit phy_absent = 1'b0;
  logic phy_value = 1'b1;
  int mdio_bit = -1;
  logic [63:0] mdio_bits;
  logic [1:0] phy_opcode;
  logic [4:0] phy_register;

  assign mdio_in = mdio_enable ? mdio_out : phy_drive ? phy_value : 1'b1;

  always @(posedge mdio_enable) mdio_bit = 0;

  always @(posedge mdc)
    if (mdio_bit >= 0) begin
      mdio_bits = {mdio_bits[62:0], mdio_in};
      if (mdio_bit == 45) begin
        phy_opcode   = mdio_bits[11:10];
        phy_register = mdio_bits[4:0];
      end
      if (phy_opcode == 2'b10 && !phy_absent && mdio_bit >= 46 && mdio_bit <= 62) begin
        phy_drive <= #100 1'b1;
        phy_value <= #100 mdio_bit == 46 ? 1'b0 : phy_registers[phy_register][62 - mdio_bit];
      end
      if (mdio_bit == 63) begin
        if (phy_opcode == 2'b01) phy_registers[phy_register] = mdio_bits[15:0];
        phy_drive  <= #100 1'b0;
        phy_opcode = 2'b00;
        mdio_bit   = -1;
      end else begin
        mdio_bit++;
      end
    end

  // CASES
  logic [31:0] value;
  bytes_t frame;

  // The whole frame must be published before it shows, one word a clock.
  task automatic expect_received(input bytes_t expected, input string name, input bit last = 1'b1);
    logic [31:0] status, word;
    int words;
    for (int i = 0; i < 200; i++) begin
      read_register(18'h022, status);
      if (status[0]) break;
    end
    check(status[0] == 1'b1, {name, ": frame waiting"});
    check(status[26:16] == 11'(expected.size()), $sformatf("%s: length %0d, expected %0d", name,
                                                          status[26:16], expected.size()));
    words = (expected.size() + 3) / 4;
    for (int w = 0; w < words; w++) begin
      read_register(18'h30000 + 18'(w), word);
      for (int b = 0; b < 4 && 4 * w + b < expected.size(); b++)
        if (word[8*b +: 8] != expected[4*w + b]) begin
          check(1'b0, $sformatf("%s: byte %0d is %02h, expected %02h", name, 4 * w + b, word[8*b +: 8],
                                expected[4*w + b]));
          break;
        end
    end
    write_register(18'h023, 0);
    read_register(18'h022, status);
    check(status == 0 || !last, {name, ": released"});
  endtask

  task automatic write_window(input bytes_t data);
    for (int w = 0; w < (data.size() + 3) / 4; w++) begin
      logic [31:0] word = '0;
      for (int b = 0; b < 4 && 4 * w + b < data.size(); b++) word[8*b +: 8] = data[4*w + b];
      write_register(18'h31000 + 18'(w), word);
    end
  endtask

  task automatic transmit(input bytes_t data);
    write_window(data);
    write_register(18'h025, 32'(data.size()));
  endtask

  task automatic expect_sent(input bytes_t data, input int frames_before, input string name);
    bytes_t padded = data;
    while (padded.size() < 60) padded.push_back(8'h00);
    for (int i = 0; i < 100000 && tx_frames == frames_before; i++) @(posedge eth_tx_clk);
    check(tx_frames == frames_before + 1, {name, ": one frame sent"});
    check(tx_bad == 0, {name, ": preamble and FCS"});
    check(same(tx_last, padded), $sformatf("%s: bytes, %0d sent for %0d", name, tx_last.size(), padded.size()));
  endtask

  initial begin
    logic [31:0] counts;
    int sent;

    for (int i = 0; i < 32; i++) phy_registers[i] = 16'h7800;
    phy_registers[1] = 16'h7804;

    #100;
    @(posedge eth_rx_clk) #1 eth_rx_rst = 1'b0;
    @(posedge eth_tx_clk) #1 eth_tx_rst = 1'b0;
    @(posedge cpu_clk) #1 cpu_rst = 1'b0;
    repeat (20) @(posedge cpu_clk);

    // REGISTERS
    write_register(18'h020, 32'(STATION[47:32]));
    write_register(18'h021, STATION[31:0]);
    read_register(18'h020, value);
    check(value == 32'(STATION[47:32]), "MAC_HIGH read back");
    read_register(18'h021, value);
    check(value == STATION[31:0], "MAC_LOW read back");
    read_register(18'h028, value);
    check(value == 32'h100, "MDIO_POLL at configuration");
    read_register(18'h024, value);
    check(value == 1, "TX_STATUS room");
    repeat (10) @(posedge eth_rx_clk);

    // RECEIVE
    frame = make_frame(STATION, 100, 1);
    send(with_fcs(frame));
    expect_received(frame, "station frame");

    frame = make_frame('1, 60, 2);
    send(with_fcs(frame));
    expect_received(frame, "broadcast frame");

    frame = make_frame(48'h02_00_00_00_00_01, 100, 3);
    send(with_fcs(frame));
    frame = make_frame(STATION, 1514, 4);
    send(with_fcs(frame));
    expect_received(frame, "longest frame after one for another station");

    // DROPS
    frame = with_fcs(make_frame(STATION, 80, 5));
    frame[40] ^= 8'h01;
    send(frame);
    send(with_fcs(make_frame(STATION, 59, 6)));
    send(with_fcs(make_frame(STATION, 80, 7)), 30);
    send(with_fcs(make_frame(STATION, 1515, 8)));
    for (int i = 0; i < 3; i++) send(with_fcs(make_frame(STATION, 1514, 10 + i)));
    repeat (20) @(posedge cpu_clk);
    read_register(18'h026, counts);
    check(counts == 32'h03_00_01_01, $sformatf("MAC_COUNTS after drops %08h", counts));
    expect_received(make_frame(STATION, 1514, 10), "first queued frame", 1'b0);
    expect_received(make_frame(STATION, 1514, 11), "second queued frame");
    read_register(18'h022, value);
    check(value == 0, "third queued frame was dropped");

    // TRANSMIT
    sent = tx_frames;
    frame = make_frame(48'h02_AA_BB_CC_DD_EE, 100, 20);
    transmit(frame);
    expect_sent(frame, sent, "100-byte frame");
    frame = make_frame(48'h02_AA_BB_CC_DD_EE, 14, 21);
    transmit(frame);
    expect_sent(frame, sent + 1, "14-byte frame padded");
    frame = make_frame(48'h02_AA_BB_CC_DD_EE, 1514, 22);
    transmit(frame);
    expect_sent(frame, sent + 2, "1,514-byte frame");
    write_register(18'h025, 13);
    repeat (400) @(posedge eth_tx_clk);
    check(tx_frames == sent + 3, "TX_COMMIT of 13 bytes refused");

    // MDIO
    wait (phy_link_up === 1'b1);
    write_register(18'h027, {5'b0, 1'b1, 5'd3, 5'd4, 16'hBEEF});
    read_register(18'h027, value);
    check(value[31] == 1'b1, "MDIO busy");
    wait (dut.mdio_busy === 1'b0);
    check(phy_registers[4] == 16'hBEEF, "MDIO write reached the PHY");
    phy_registers[2] = 16'hA5C3;
    write_register(18'h027, {5'b0, 1'b0, 5'd3, 5'd2, 16'h0});
    wait (dut.mdio_busy === 1'b0);
    read_register(18'h027, value);
    check(value == 32'hA5C3, $sformatf("MDIO read %08h", value));

    // cpu_rst WITH A QUEUED FRAME
    send(with_fcs(make_frame(STATION, 200, 30)));
    phy_registers[1] = 16'h7800;
    @(posedge cpu_clk) #1 cpu_rst = 1'b1;
    repeat (5) @(posedge cpu_clk);
    #1 cpu_rst = 1'b0;
    read_register(18'h022, value);
    check(value == 0, "queued frame discarded by cpu_rst");
    read_register(18'h021, value);
    check(value == STATION[31:0], "MAC_LOW kept through cpu_rst");
    frame = make_frame(STATION, 70, 31);
    send(with_fcs(frame));
    repeat (40) @(posedge cpu_clk);
    expect_received(frame, "frame after cpu_rst");
    repeat (2000) @(posedge cpu_clk);
    check(phy_link_up == 1'b0, "link down after the poll that follows cpu_rst");

    // cpu_rst WHILE A RECEIVED FRAME IS BEING PUBLISHED, WITH A FRAME TO SEND
    // The reset comes while the published pointer steps over the received frame's 380 words, and right
    // after the commit of a frame to send.
    sent = tx_frames;
    frame = make_frame(48'h02_AA_BB_CC_DD_EE, 300, 32);
    write_window(frame);
    send(with_fcs(make_frame(STATION, 1514, 33)));
    write_register(18'h025, 300);
    @(posedge cpu_clk) #1 cpu_rst = 1'b1;
    check(dut.rx_available != dut.rx_commit, "cpu_rst while the receive pointer is published");
    repeat (3) @(posedge cpu_clk);
    #1 cpu_rst = 1'b0;
    expect_sent(frame, sent, "frame committed just before cpu_rst");
    read_register(18'h022, value);
    check(value == 0, "frame being published at cpu_rst discarded");
    frame = make_frame(STATION, 66, 34);
    send(with_fcs(frame));
    expect_received(frame, "frame after cpu_rst during publication");

    // eth_rx_rst IN THE MIDDLE OF A FRAME
    fork
      send(with_fcs(make_frame(STATION, 500, 35)));
      begin
        repeat (200) @(posedge eth_rx_clk);
        #1 eth_rx_rst = 1'b1;
        repeat (20) @(posedge eth_rx_clk);
        #1 eth_rx_rst = 1'b0;
      end
    join
    repeat (20) @(posedge cpu_clk);
    read_register(18'h022, value);
    check(value == 32'h2, "frame cut by eth_rx_rst not taken, the reset reported in RX_STATUS bit 1");
    frame = make_frame(STATION, 100, 36);
    send(with_fcs(frame));
    expect_received(frame, "frame after eth_rx_rst in a frame");

    // eth_rx_rst WITH A QUEUED FRAME
    send(with_fcs(make_frame(STATION, 90, 40)));
    @(posedge eth_rx_clk) #1 eth_rx_rst = 1'b1;
    repeat (4) @(posedge cpu_clk);
    read_register(18'h022, value);
    check(value == 0, "RX_STATUS zero during eth_rx_rst");
    read_register(18'h30000, value);
    check(value == 0, "receive window zero during eth_rx_rst");
    @(posedge eth_rx_clk) #1 eth_rx_rst = 1'b0;
    write_register(18'h023, 0);
    frame = make_frame(STATION, 64, 41);
    send(with_fcs(frame));
    repeat (40) @(posedge cpu_clk);
    expect_received(frame, "frame after eth_rx_rst");

    // eth_tx_rst CUTTING A FRAME
    sent = tx_frames;
    read_register(18'h026, counts);
    transmit(make_frame(48'h02_AA_BB_CC_DD_EE, 1000, 50));
    wait (tx_rise[4] === 1'b1);
    repeat (200) @(posedge eth_tx_clk);
    #1 eth_tx_rst = 1'b1;
    repeat (3) @(posedge cpu_clk);
    read_register(18'h024, value);
    check(value == 0, "TX_STATUS zero during eth_tx_rst");
    write_register(18'h025, 100);
    @(posedge eth_tx_clk) #1 eth_tx_rst = 1'b0;
    check(tx_frames == sent + 1 && tx_bad == 1, "cut frame fails its FCS");
    tx_bad = 0;

    // The commit in the first clock after the release carries whatever the buffer holds, so only its FCS is
    // checked.
    @(negedge dut.tx_buffer_rst);
    write_register(18'h025, 60, 1'b1);
    for (int i = 0; i < 2000 && tx_frames == sent + 1; i++) @(posedge eth_tx_clk);
    check(tx_frames == sent + 2 && tx_bad == 0 && tx_last.size() == 60, "commit as the release is seen");
    read_register(18'h026, value);
    check(value[23:16] == counts[23:16] + 8'd1, "cut frame counted");
    frame = make_frame(48'h02_AA_BB_CC_DD_EE, 61, 51);
    transmit(frame);
    expect_sent(frame, sent + 2, "frame after eth_tx_rst");

    // A PHY that does not answer the poll
    phy_registers[1] = 16'h7804;
    phy_absent = 1'b1;
    @(posedge cpu_clk) #1 cpu_rst = 1'b1;
    repeat (5) @(posedge cpu_clk);
    #1 cpu_rst = 1'b0;
    repeat (2000) @(posedge cpu_clk);
    check(phy_link_up == 1'b0, "link down with no PHY answering");
    phy_absent = 1'b0;
    @(posedge cpu_clk) #1 cpu_rst = 1'b1;
    repeat (5) @(posedge cpu_clk);
    #1 cpu_rst = 1'b0;
    repeat (2000) @(posedge cpu_clk);
    check(phy_link_up == 1'b1, "link up once the PHY answers");

    if (failures == 0) $display("PASS tb_eth_mac_smoke (%0d checks)", checks);
    else               $display("FAIL tb_eth_mac_smoke (%0d of %0d checks failed)", failures, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_eth_mac_smoke: time-out");
    $finish;
  end

endmodule
