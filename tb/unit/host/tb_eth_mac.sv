`timescale 1ps / 1ps

typedef byte unsigned bytes_t [$];

class RxItem;
  bytes_t data;                 // destination to FCS
  int     tag;
  int     error_at = -1;        // byte of the frame sent with RX_ER, -1 none
  bit     false_carrier;        // 16 cycles of RX_ER without RX_DV instead of a frame
  int     gap = 12;             // idle cycles after the frame
endclass

class TxCapture;
  bytes_t data;                 // preamble to FCS as seen on the wire
  int     gap;                  // idle cycles before the frame
  bit     reset_seen;           // eth_tx_rst asserted while it was sent
endclass

module tb_eth_mac;

  localparam int CPU_HALF = 8_333;
  localparam int TX_HALF = 4_000;
  localparam int RX_HALF_DEFAULT = 3_998;      // PHY clock 500 ppm fast against the local 125 MHz
  localparam int ACK_LIMIT = 4;
  localparam int BUFFER_BYTES = 4_096;

  // REGISTERS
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
  localparam logic [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [4:0]  PHY_ADDRESS = 5'd5;

  // CLOCKS AND RESETS
  int  rx_half = RX_HALF_DEFAULT;
  logic cpu_clk = 1'b0;
  logic eth_rx_clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic cpu_rst = 1'b1;
  logic eth_rx_rst = 1'b1;
  logic eth_tx_rst = 1'b1;
  bit   tx_clock_run = 1'b1;

  initial forever #(CPU_HALF) cpu_clk = !cpu_clk;

  bit rx_clock_run = 1'b1;

  initial begin
    #1_237;
    forever begin
      #(rx_half);
      if (rx_clock_run || eth_rx_clk) eth_rx_clk = !eth_rx_clk;
    end
  end

  // Either Ethernet clock can be held low, the transmit one to keep published frames in the buffer.
  initial begin
    #2_711;
    forever begin
      #(TX_HALF);
      if (tx_clock_run || eth_tx_clk) eth_tx_clk = !eth_tx_clk;
    end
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
  logic        mdc, mdio_out, mdio_enable, mdio_in;
  logic        phy_link_up;

  eth_mac dut (.*);

  mdio_phy #(.ADDRESS(PHY_ADDRESS)) phy (.mdc(mdc), .mac_out(mdio_out), .mac_enable(mdio_enable), .mdio(mdio_in));

  // CHECKS
  int    checks = 0;
  int    errors = 0;
  int    case_checks = 0;
  int    case_errors = 0;
  string case_name = "start";

  function automatic void check(input bit condition, input string message);
    checks++;
    case_checks++;
    if (!condition) begin
      errors++;
      case_errors++;
      $display("FAIL %s: %s (t = %0t ps)", case_name, message, $time);
    end
  endfunction

  // Faults seen cycle by cycle are counted and checked once per case.
  int line_faults = 0;

  function automatic void line_fault(input string message);
    if (line_faults < 5) $display("FAIL %s: %s (t = %0t ps)", case_name, message, $time);
    line_faults++;
  endfunction

  task automatic begin_case(input string name);
    case_name = name;
    case_checks = 0;
    case_errors = 0;
  endtask

  task automatic end_case;
    check(line_faults == 0, $sformatf("%0d faults on the transmit line or the bus", line_faults));
    line_faults = 0;
    $display("case %-22s checks %5d  errors %0d", case_name, case_checks, case_errors);
  endtask

  // FRAMES
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bytes_t append_fcs(input bytes_t data);
    logic [31:0] fcs = crc32(data);
    bytes_t result = data;
    for (int i = 0; i < 4; i++) result.push_back(fcs[8*i +: 8]);
    return result;
  endfunction

  function automatic bit fcs_good(input bytes_t data);
    bytes_t body = data;
    logic [31:0] fcs;
    if (data.size() < 4) return 1'b0;
    for (int i = 0; i < 4; i++) fcs[8*i +: 8] = body[data.size() - 4 + i];
    body = body[0 : data.size() - 5];
    return crc32(body) == fcs;
  endfunction

  int next_tag = 32'h1000;

  // Frame of total_bytes with FCS, the tag in bytes 14 to 17 and random payload after it.
  function automatic bytes_t make_frame(input logic [47:0] destination, input int total_bytes, input int tag);
    bytes_t data;
    for (int i = 0; i < 6; i++) data.push_back(destination[8*(5 - i) +: 8]);
    for (int i = 0; i < 6; i++) data.push_back(8'h10 + 8'(i));
    data.push_back(8'h88);
    data.push_back(8'hB5);
    for (int i = 0; i < 4; i++) data.push_back(tag[8*(3 - i) +: 8]);
    while (data.size() < total_bytes - 4) data.push_back(8'($urandom));
    return append_fcs(data);
  endfunction

  function automatic bytes_t strip_fcs(input bytes_t data);
    return data[0 : data.size() - 5];
  endfunction

  function automatic int tag_of(input bytes_t data);
    return data.size() >= 18 ? {data[14], data[15], data[16], data[17]} : -1;
  endfunction

  function automatic string first_difference(input bytes_t seen, input bytes_t expected);
    if (seen.size() != expected.size())
      return $sformatf("length %0d, expected %0d", seen.size(), expected.size());
    foreach (seen[i])
      if (seen[i] != expected[i])
        return $sformatf("byte %0d is %02x, expected %02x", i, seen[i], expected[i]);
    return "";
  endfunction

  // REGISTER BUS MASTER
  // Flop-like master: it drives 1 ps after a rising edge and samples at the falling edge, so the slave sees the
  // request still high at the edge on which the acknowledge is taken.
  int access_gap = 1;
  int slowest_acknowledge = 0;

  task automatic bus_access(input bit write, input logic [17:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int clocks = 0;
    bus_request = 1'b1;
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
    do begin
      @(negedge cpu_clk);
      clocks++;
    end while (bus_acknowledge !== 1'b1 && clocks < 2_000);
    read_data = bus_read_data;
    if (clocks > slowest_acknowledge) slowest_acknowledge = clocks;
    if (clocks > ACK_LIMIT)
      line_fault($sformatf("%s of %05x acknowledged after %0d clocks", write ? "write" : "read", address, clocks));
    if (bus_acknowledge !== 1'b1) $fatal(1, "no acknowledge for %05x", address);
    @(posedge cpu_clk);
    #1;
    bus_request = 1'b0;
    bus_write = 1'b0;
    bus_write_data = 'x;
    repeat (access_gap) begin
      @(negedge cpu_clk);
      if (bus_acknowledge !== 1'b0) line_fault($sformatf("acknowledge of %05x longer than one clock", address));
      @(posedge cpu_clk);
      #1;
    end
  endtask

  task automatic write_register(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data);
    bus_access(1'b0, address, 'x, data);
    if ($isunknown(data)) line_fault($sformatf("read of %05x has unknown bits: %08x", address, data));
  endtask

  task automatic wait_cpu(input int cycles);
    repeat (cycles) @(posedge cpu_clk);
    #1;
  endtask

  // Spurious acknowledge
  always @(negedge cpu_clk)
    if (!cpu_rst && !bus_request && bus_acknowledge === 1'b1) line_fault("acknowledge without a request");

  // RGMII RECEIVE DRIVER
  // rx_rise and rx_fall change just after the rising edge, as the IDDRX1F outputs do.
  RxItem rx_pending [$];
  bit    rx_busy = 1'b0;
  int    rx_tag = -1;
  int    rx_byte = 0;                           // byte on the wire, 0 the first preamble byte

  initial begin
    RxItem item;
    bytes_t line;
    forever begin
      @(posedge eth_rx_clk);
      #1;
      if (rx_pending.size() == 0) begin
        rx_rise = '0;
        rx_fall = '0;
        rx_busy = 1'b0;
        continue;
      end
      rx_busy = 1'b1;
      item = rx_pending.pop_front();
      if (item.false_carrier) begin
        for (int i = 0; i < 16; i++) begin
          if (i > 0) begin
            @(posedge eth_rx_clk);
            #1;
          end
          rx_rise = {1'b0, 4'hE};
          rx_fall = {1'b1, 4'h0};
        end
        item.data = {};
      end
      line = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
      for (int i = 0; i < item.data.size(); i++) line.push_back(item.data[i]);
      rx_tag = item.tag;
      if (item.false_carrier) line = {};
      foreach (line[i]) begin
        if (i > 0) begin
          @(posedge eth_rx_clk);
          #1;
        end
        rx_byte = i;
        rx_rise = {1'b1, line[i][3:0]};
        rx_fall = {(i - 8 == item.error_at) ? 1'b0 : 1'b1, line[i][7:4]};
      end
      repeat (item.gap) begin
        @(posedge eth_rx_clk);
        #1;
        rx_rise = '0;
        rx_fall = '0;
        rx_tag = -1;
      end
    end
  end

  task automatic rx_send(input bytes_t data, input int error_at = -1, input int gap = 12);
    RxItem item = new;
    item.data = data;
    item.tag = tag_of(data);
    item.error_at = error_at;
    item.gap = gap;
    rx_pending.push_back(item);
  endtask

  task automatic rx_send_false_carrier;
    RxItem item = new;
    item.false_carrier = 1'b1;
    item.tag = -1;
    rx_pending.push_back(item);
  endtask

  // The published pointer steps one code per clock, so a buffer's worth of frames can take about 4,100 cpu_clk
  // cycles to reach the cpu side after the wire goes idle.
  localparam int RX_SETTLE = 4_200;

  task automatic rx_wait_idle;
    do @(posedge eth_rx_clk); while (rx_busy || rx_pending.size() != 0);
    wait_cpu(RX_SETTLE);
  endtask

  // RECEIVE SCOREBOARD
  // Expected frames in order, without FCS. A frame that may be dropped for room is skipped if it does not come.
  bytes_t rx_expected [$];
  bit     rx_may_drop [$];
  int     rx_received = 0;
  int     rx_skipped = 0;

  task automatic rx_expect(input bytes_t frame, input bit may_drop = 1'b0);
    rx_expected.push_back(strip_fcs(frame));
    rx_may_drop.push_back(may_drop);
  endtask

  task automatic host_receive(output bit got, output bytes_t frame);
    logic [31:0] status, word;
    int length;
    frame = {};
    read_register(RX_STATUS, status);
    got = status[0];
    if (!got) begin
      check((status & ~32'h2) == 0, $sformatf("RX_STATUS %08x with no frame waiting", status));
      return;
    end
    length = int'(status[26:16]);
    for (int w = 0; w < (length + 3) / 4; w++) begin
      read_register(RX_WINDOW + 18'(w), word);
      for (int b = 0; b < 4; b++)
        if (4 * w + b < length) frame.push_back(word[8*b +: 8]);
    end
    write_register(RX_RELEASE, 32'h0);
  endtask

  task automatic rx_match(input bytes_t frame);
    bit matched = 1'b0;
    rx_received++;
    while (rx_expected.size() != 0) begin
      bytes_t expected = rx_expected.pop_front();
      bit may_drop = rx_may_drop.pop_front();
      if (tag_of(expected) == tag_of(frame)) begin
        check(first_difference(frame, expected) == "",
              $sformatf("received frame %0x: %s", tag_of(frame), first_difference(frame, expected)));
        matched = 1'b1;
        break;
      end
      if (!may_drop) check(1'b0, $sformatf("frame %0x missing, frame %0x came instead", tag_of(expected),
                                           tag_of(frame)));
      else rx_skipped++;
    end
    if (!matched) check(1'b0, $sformatf("unexpected frame %0x of %0d bytes", tag_of(frame), frame.size()));
  endtask

  // Receives until the wire is idle and RX_STATUS has stayed clear for RX_SETTLE cycles.
  task automatic rx_drain;
    bit got;
    bytes_t frame;
    longint quiet_since = longint'($time);
    while (rx_busy || rx_pending.size() != 0 || longint'($time) - quiet_since < RX_SETTLE * 2 * CPU_HALF) begin
      host_receive(got, frame);
      if (got) begin
        rx_match(frame);
        quiet_since = longint'($time);
      end else begin
        if (rx_busy || rx_pending.size() != 0) quiet_since = longint'($time);
        wait_cpu(40);
      end
    end
    while (rx_expected.size() != 0) begin
      bytes_t expected = rx_expected.pop_front();
      if (rx_may_drop.pop_front()) rx_skipped++;
      else check(1'b0, $sformatf("frame %0x never received", tag_of(expected)));
    end
  endtask

  // RGMII TRANSMIT MONITOR
  // Sampled at the falling edge, where the ODDRX1F inputs launched at the rising edge are stable.
  TxCapture tx_captured [$];
  TxCapture tx_current;
  bit       tx_active = 1'b0;
  int       tx_idle = 1_000;
  bit       tx_reset_seen = 1'b0;
  int       tx_reset_cycles = 0;

  always @(negedge eth_tx_clk) begin
    logic enable;
    enable = tx_rise[4];
    tx_reset_cycles = eth_tx_rst ? tx_reset_cycles + 1 : 0;
    if ($isunknown({tx_rise[4], tx_fall[4]})) line_fault("unknown transmit enable");
    else if (tx_fall[4] !== tx_rise[4]) line_fault("TX_ER asserted");
    if (tx_reset_cycles > 2 && enable) line_fault("transmit enable high during eth_tx_rst");

    if (enable) begin
      if (!tx_active) begin
        tx_current = new;
        tx_current.gap = tx_idle;
        tx_current.reset_seen = 1'b0;
        tx_active = 1'b1;
      end
      tx_current.data.push_back({tx_fall[3:0], tx_rise[3:0]});
      if (eth_tx_rst) tx_current.reset_seen = 1'b1;
    end else if (tx_active) begin
      tx_active = 1'b0;
      if (eth_tx_rst) tx_current.reset_seen = 1'b1;
      tx_captured.push_back(tx_current);
      tx_idle = 1;
    end else if (tx_idle < 1_000) tx_idle++;
  end

  // Waits for the next frame on the wire and returns it without preamble and SFD.
  task automatic tx_next(output TxCapture capture, output bytes_t frame, input int timeout = 200_000);
    int clocks = 0;
    while (tx_captured.size() == 0 && clocks < timeout) begin
      @(posedge cpu_clk);
      clocks++;
    end
    #1;
    frame = {};
    if (tx_captured.size() == 0) begin
      capture = null;
      return;
    end
    capture = tx_captured.pop_front();
    for (int i = 8; i < capture.data.size(); i++) frame.push_back(capture.data[i]);
  endtask

  function automatic bit preamble_good(input TxCapture capture);
    if (capture.data.size() < 8) return 1'b0;
    for (int i = 0; i < 7; i++) if (capture.data[i] != 8'h55) return 1'b0;
    return capture.data[7] == 8'hD5;
  endfunction

  // The frame as the host wrote it, compared with what left: padding to 60, FCS, preamble and gap.
  task automatic tx_expect(input bytes_t written);
    TxCapture capture;
    bytes_t frame;
    int length = written.size() < 60 ? 60 : written.size();
    tx_next(capture, frame);
    if (capture == null) begin
      check(1'b0, $sformatf("no frame on the wire for a commit of %0d bytes", written.size()));
      return;
    end
    check(preamble_good(capture), "preamble or SFD wrong");
    check(capture.gap >= 12, $sformatf("gap of %0d cycles before a frame", capture.gap));
    check(frame.size() == length + 4, $sformatf("frame of %0d bytes on the wire for a commit of %0d, expected %0d",
                                                frame.size(), written.size(), length + 4));
    check(fcs_good(frame), $sformatf("bad FCS on a frame of %0d bytes", written.size()));
    if (frame.size() >= written.size())
      check(first_difference(bytes_t'(frame[0 : written.size() - 1]), written) == "",
            $sformatf("frame of %0d bytes: %s", written.size(),
                      first_difference(bytes_t'(frame[0 : written.size() - 1]), written)));
  endtask

  task automatic tx_wait_idle;
    int quiet = 0;
    while (quiet < 200) begin
      @(posedge eth_tx_clk);
      quiet = tx_active ? 0 : quiet + 1;
    end
    wait_cpu(1);
  endtask

  // HOST TRANSMIT
  task automatic tx_write(input bytes_t data);
    logic [31:0] word;
    for (int w = 0; w < (data.size() + 3) / 4; w++) begin
      word = '0;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < data.size()) word[8*b +: 8] = data[4 * w + b];
      write_register(TX_WINDOW + 18'(w), word);
    end
  endtask

  task automatic tx_wait_room(input int limit = 100_000);
    logic [31:0] status;
    int tries = 0;
    do begin
      read_register(TX_STATUS, status);
      tries++;
    end while (!status[0] && tries < limit);
    check(status[0], "TX_STATUS never showed room");
  endtask

  task automatic host_transmit(input bytes_t data);
    tx_wait_room();
    tx_write(data);
    write_register(TX_COMMIT, 32'(data.size()));
  endtask

  function automatic bytes_t random_bytes(input int length, input int tag);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(8'($urandom));
    if (length >= 18) for (int i = 0; i < 4; i++) data[14 + i] = tag[8*(3 - i) +: 8];
    return data;
  endfunction

  // COUNTERS
  logic [31:0] counts_before;

  task automatic counts_mark;
    read_register(MAC_COUNTS, counts_before);
  endtask

  // Checks the change of each MAC_COUNTS field since counts_mark: full, FCS, cut, length or RX_ER.
  task automatic counts_check(input int full, input int fcs, input int cut, input int dropped);
    logic [31:0] now;
    int seen [4];
    int expected [4] = '{full, fcs, cut, dropped};
    string names [4] = '{"buffer full", "bad FCS", "transmit cut", "runt, long or RX_ER"};
    read_register(MAC_COUNTS, now);
    for (int f = 0; f < 4; f++) begin
      seen[f] = int'(8'(now[8*f +: 8] - counts_before[8*f +: 8]));
      check(seen[f] == expected[f] % 256, $sformatf("MAC_COUNTS %s rose by %0d, expected %0d", names[f], seen[f],
                                                    expected[f]));
    end
    counts_before = now;
  endtask

  // MDIO TIMING
  longint last_mdc_rise = 0;
  longint last_mdc_fall = 0;
  longint last_mdio_change = 0;
  longint shortest_mdc_period = 1_000_000;
  longint shortest_mdc_high = 1_000_000;
  longint shortest_mdc_low = 1_000_000;
  int     mdio_setup_faults = 0;
  int     mdio_hold_faults = 0;

  always @(posedge mdc) begin
    longint now;
    now = longint'($time);
    if (last_mdc_rise != 0 && now - last_mdc_rise < shortest_mdc_period) shortest_mdc_period = now - last_mdc_rise;
    if (last_mdc_fall != 0 && now - last_mdc_fall < shortest_mdc_low) shortest_mdc_low = now - last_mdc_fall;
    if (mdio_enable && now - last_mdio_change < 10_000) mdio_setup_faults++;
    last_mdc_rise = now;
  end

  always @(negedge mdc) begin
    longint now;
    now = longint'($time);
    if (last_mdc_rise != 0 && now - last_mdc_rise < shortest_mdc_high) shortest_mdc_high = now - last_mdc_rise;
    last_mdc_fall = now;
  end

  always @(mdio_out or mdio_enable) begin
    longint now;
    now = longint'($time);
    if (mdio_enable && now - last_mdc_rise < 10_000 && last_mdc_rise != 0) mdio_hold_faults++;
    last_mdio_change = now;
  end

  // CASES
  `include "tb_eth_mac_cases.svh"

  initial begin
    int seed;
    if ($value$plusargs("rx_half=%d", rx_half)) ;
    if ($value$plusargs("mdio_delay=%d", phy.output_delay)) ;
    if ($value$plusargs("access_gap=%d", access_gap)) ;
    $display("tb_eth_mac: eth_rx_clk half period %0d ps, PHY MDIO delay %0d ps, %0d idle clocks between accesses",
             rx_half, phy.output_delay, access_gap);
    run_cases();
    $display("tb_eth_mac: slowest acknowledge %0d clocks", slowest_acknowledge);
    $display("tb_eth_mac: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS tb_eth_mac");
    else $display("FAIL tb_eth_mac");
    $finish;
  end

  initial begin
    #400_000_000_000;
    $display("FAIL tb_eth_mac: time-out in case %s", case_name);
    $finish;
  end

endmodule
