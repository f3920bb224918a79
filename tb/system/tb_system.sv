// System testbench: combiner_top with the shipping firmware on its CPU, reached over RGMII by a host model.
`timescale 1ns / 1fs

module tb_system;

  import tb_link_pkg::*;
  import tb_register_pkg::*;
  import tb_net_pkg::*;

  localparam int ANTENNAS = 6;
  localparam int FRAME = 192;

  // DEVICE PINS
  logic        ref_clk_p = 1'b0;
  logic        pps = 1'b0;
  logic [5:0]  link_clk_p;
  logic [17:0] link_data_p = '0;
  logic [2:0]  beam_data_p, aux_data_p;
  logic        beam_clk_p, aux_clk_p;
  logic        eth_rxc = 1'b0;
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd = '0;
  logic        eth_txc, eth_tx_ctl;
  logic [3:0]  eth_txd;
  logic        eth_mdc;
  wire         eth_mdio;
  wire         program_n;
  logic        flash_csn, flash_mosi;
  wire         flash_miso;

  pullup (eth_mdio);
  pullup (program_n);

  combiner_top #(.FIRMWARE(`FIRMWARE_HEX)) dut (.*);

  always #5.0 ref_clk_p = ~ref_clk_p;

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;
  string case_name;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("%t pass: %s", $realtime, message);
      $fflush;
    end else begin
      failed++;
      $display("%t FAIL: %s", $realtime, message);
      $fflush;
    end
  endtask

  task automatic note(input string message);
    $display("%t note: %s", $realtime, message);
    $fflush;
  endtask

  // ============================================================================================================
  // DIGITIZER LINKS
  // ============================================================================================================
  // The link models give the bits that an IDDRX1F would take; they are put back on the pins so that the device's
  // own DELAYF and IDDRX1F cells see a clean eye to train on.
  real pps_time = 0.5e9;
  int  first_count;
  bit  running [ANTENNAS] = '{default: 1'b1};
  bit  resync [ANTENNAS] = '{default: 1'b0};
  logic [5:0] source_q [ANTENNAS];
  logic [2:0] source_cflag [ANTENNAS];
  int  sent_count [ANTENNAS];
  bit  sent_valid [ANTENNAS];
  int  restarts [ANTENNAS];
  int  offset_ppm [ANTENNAS] = '{-75, -45, -15, 15, 45, 75};   // digitizer clocks, a case may change them
  string vector_dir;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_link
    logic link_clk;

    link_source #(.ANTENNA(a)) source (
      .pps_time(pps_time), .first_count(first_count), .offset_ppm(offset_ppm[a]), .running(running[a]),
      .stall(1'b0), .resync(resync[a]), .error_rate(0), .eye_window(1'b0),
      .delay_loadn(3'b111), .delay_move(3'b000), .delay_direction(3'b000), .delay_cflag(source_cflag[a]),
      .link_clk(link_clk), .link_q(source_q[a]),
      .sent_count(sent_count[a]), .sent_valid(sent_valid[a]), .restarts(restarts[a]));

    assign link_clk_p[a] = link_clk;

    // A word is taken on the falling edge, its first bits go out there for the next rising edge and its second
    // bits on that rising edge, so each change sits half a clock from the edge that samples it.
    logic [5:0] word;

    always @(negedge link_clk) begin
      word = source_q[a];
      for (int lane = 0; lane < 3; lane++) link_data_p[3 * a + lane] <= word[2 * lane];
    end

    always @(posedge link_clk)
      for (int lane = 0; lane < 3; lane++) link_data_p[3 * a + lane] <= word[2 * lane + 1];
  end

  task automatic send_pps(input realtime at);
    pps_time = at;
    for (int a = 0; a < ANTENNAS; a++) resync[a] = 1'b1;
    #(at - $realtime);
    pps = 1'b1;
    #2us;
    for (int a = 0; a < ANTENNAS; a++) resync[a] = 1'b0;
    pps = 1'b0;
  endtask

  // ============================================================================================================
  // MODEL VECTORS
  // ============================================================================================================
  localparam int STAMP_FIELDS = 4 + ANTENNAS;
  string       parameter_names [$];
  longint      parameter_values [$];
  logic [17:0] weight_rows [ANTENNAS * 1024];
  int          xspec_first;
  logic [71:0] xspec_expected [$];
  int          stamp_values [$];

  function automatic longint param(input string name);
    foreach (parameter_names[i]) if (parameter_names[i] == name) return parameter_values[i];
    $fatal(1, "params.txt has no '%s'", name);
    return 0;
  endfunction

  function automatic int open_vector(input string name);
    int file = $fopen({vector_dir, "/", name}, "r");
    if (file == 0) $fatal(1, "vector file %s/%s is missing", vector_dir, name);
    return file;
  endfunction

  task automatic read_vectors();
    int          file;
    int          line_number;
    string       name;
    string       line;
    longint      value;
    int          integration, antenna, channel;
    logic [35:0] real_part, imag_part;
    int          fields [10];

    file = open_vector("params.txt");
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d", name, value) != 2) $fatal(1, "params.txt: unparsed line '%s'", line);
      parameter_names.push_back(name);
      parameter_values.push_back(value);
    end
    $fclose(file);

    file = open_vector("weights.hex");
    line_number = 0;
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if (line_number >= ANTENNAS * 1024 || $sscanf(line, "%h", weight_rows[line_number]) != 1)
        $fatal(1, "weights.hex: unparsed or extra line %0d", line_number + 1);
      line_number++;
    end
    $fclose(file);
    if (line_number != ANTENNAS * 1024) $fatal(1, "weights.hex: %0d lines", line_number);

    file = open_vector("xspec.hex");
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%h %h %h %h %h", integration, antenna, channel, real_part, imag_part) != 5)
        $fatal(1, "xspec.hex: unparsed line '%s'", line);
      if (xspec_expected.size() == 0) xspec_first = integration;
      xspec_expected.push_back({real_part, imag_part});
    end
    $fclose(file);

    file = open_vector("stamps.txt");
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4],
                  fields[5], fields[6], fields[7], fields[8], fields[9]) != STAMP_FIELDS)
        $fatal(1, "stamps.txt: unparsed line '%s'", line);
      for (int i = 0; i < STAMP_FIELDS; i++) stamp_values.push_back(fields[i]);
    end
    $fclose(file);
    if (stamp_values.size() == 0 || xspec_expected.size() != stamp_values.size() / STAMP_FIELDS * ANTENNAS * 256)
      $fatal(1, "stamps.txt and xspec.hex disagree");
    first_count = int'(param("first_count"));
  endtask

  // Model integration whose first frame and length match a stamp, or -1
  function automatic int model_integration(input int first_frame, input int frames);
    for (int i = 0; i < stamp_values.size() / STAMP_FIELDS; i++)
      if (stamp_values[STAMP_FIELDS * i + 1] == first_frame && stamp_values[STAMP_FIELDS * i + 2] == frames)
        return i;
    return -1;
  endfunction

  // ============================================================================================================
  // PHY
  // ============================================================================================================
  // Receive data changes 2 ns ahead of each RXC edge, as from a PHY with its internal clock delay on. RXC stops
  // while rxc_running is clear, as with the cable pulled.
  logic [8:0] rx_queue [$];                  // {RX_DV, data}
  bit         rxc_running = 1'b1;

  initial forever begin
    logic [7:0] value;
    logic valid;
    if (!rxc_running) begin
      eth_rxc = 1'b0;
      wait (rxc_running);
    end
    {valid, value} = rx_queue.size() != 0 ? rx_queue.pop_front() : 9'h000;
    {eth_rx_ctl, eth_rxd} = {valid, value[3:0]};
    #2 eth_rxc = 1'b1;
    #2 {eth_rx_ctl, eth_rxd} = {valid, value[7:4]};
    #2 eth_rxc = 1'b0;
    #2;
  end

  task automatic send_frame(input bytes_t payload);
    bytes_t frame = payload;
    logic [31:0] crc;
    while (frame.size() < 60) frame.push_back(8'h00);
    crc = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(crc[8 * i +: 8]);
    for (int i = 0; i < 7; i++) rx_queue.push_back(9'h155);
    rx_queue.push_back(9'h1D5);
    foreach (frame[i]) rx_queue.push_back({1'b1, frame[i]});
    for (int i = 0; i < 12; i++) rx_queue.push_back(9'h000);
  endtask

  // Transmit frames are checked for preamble and FCS and kept without them.
  bytes_t     tx_bytes;
  bytes_t     received [$];
  int         bad_frames = 0;
  logic [3:0] tx_low;
  logic       tx_enable_seen = 1'b0;

  always @(posedge eth_txc) begin
    tx_low = eth_txd;
    if (eth_tx_ctl) tx_enable_seen = 1'b1;
  end

  always @(negedge eth_txc)
    if (tx_enable_seen && eth_tx_ctl) begin
      tx_bytes.push_back({eth_txd, tx_low});
    end else if (tx_enable_seen && !eth_tx_ctl) begin
      tx_enable_seen = 1'b0;
      take_frame(tx_bytes);
      tx_bytes.delete();
    end

  function automatic void take_frame(input bytes_t wire_bytes);
    bytes_t frame;
    logic [31:0] crc;
    int start = 0;
    while (start < wire_bytes.size() && wire_bytes[start] == 8'h55) start++;
    if (start != 7 || start >= wire_bytes.size() || wire_bytes[start] != 8'hD5 || wire_bytes.size() - start - 1 < 64)
    begin
      bad_frames++;
      return;
    end
    for (int i = start + 1; i < wire_bytes.size() - 4; i++) frame.push_back(wire_bytes[i]);
    crc = crc32(frame);
    if ({wire_bytes[wire_bytes.size() - 1], wire_bytes[wire_bytes.size() - 2], wire_bytes[wire_bytes.size() - 3],
         wire_bytes[wire_bytes.size() - 4]} != crc) begin
      bad_frames++;
      return;
    end
    received.push_back(frame);
  endfunction

  // MDIO
  // A PHY at address 1 that reports its link up in BMSR. Reads of other registers give zero.
  bit   phy_link = 1'b1;
  logic mdio_drive = 1'b0;
  logic mdio_value;
  logic [15:0] phy_registers [32];
  int   mdio_transactions = 0;

  assign eth_mdio = mdio_drive ? mdio_value : 1'bz;

  initial begin
    logic [13:0] header;
    logic [15:0] data;
    int ones;
    foreach (phy_registers[i]) phy_registers[i] = '0;
    forever begin
      ones = 0;
      while (ones < 32) begin
        @(posedge eth_mdc);
        ones = eth_mdio === 1'b1 ? ones + 1 : 0;
      end
      do @(posedge eth_mdc); while (eth_mdio === 1'b1);
      @(posedge eth_mdc);                    // second start bit
      for (int i = 0; i < 14; i++) begin
        @(posedge eth_mdc);
        header = {header[12:0], eth_mdio === 1'b1};
      end
      mdio_transactions++;
      // header: op (2), PHY (5), register (5), turnaround (2)
      if (header[13:12] == 2'b10) begin
        @(negedge eth_mdc);
        mdio_drive = header[11:7] == 5'd1;
        mdio_value = 1'b0;
        data = header[6:2] == 5'd1 ? {13'h0, phy_link, 2'b00} | 16'h7949 : phy_registers[header[6:2]];
        for (int i = 15; i >= 0; i--) begin
          @(negedge eth_mdc);
          mdio_value = data[i];
        end
        @(negedge eth_mdc);
        mdio_drive = 1'b0;
      end else begin
        for (int i = 0; i < 16; i++) begin
          @(posedge eth_mdc);
          data = {data[14:0], eth_mdio === 1'b1};
        end
        if (header[11:7] == 5'd1) phy_registers[header[6:2]] = data;
      end
    end
  end

  // FLASH
  spi_flash flash (.csn(flash_csn), .clk(dut.flash_clock.cclk), .mosi(flash_mosi), .miso(flash_miso));

  // ============================================================================================================
  // LOCK-STEP
  // ============================================================================================================
  // Every instruction that the RTL CPU retires is compared with the instruction-set simulator running the same
  // image, register-bus reads taking the values that the RTL saw.
  logic lockstep_mismatch, lockstep_halt;
  int   lockstep_retired;

  cpu_lockstep #(.IMAGE(`FIRMWARE_HEX)) lockstep (
    .clk(dut.cpu_clk), .rst(dut.cpu_rst),
    .retire_valid(dut.cpu.retire_valid), .retire_pc(dut.cpu.retire_pc),
    .retire_instruction(dut.cpu.retire_instruction), .retire_rd(dut.cpu.retire_rd),
    .retire_rd_data(dut.cpu.retire_rd_data), .retire_store(dut.cpu.retire_store),
    .retire_memory_address(dut.cpu.retire_memory_address), .retire_store_data(dut.cpu.retire_store_data),
    .halted(dut.cpu.halted), .fault_cause(dut.cpu.fault_cause),
    .bus_request(dut.bus_request), .bus_write(dut.bus_write), .bus_address(dut.bus_address),
    .bus_write_data(dut.bus_write_data), .bus_acknowledge(dut.bus_acknowledge), .bus_read_data(dut.bus_read_data),
    .mismatch(lockstep_mismatch), .halt_seen(lockstep_halt), .retired(lockstep_retired)
  );

  // ============================================================================================================
  // FIT CALLS
  // ============================================================================================================
  // Every call of the fit library that the firmware makes on the RTL CPU is run again by the host build on a copy
  // of the CPU's RAM taken at the call's first instruction, and the state, commit and weight rows that the call
  // leaves in RAM must be the same bit for bit. Argument registers come from a copy of the register file kept from
  // the retire trace.
  import "DPI-C" function int fit_check_state_size();
  import "DPI-C" function int fit_check_commit_size();
  import "DPI-C" function void fit_check_set_word(input int index, input int value);
  import "DPI-C" function void fit_check_set_argument(input int index, input int value);
  import "DPI-C" function int fit_check_call(input int call);
  import "DPI-C" function int fit_check_word(input int index);

  localparam int RAM_WORDS = 16384;
  localparam int CALLS = 7;
  localparam string CALL_NAMES [CALLS] = '{"fit_measure", "fit_update", "fit_weights", "fit_acquire", "fit_poll",
                                           "fit_restore", "fit_restore_done"};

  logic [31:0] shadow_registers [32] = '{default: '0};
  int unsigned call_entry [CALLS];
  int          call_counts [CALLS] = '{default: 0};
  int          call_mismatches = 0;
  int          active_call = -1;
  int unsigned call_arguments [8];
  int unsigned call_return_address;
  int unsigned call_stack_pointer;
  int unsigned call_words [];
  bit          call_returned = 0;
  int          call_value;

  task automatic take_ram(output int unsigned words []);
    words = new[RAM_WORDS];
    foreach (words[i]) words[i] = dut.cpu.memory.storage[i];
  endtask

  // Output regions of each call, as (argument holding the address, bytes)
  function automatic bit call_writes(input int call, input int unsigned address);
    int unsigned state = call_arguments[0];
    case (call)
      2:       return address >= call_arguments[2] && address < call_arguments[2] + 1024;
      1, 4:    return address >= state && address < state + fit_check_state_size() ||
                      address >= call_arguments[5] && address < call_arguments[5] + fit_check_commit_size();
      3:       return address >= state && address < state + fit_check_state_size() ||
                      address >= call_arguments[3] && address < call_arguments[3] + fit_check_commit_size();
      default: return address >= state && address < state + fit_check_state_size();
    endcase
  endfunction

  task automatic finish_call();
    int unsigned words [];
    int expected;
    int differences = 0;
    int first = -1;
    foreach (call_words[i]) fit_check_set_word(i, call_words[i]);
    foreach (call_arguments[i]) fit_check_set_argument(i, call_arguments[i]);
    expected = fit_check_call(active_call);
    take_ram(words);
    foreach (words[i])
      if (call_writes(active_call, 4 * i) && words[i] != fit_check_word(i)) begin
        if (first < 0) first = i;
        differences++;
      end
    if ((active_call == 1 || active_call == 4) && expected != call_value) differences++;
    call_counts[active_call]++;
    if (expected == -1000 || differences != 0) begin
      call_mismatches++;
      check(0, $sformatf("%s call %0d: %0d words differ from the host build (first at %05h), value %0d against %0d",
                         CALL_NAMES[active_call], call_counts[active_call], differences, 4 * first, call_value,
                         expected));
    end
    active_call = -1;
  endtask

  always @(posedge dut.cpu_clk)
    if (dut.cpu.retire_valid === 1'b1) begin
      if (active_call >= 0 && call_returned) finish_call();
      if (active_call >= 0 && dut.cpu.retire_instruction == 32'h0000_8067 &&
          shadow_registers[2] == call_stack_pointer) begin
        call_value = shadow_registers[10];
        call_returned = 1;
      end
      if (active_call < 0)
        for (int call = 0; call < CALLS; call++)
          if (call_entry[call] != 0 && dut.cpu.retire_pc == call_entry[call]) begin
            active_call = call;
            call_returned = 0;
            for (int i = 0; i < 8; i++) call_arguments[i] = shadow_registers[10 + i];
            call_return_address = shadow_registers[1];
            call_stack_pointer = shadow_registers[2];
            take_ram(call_words);
          end
      if (dut.cpu.retire_rd != 5'd0) shadow_registers[dut.cpu.retire_rd] = dut.cpu.retire_rd_data;
    end

  // A call cut by cpu_rst never returns, so it is let go and the next entry is watched for.
  always @(posedge dut.cpu_rst)
    if (active_call >= 0) begin
      note($sformatf("%s cut by cpu_rst", CALL_NAMES[active_call]));
      active_call = -1;
    end

  initial
    for (int call = 0; call < CALLS; call++)
      if (!$value$plusargs({CALL_NAMES[call], "=%h"}, call_entry[call]))
        $fatal(1, "+%s=<entry address> is missing", CALL_NAMES[call]);

  // ============================================================================================================
  // HOST
  // ============================================================================================================
  // The host waits 50 ms for a reply; the testbench waits less, because every reply here comes within a
  // few milliseconds and a lost one would otherwise cost minutes of simulation.
  localparam realtime REPLY_TIMEOUT = 4ms;

  int     sequence_number = 1000;
  bytes_t stream_packets [$];                // UDP payloads from the stream port, kept while waiting for replies

  // Next frame from the device that the filter takes, or an empty queue at the deadline
  task automatic wait_frame(input int kind, input int port, input realtime timeout, output bytes_t frame);
    realtime deadline = $realtime + timeout;
    frame = {};
    forever begin
      while (received.size() != 0) begin
        bytes_t candidate = received.pop_front();
        case (kind)
          0: if (get(candidate, 12, 2) == 16'h0806 && get(candidate, 20, 2) == 16'h0002) begin
               frame = candidate;
               return;
             end
          1: if (is_udp_from_device(candidate, port)) begin
               frame = candidate;
               return;
             end
          2: if (get(candidate, 12, 2) == 16'h0800 && candidate[23] == 8'd1) begin
               frame = candidate;
               return;
             end
          default: ;
        endcase
        if (kind == 1 && is_udp_from_device(candidate, STREAM_PORT)) stream_packets.push_back(udp_payload(candidate));
      end
      if ($realtime >= deadline) return;
      #1us;
    end
  endtask

  // One request with the protocol's retries; status 255 when no reply came
  task automatic transact(input byte unsigned command, input int count, input bytes_t body, output int status,
                          output bytes_t reply, input realtime timeout = REPLY_TIMEOUT, input bit same_sequence = 0);
    bytes_t frame;
    if (!same_sequence) sequence_number++;
    status = 255;
    reply = {};
    for (int attempt = 0; attempt < 5; attempt++) begin
      send_frame(udp(HOST_PORT, REQUEST_PORT, request(command, sequence_number, count, body)));
      forever begin
        wait_frame(1, REQUEST_PORT, timeout, frame);
        if (frame.size() == 0) break;
        reply = udp_payload(frame);
        if (reply.size() >= 12 && get(reply, 0, 2) == REQUEST_MAGIC && reply[3] == (command | 8'h80) &&
            get(reply, 4, 4) == sequence_number) begin
          status = reply[10];
          return;
        end
      end
    end
  endtask

  task automatic read_words(input logic [31:0] address, input int count, output logic [31:0] words [$],
                            output int status);
    bytes_t body, reply;
    put(body, address, 4);
    transact(COMMAND_READ, count, body, status, reply);
    words = {};
    if (status == 0) for (int i = 0; i < count; i++) words.push_back(get(reply, 16 + 4 * i, 4));
  endtask

  task automatic write_words(input logic [31:0] address, input logic [31:0] words [$], output int status);
    bytes_t body, reply;
    put(body, address, 4);
    foreach (words[i]) put(body, words[i], 4);
    transact(COMMAND_WRITE, words.size(), body, status, reply);
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    int status;
    read_words(address, 1, words, status);
    check(status == 0, $sformatf("READ of %05h status %0d", address, status));
    value = status == 0 ? words[0] : 'x;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    int status;
    write_words(address, '{value}, status);
    check(status == 0, $sformatf("WRITE of %08h to %05h status %0d", value, address, status));
  endtask

  // ============================================================================================================
  // CASES
  // ============================================================================================================
  localparam logic [31:0] FW_VERSION = 32'h3F000;
  localparam logic [31:0] FW_MODE = 32'h3F001;

  task automatic case_network();
    bytes_t frame;
    logic [31:0] value;
    logic [31:0] words [$];
    int status;
    bytes_t body, reply;

    // The firmware answers once its start is done, so the host asks again every millisecond as it would.
    for (int attempt = 0; attempt < 20 && frame.size() == 0; attempt++) begin
      send_frame(arp_request(DEVICE_IP));
      wait_frame(0, 0, 1ms, frame);
    end
    note("first ARP reply");
    check(frame.size() >= 42 && get_mac(frame, 22) == DEVICE_MAC && get(frame, 28, 4) == DEVICE_IP &&
          get_mac(frame, 32) == HOST_MAC && get(frame, 38, 4) == HOST_IP && get_mac(frame, 0) == HOST_MAC,
          "ARP reply gives the device's MAC for its address");

    send_frame(icmp_echo(16'h1234, 7, 56));
    wait_frame(2, 0, 2ms, frame);
    check(frame.size() >= 98 && frame[34] == 8'h00 && get(frame, 38, 2) == 16'h1234 && get(frame, 40, 2) == 7 &&
          ones_complement_sum(frame, 34, 64) == 16'h0000 && ones_complement_sum(frame, 14, 20) == 16'h0000,
          "ICMP echo reply with its identifier, sequence number and checksums");
    if (frame.size() >= 98) begin
      bit same = 1;
      for (int i = 0; i < 56; i++) same &= frame[42 + i] == 8'(i * 7 + 3);
      check(same, "ICMP echo reply carries the request's data");
    end

    read_register(REG_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h over UDP", value));
    read_register(FW_VERSION, value);
    note($sformatf("firmware version %08h", value));

    write_register(antenna_register(2, ANTENNA_NOMINAL_DELAY), 32'h0001_2345);
    read_register(antenna_register(2, ANTENNA_NOMINAL_DELAY), value);
    check(value == 32'h0001_2345, $sformatf("NOMINAL_DELAY of antenna 2 reads back %08h", value));

    // A retried request with the last sequence number is answered from the kept reply and not run again.
    body = {};
    put(body, antenna_register(2, ANTENNA_NOMINAL_DELAY), 4);
    put(body, 32'h0000_0777, 4);
    transact(COMMAND_WRITE, 1, body, status, reply);
    body = {};
    put(body, antenna_register(2, ANTENNA_NOMINAL_DELAY), 4);
    put(body, 32'h0000_0888, 4);
    transact(COMMAND_WRITE, 1, body, status, reply, REPLY_TIMEOUT, 1);
    check(status == 0, "a repeated sequence number is answered");
    read_register(antenna_register(2, ANTENNA_NOMINAL_DELAY), value);
    check(value == 32'h0000_0777, $sformatf("a repeated WRITE was not run again (%08h)", value));

    read_words(antenna_register(0, 0), 16, words, status);
    check(status == 0 && words.size() == 16, "READ of 16 words");

    // A datagram shorter than its count says gets status 2.
    body = {};
    put(body, 32'h0, 4);
    put(body, 32'h0, 4);
    transact(COMMAND_WRITE, 2, body, status, reply);
    check(status == 2, $sformatf("a short WRITE is answered with status %0d", status));
  endtask

  // Hold mode, the vectors' configuration written over UDP, and the cross-spectrum stream against the model
  localparam logic [31:0] FW_INTEGRATION_FRAMES = 32'h3F002;
  int stream_checked = 0;
  int stream_seen = 0;
  int last_stream_frame = -1;

  task automatic configure();
    logic [31:0] value;
    logic [31:0] words [$];
    int status;
    bytes_t body, reply;

    write_register(FW_MODE, 32'd2);
    read_register(FW_MODE, value);
    check(value == 2, $sformatf("MODE reads %0d after hold", value));
    for (int a = 0; a < ANTENNAS; a++) begin
      write_register(antenna_register(a, ANTENNA_DELAY), 32'(param($sformatf("delay%0d", a))));
      write_register(antenna_register(a, ANTENNA_AN_SHIFT), 32'(param($sformatf("an_shift%0d", a))));
    end
    write_register(REG_BEAM_SHIFT, 32'(param("beam_shift")));
    write_register(REG_EPOCH_SECOND, 32'h0);
    write_register(REG_INTEGRATION_LENGTH, 32'(param("integration_length")));
    write_register(REG_INTEGRATION_ANCHOR, 32'(param("integration_anchor")));
    write_register(REG_ADMIT_SET, 32'(param("admit_mask")));
    write_register(REG_ADMIT_CLEAR, 32'(~param("admit_mask") & 63));
    read_register(REG_COMMIT_STATUS, value);
    for (int a = 0; a < ANTENNAS; a++) begin
      int bank = value[1] ? 0 : 1;
      words = {};
      for (int k = 0; k < 256; k++) words.push_back(32'(weight_rows[1024 * a + 256 * bank + k]));
      write_words(WEIGHT_BASE + 1024 * a + 256 * bank, words, status);
      check(status == 0, $sformatf("weights of antenna %0d written in one request, status %0d", a, status));
    end
    write_register(REG_COMMIT, 32'h1);

    body = {};
    put(body, HOST_IP, 4);
    // One antenna's four packets take about 0.3 ms to send, so the short integration before the anchor is
    // released before the model's first integration ends; all six would hold it past that boundary.
    put(body, HOST_PORT + 1, 2);
    put(body, 8'h01, 1);
    put(body, 8'h00, 1);
    transact(COMMAND_STREAM, 0, body, status, reply);
    check(status == 0, $sformatf("STREAM subscribed, status %0d", status));
  endtask

  task automatic wait_links_trained(input realtime limit);
    logic [31:0] value;
    int trained;
    do begin
      #20us;
      trained = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        read_register(antenna_register(a, ANTENNA_LINK_STATUS), value);
        trained |= (value[2:0] == 3'b111) << a;
      end
    end while (trained != 63 && $realtime < limit);
    check(trained == 63, $sformatf("links trained %02h by %t", trained, limit));
  endtask

  // Stream packets of integrations that the vectors hold are compared entry by entry.
  task automatic check_stream(input realtime limit);
    bytes_t frame;
    while (stream_checked < 4 && $realtime < limit) begin
      wait_frame(1, STREAM_PORT, 20us, frame);
      if (frame.size() != 0) stream_packets.push_back(udp_payload(frame));
      while (stream_packets.size() != 0) begin
        bytes_t packet = stream_packets.pop_front();
        int antenna, first_frame, frames, first_channel, index, mismatches;
        if (packet.size() != 1056 || get(packet, 0, 2) != STREAM_MAGIC) begin
          check(0, $sformatf("stream packet of %0d bytes, magic %04h", packet.size(), get(packet, 0, 2)));
          continue;
        end
        antenna = packet[3];
        first_frame = get(packet, 12, 4);
        frames = get(packet, 16, 4);
        first_channel = packet[26];
        index = model_integration(first_frame, frames);
        stream_seen++;
        if (stream_seen <= 3 || first_frame != last_stream_frame)
          note($sformatf("stream packet: integration %0d, first frame %0d, %0d frames, antenna %0d, channels from %0d%s",
                         get(packet, 8, 4), first_frame, frames, antenna, first_channel,
                         index < 0 ? ", not in the vectors" : ""));
        last_stream_frame = first_frame;
        if (index < 0 || antenna >= ANTENNAS) continue;
        mismatches = 0;
        for (int k = 0; k < 64; k++) begin
          logic [71:0] expected = xspec_expected[(index * ANTENNAS + antenna) * 256 + first_channel + k];
          logic [63:0] real_part = {get(packet, 32 + 16 * k, 4), get(packet, 36 + 16 * k, 4)};
          logic [63:0] imag_part = {get(packet, 40 + 16 * k, 4), get(packet, 44 + 16 * k, 4)};
          if (real_part != 64'(signed'(expected[71:36])) || imag_part != 64'(signed'(expected[35:0]))) mismatches++;
        end
        stream_checked++;
        check(mismatches == 0, $sformatf("stream packet of integration at frame %0d, antenna %0d, channels %0d to %0d: %0d of 64 differ from the model",
                                         first_frame, antenna, first_channel, first_channel + 63, mismatches));
      end
    end
    check(stream_checked > 0, $sformatf("%0d stream packets compared with the model", stream_checked));
    if (stream_checked == 0) begin
      logic [31:0] value;
      read_register(18'h201, value);
      note($sformatf("DUMP_STATUS %08h", value));
      for (int field = 0; field < 4; field++) begin
        read_register(18'h210 + field, value);
        note($sformatf("stamp word %0d: %0d", field, value));
      end
    end
  endtask

  task automatic case_hold();
    logic [31:0] value;
    configure();
    wait_links_trained($realtime + 20ms);
    send_pps($realtime + 2us);
    check_stream($realtime + 12ms);
    read_register(REG_COMMIT_STATUS, value);
    check(!value[0], "configuration commit applied");
  endtask

  // Tracking from what the hardware applies; every fit call is compared with the host build meanwhile.
  task automatic case_tracking();
    logic [31:0] value;
    realtime limit = $realtime + 30ms;
    write_register(FW_MODE, 32'd0);
    wait (call_counts[2] >= 1 || $realtime > limit);
    #200us;
    check(call_counts[0] >= 6 && call_counts[1] >= 1 && call_counts[2] >= 1,
          $sformatf("fit calls on the RTL: %0d measure, %0d update, %0d weights, %0d restore", call_counts[0],
                    call_counts[1], call_counts[2], call_counts[5]));
    check(call_mismatches == 0, $sformatf("%0d fit calls differ from the host build", call_mismatches));
    read_register(32'h3F004, value);
    note($sformatf("FIT_CYCLES %0d", value));
  endtask

  // A page of the primary slot erased, programmed, read back and checked over UDP, against the flash model too
  logic [31:0] primary_slot = 32'h80_0000;

  task automatic flash_command(input byte unsigned command, input bytes_t body, input int count, output int status,
                               output bytes_t reply);
    // Erase and program reply when they start, so the next command is answered busy until they end.
    realtime limit = $realtime + 20ms;
    do begin
      transact(command, count, body, status, reply);
      if (status == 4) #50us;
    end while (status == 4 && $realtime < limit);
  endtask

  task automatic case_flash();
    bytes_t body, reply, page;
    int status;
    logic [31:0] crc;
    bit same;

    body = {};
    put(body, primary_slot, 4);
    flash_command(COMMAND_FLASH_ERASE, body, 0, status, reply);
    check(status == 0, $sformatf("FLASH_ERASE of the primary slot's first block, status %0d", status));

    page = {};
    for (int i = 0; i < 256; i++) page.push_back(8'(i * 13 + 5));
    body = {};
    put(body, primary_slot + 32'h100, 4);
    foreach (page[i]) body.push_back(page[i]);
    flash_command(COMMAND_FLASH_WRITE, body, 256, status, reply);
    check(status == 0, $sformatf("FLASH_WRITE of a page, status %0d", status));

    body = {};
    put(body, primary_slot + 32'h100, 4);
    flash_command(COMMAND_FLASH_READ, body, 256, status, reply);
    same = status == 0 && reply.size() >= 16 + 256;
    for (int i = 0; i < 256 && same; i++) same &= reply[16 + i] == page[i];
    check(same, $sformatf("FLASH_READ gives the page back, status %0d, %0d bytes", status, reply.size()));

    same = 1;
    for (int i = 0; i < 256; i++) same &= flash.read_byte(primary_slot + 32'h100 + i) == page[i];
    check(same, "the flash model holds the page");

    body = {};
    put(body, primary_slot + 32'h100, 4);
    put(body, 32'd256, 4);
    flash_command(COMMAND_FLASH_CHECK, body, 0, status, reply);
    crc = crc32(page);
    check(status == 0 && reply.size() >= 16 && get(reply, 12, 4) == crc,
          $sformatf("FLASH_CHECK gives the CRC-32 %08h of the page (status %0d)", crc, status));
  endtask

  // BOOT_PRIMARY is answered, and PROGRAMN is pulled only after the reply has left.
  task automatic case_boot();
    bytes_t body, reply;
    int status;
    realtime replied;
    transact(COMMAND_BOOT_PRIMARY, 0, body, status, reply);
    replied = $realtime;
    check(status == 0, $sformatf("BOOT_PRIMARY answered, status %0d", status));
    fork
      wait (program_n === 1'b0);
      #2ms;
    join_any
    check(program_n === 1'b0, "PROGRAMN pulled low after BOOT_PRIMARY");
    note($sformatf("PROGRAMN low %.1f us after the reply", ($realtime - replied) / 1000.0));
  endtask

  // The longer cases triple the build time, so only make system-cases compiles them.
`ifdef SYSTEM_CASES
  `include "system_resets.svh"
  `include "system_reload.svh"
`endif

  initial begin
    $timeformat(-6, 3, " us", 12);
    if (!$value$plusargs("case=%s", case_name)) case_name = "short";
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "+vectors=<dir> is missing");
    void'($value$plusargs("primary_slot=%h", primary_slot));
    read_vectors();

    #300us;
    case (case_name)
      "short": begin
        case_network();
        case_hold();
        case_tracking();
        case_flash();
        case_boot();
      end
`ifdef SYSTEM_CASES
      "resets": case_resets();
      "reload": case_reload();
`endif
      default: $fatal(1, "unknown case %s", case_name);
    endcase

    check(!lockstep_mismatch && lockstep_retired > 0,
          $sformatf("%0d instructions retired in lock-step with the simulator", lockstep_retired));
    check(!lockstep_halt, "the CPU never halted");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "case %s failed", case_name);
    $finish;
  end

endmodule
