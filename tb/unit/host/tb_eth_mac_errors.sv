`timescale 1ps / 1ps

module tb_eth_mac_errors;

  localparam int CPU_HALF = 8_333;
  localparam int ETH_HALF = 4_000;
  localparam int ACK_LIMIT = 4;
  localparam int SETTLE_CYCLES = 4_200;       // cpu_clk cycles for a frame to be published or sent

  localparam logic [17:0] MAC_HIGH = 18'h020;
  localparam logic [17:0] MAC_LOW = 18'h021;
  localparam logic [17:0] RX_STATUS = 18'h022;
  localparam logic [17:0] RX_RELEASE = 18'h023;
  localparam logic [17:0] TX_STATUS = 18'h024;
  localparam logic [17:0] TX_COMMIT = 18'h025;
  localparam logic [17:0] MAC_COUNTS = 18'h026;
  localparam logic [17:0] MDIO_COMMAND = 18'h027;
  localparam logic [17:0] MDIO_POLL = 18'h028;
  localparam logic [17:0] RX_WINDOW = 18'h30000;
  localparam logic [17:0] TX_WINDOW = 18'h31000;

  localparam logic [47:0] STATION = 48'h02_4B_57_46_53_43;
  localparam logic [47:0] OTHER = 48'h02_4B_57_46_53_44;

  typedef byte unsigned bytes_t [$];

  // CLOCKS AND RESETS
  logic cpu_clk = 1'b0;
  logic eth_rx_clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic cpu_rst = 1'b1;
  logic eth_rx_rst = 1'b1;
  logic eth_tx_rst = 1'b1;

  initial forever #(CPU_HALF) cpu_clk = !cpu_clk;

  initial begin
    #1_237;
    forever #(ETH_HALF - 2) eth_rx_clk = !eth_rx_clk;
  end

  initial begin
    #2_711;
    forever #(ETH_HALF) eth_tx_clk = !eth_tx_clk;
  end

  // DEVICE
  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [17:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic [4:0]  rx_rise = '0;
  logic [4:0]  rx_fall = '0;
  logic [4:0]  tx_rise, tx_fall;
  logic        mdc, mdio_out, mdio_enable;
  logic        mdio_in;
  logic        phy_link_up;

  assign mdio_in = mdio_enable ? mdio_out : 1'b1;    // no PHY, the pull-up

  eth_mac dut (.*);

  // CHECKS
  int checks = 0;
  int failures = 0;
  string step = "start";

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s (t = %0t ps)", step, message, $time);
    end
  endtask

  // BUS
  // The request is raised after the next rising edge, or at once for an access in the current cycle
  task automatic bus_access(input logic write, input logic [17:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit at_once = 1'b0);
    int clocks;
    if (!at_once) begin
      @(posedge cpu_clk);
      #1;
    end
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    clocks = 0;
    do begin
      @(posedge cpu_clk);
      clocks++;
    end while (!bus_acknowledge && clocks < ACK_LIMIT);
    check(bus_acknowledge === 1'b1, $sformatf("access to 0x%05h acknowledged", address));
    read_data = bus_read_data;
    #1;
    bus_request = 1'b0;
  endtask

  task automatic write_register(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data);
    bus_access(1'b0, address, data, data);
  endtask

  task automatic wait_cpu(input int cycles);
    repeat (cycles) @(posedge cpu_clk);
  endtask

  // RECEIVE LINE
  // One byte a clock, set just after the rising edge as the IDDRX1F outputs change. RX_ER is a low rx_fall[4]
  // under a high rx_rise[4].
  task automatic send_line(input bytes_t line, input int error_at = -1);
    foreach (line[i]) begin
      @(posedge eth_rx_clk);
      #1;
      rx_rise = {1'b1, line[i][3:0]};
      rx_fall = {i != error_at, line[i][7:4]};
    end
    @(posedge eth_rx_clk);
    #1;
    rx_rise = '0;
    rx_fall = '0;
    repeat (12) @(posedge eth_rx_clk);
  endtask

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Destination, source, a tag in the type field and the payload, with its FCS
  function automatic bytes_t frame(input logic [47:0] destination, input int tag, input int length);
    bytes_t data;
    logic [31:0] fcs;
    for (int i = 5; i >= 0; i--) data.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) data.push_back(OTHER[8*i +: 8]);
    data.push_back(8'(tag >> 8));
    data.push_back(8'(tag));
    while (data.size() < length - 4) data.push_back(8'(data.size() * 7 + tag));
    fcs = crc32(data);
    for (int i = 0; i < 4; i++) data.push_back(fcs[8*i +: 8]);
    return data;
  endfunction

  function automatic bytes_t with_preamble(input bytes_t preamble, input bytes_t data);
    bytes_t line;
    line = preamble;
    foreach (data[i]) line.push_back(data[i]);
    return line;
  endfunction

  // Reads the waiting frame, checks its length and tag and releases it
  task automatic expect_frame(input int tag, input int length);
    logic [31:0] status, word;
    wait_cpu(SETTLE_CYCLES);
    read_register(RX_STATUS, status);
    check(status[0] && status[26:16] == 11'(length - 4),
          $sformatf("frame %0d waiting with %0d bytes, RX_STATUS 0x%08h", tag, length - 4, status));
    read_register(RX_WINDOW + 3, word);
    check(word[15:0] == {8'(tag), 8'(tag >> 8)}, $sformatf("frame %0d read back with tag word 0x%08h", tag, word));
    write_register(RX_RELEASE, 32'd0);
  endtask

  task automatic expect_no_frame(input string what);
    logic [31:0] status;
    wait_cpu(SETTLE_CYCLES);
    read_register(RX_STATUS, status);
    check(!status[0], $sformatf("%s not taken, RX_STATUS 0x%08h", what, status));
  endtask

  // TRANSMIT LINE
  int tx_frames = 0;
  int tx_last_length = 0;
  int tx_bytes = 0;

  always @(negedge eth_tx_clk)
    if (tx_rise[4]) tx_bytes++;
    else if (tx_bytes != 0) begin
      tx_frames++;
      tx_last_length = tx_bytes;
      tx_bytes = 0;
    end

  // MDIO LINE
  // Frames driven by the master, taken on the rising MDC edges while it drives
  int          mdio_frames = 0;
  logic [63:0] mdio_last = '0;
  logic [63:0] mdio_shift = '0;
  int          mdio_bits = 0;

  always @(posedge mdc)
    if (mdio_enable) begin
      mdio_shift = {mdio_shift[62:0], mdio_out};
      mdio_bits++;
      if (mdio_bits == 64) begin
        mdio_frames++;
        mdio_last = mdio_shift;
      end
    end else begin
      mdio_bits = 0;
    end

  // STEPS
  logic [31:0] counts_before, counts_after, status, word;
  int          refused_lengths [4] = '{0, 13, 1515, 2047};

  initial begin
    #200_000;
    eth_rx_rst = 1'b0;
    eth_tx_rst = 1'b0;
    #100_000;
    cpu_rst = 1'b0;
    write_register(MAC_HIGH, {16'b0, STATION[47:32]});
    write_register(MAC_LOW, STATION[31:0]);
    write_register(MDIO_POLL, 32'h005);
    read_register(MAC_COUNTS, counts_before);

    // Frame starts
    step = "SFD without preamble";
    send_line(with_preamble('{8'hD5}, frame(STATION, 1, 64)));
    expect_frame(1, 64);

    step = "short preamble";
    send_line(with_preamble('{8'h55, 8'h55, 8'hD5}, frame(STATION, 2, 100)));
    expect_frame(2, 100);

    step = "first byte neither preamble nor SFD";
    send_line(with_preamble('{8'h5D, 8'h55, 8'h55, 8'hD5}, frame(STATION, 3, 64)));
    expect_no_frame("frame after 0x5D");

    step = "preamble broken";
    send_line(with_preamble('{8'h55, 8'h55, 8'h54, 8'h55, 8'hD5}, frame(STATION, 4, 64)));
    expect_no_frame("frame after a broken preamble");

    step = "carrier ends in the preamble";
    send_line('{8'h55, 8'h55, 8'h55});
    send_line(with_preamble('{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5}, frame(STATION, 5, 70)));
    expect_frame(5, 70);

    // Errors in frames for another station are not counted
    step = "errors for another station";
    send_line(with_preamble('{8'h55, 8'hD5}, frame(OTHER, 6, 64)), 30);
    send_line(with_preamble('{8'h55, 8'hD5}, frame(OTHER, 7, 40)));
    begin
      bytes_t bad;
      bad = frame(OTHER, 8, 64);
      bad[20] ^= 8'h01;
      send_line(with_preamble('{8'h55, 8'hD5}, bad));
    end
    expect_no_frame("errored frames for another station");
    read_register(MAC_COUNTS, counts_after);
    check(counts_after == counts_before, $sformatf("MAC_COUNTS 0x%08h, 0x%08h before", counts_after, counts_before));

    // TX_COMMIT outside 14 to 1,514 bytes
    step = "commit lengths";
    for (int i = 0; i < 4; i++) write_register(TX_WINDOW + i, 32'h0100_0000 * i + 32'h00FF_FFFF);
    foreach (refused_lengths[i]) begin
      write_register(TX_COMMIT, refused_lengths[i]);
      wait_cpu(200);
      read_register(TX_STATUS, status);
      check(status[0], $sformatf("TX_STATUS 0x%08h after a refused commit of %0d bytes", status, refused_lengths[i]));
    end
    wait_cpu(SETTLE_CYCLES);
    check(tx_frames == 0, $sformatf("%0d frames sent after refused commits", tx_frames));
    write_register(TX_COMMIT, 14);
    wait_cpu(SETTLE_CYCLES);
    check(tx_frames == 1 && tx_last_length == 72, $sformatf("%0d frames, the last %0d bytes with preamble",
                                                             tx_frames, tx_last_length));

    // MDIO_COMMAND while busy
    step = "MDIO command while busy";
    wait_cpu(2 * 64 * 24);
    mdio_frames = 0;
    write_register(MDIO_COMMAND, {5'd0, 1'b1, 5'd5, 5'd4, 16'h0A0A});
    read_register(MDIO_COMMAND, word);
    check(word[31], "busy after the command");
    write_register(MDIO_COMMAND, {5'd0, 1'b1, 5'd5, 5'd4, 16'h0B0B});
    wait_cpu(3 * 64 * 24);
    read_register(MDIO_COMMAND, word);
    check(!word[31], "idle after the command");
    check(mdio_frames == 1 && mdio_last[15:0] == 16'h0A0A,
          $sformatf("%0d frames on MDIO, the last with data 0x%04h", mdio_frames, mdio_last[15:0]));

    // eth_rx_rst raised with the first byte of a frame, then a read in the first cycle after its release
    step = "eth_rx_rst at a frame start";
    fork
      send_line(with_preamble('{8'h55, 8'h55, 8'h55, 8'hD5}, frame(STATION, 9, 64)));
      begin
        @(posedge eth_rx_clk);
        #2;
        eth_rx_rst = 1'b1;
        repeat (20) @(posedge eth_rx_clk);
        #2;
        eth_rx_rst = 1'b0;
        @(negedge dut.rx_buffer_rst);
        #1;
        check(!dut.rx_buffer_rst, "receive buffer released");
        bus_access(1'b0, RX_STATUS, 32'd0, status, 1'b1);
      end
    join
    check(status[1:0] == 2'b10, $sformatf("RX_STATUS 0x%08h after the reset, reset seen and no frame", status));
    expect_no_frame("frame cut by eth_rx_rst");
    write_register(RX_RELEASE, 32'd0);
    read_register(RX_STATUS, status);
    check(status[1:0] == 2'b00, $sformatf("RX_STATUS 0x%08h after RX_RELEASE", status));
    send_line(with_preamble('{8'h55, 8'hD5}, frame(STATION, 10, 80)));
    expect_frame(10, 80);

    // eth_rx_rst while a receive window read is in flight
    step = "eth_rx_rst during a window read";
    send_line(with_preamble('{8'h55, 8'hD5}, frame(STATION, 11, 64)));
    wait_cpu(SETTLE_CYCLES);
    fork
      read_register(RX_WINDOW + 3, word);
      begin
        @(posedge cpu_clk);
        #2;
        eth_rx_rst = 1'b1;
      end
    join
    $display("window read cut by eth_rx_rst: 0x%08h", word);
    check(word[15:0] == {8'd11, 8'd0} || word == 32'd0,
          $sformatf("window read cut by eth_rx_rst gives 0x%08h, the frame's word or zero", word));
    read_register(RX_STATUS, status);
    check(status[0] == 1'b0, $sformatf("RX_STATUS 0x%08h during eth_rx_rst", status));
    read_register(RX_WINDOW + 3, word);
    check(word == 32'd0, $sformatf("window reads 0x%08h during eth_rx_rst", word));
    #100_000;
    eth_rx_rst = 1'b0;
    expect_no_frame("frame queued before eth_rx_rst");
    write_register(RX_RELEASE, 32'd0);
    send_line(with_preamble('{8'h55, 8'hD5}, frame(STATION, 12, 64)));
    expect_frame(12, 64);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("PASS tb_eth_mac_errors");
    else $display("FAIL tb_eth_mac_errors");
    $finish;
  end

  initial begin
    #50_000_000_000;
    $display("FAIL tb_eth_mac_errors: time-out");
    $finish;
  end

endmodule
