// Long system runs: the shipping firmware acquiring and tracking a downlink at the specification's integrations.
`timescale 1ns / 1fs

module tb_system_long;

  import tb_link_pkg::*;
  import tb_register_pkg::*;
  import tb_net_pkg::*;

  localparam int ANTENNAS = 6;
  localparam int CHANNELS = 256;
  localparam int EPOCH_FRAMES = 625_000;
  localparam real FRAME_NS = 4800.0;
  localparam real PI = 3.14159265358979323846;

  // DEVICE PINS
  logic        ref_clk_p = 1'b0;
  logic        pps = 1'b0;
  logic [5:0]  link_clk_p;
  logic [17:0] link_data_p;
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
    end else begin
      failed++;
      $display("%t FAIL: %s", $realtime, message);
    end
    $fflush;
  endtask

  task automatic note(input string message);
    $display("%t note: %s", $realtime, message);
    $fflush;
  endtask

  // ============================================================================================================
  // SKY AND LINKS
  // ============================================================================================================
  import "DPI-C" function void sky_setup(input int seed, input real snr_db, input real carrier_frequency);
  import "DPI-C" function void sky_antenna(input int antenna, input real delay_samples, input real phase_radians);

  int  seed = 1;
  real snr_db = -16.0;
  real carrier = 0.13;
  real geometric [ANTENNAS];              // samples by which each antenna sees the downlink late
  real phase [ANTENNAS];                  // carrier phase of each antenna, radians

  // With +clocks=own every link runs from one clock of the testbench, as digitizers locked to the station
  // reference would, so the six links and their delayed lanes share their event times. With +clocks=shared the
  // links take the device's own beam link clock and the PHY its transmit clock, which are already events of the
  // device's PLLs. With +clocks=separate each link has its own clock, offset and phase as in the system
  // testbench, and the PHY changes its data 2 ns ahead of each edge, which is the slow case of the speed table.
  string clocks = "own";
  bit    shared_clocks = 0;
  bit    separate_clocks = 0;
  logic own_link_clock = 1'b0;
  logic link_clock [ANTENNAS];
  bit   running [ANTENNAS] = '{default: 1'b1};
  real  pps_time = 0.0;
  bit   pps_seen = 1'b0;

  initial begin
    void'($value$plusargs("clocks=%s", clocks));
    if (clocks != "own" && clocks != "shared" && clocks != "separate") $fatal(1, "+clocks=%s is not known", clocks);
    shared_clocks = clocks == "shared";
    separate_clocks = clocks == "separate";
    if (!shared_clocks && !separate_clocks) begin
      #1.0;
      forever #(LINK_PERIOD_NS / 2.0) own_link_clock = ~own_link_clock;
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_link
    longint sent_sample;
    bit     sent_valid;
    logic   separate_clock = 1'b0;

    initial begin
      #1;
      if (separate_clocks) begin
        #(0.7 * a);
        forever #(LINK_PERIOD_NS / 2.0 / (1.0 + (30 * a - 75) * 1.0e-6)) separate_clock = ~separate_clock;
      end
    end

    assign link_clock[a] = shared_clocks ? beam_clk_p : separate_clocks ? separate_clock : own_link_clock;
    assign link_clk_p[a] = link_clock[a] & running[a];

    long_link #(.ANTENNA(a)) link (
      .link_clk(link_clk_p[a]), .running(running[a]), .pps_time(pps_time), .pps_seen(pps_seen),
      .data_p(link_data_p[3 * a +: 3]), .sent_sample(sent_sample), .sent_valid(sent_valid)
    );
  end

  task automatic send_pps(input realtime at);
    #(at - $realtime);
    pps_time = at;
    pps_seen = 1'b1;
    pps = 1'b1;
    #2us;
    pps = 1'b0;
  endtask

  // ============================================================================================================
  // PHY
  // ============================================================================================================
  // Receive data changes with the opposite RXC edge, which the device's zero-hold DELAYG takes as it takes data
  // 2 ns ahead of the edge, and halves the PHY's event times.
  logic [8:0] rx_queue [$];                  // {RX_DV, data}
  logic [8:0] rx_entry = '0;

  task automatic rx_falling();
    rx_entry = rx_queue.size() != 0 ? rx_queue.pop_front() : 9'h000;
    {eth_rx_ctl, eth_rxd} = {rx_entry[8], rx_entry[3:0]};
  endtask

  initial begin
    #1;
    if (separate_clocks) forever begin
      rx_falling();
      #2 eth_rxc = 1'b1;
      #2 {eth_rx_ctl, eth_rxd} = {rx_entry[8], rx_entry[7:4]};
      #2 eth_rxc = 1'b0;
      #2;
    end else if (!shared_clocks) forever begin
      eth_rxc = 1'b0;
      rx_falling();
      #4 eth_rxc = 1'b1;
      {eth_rx_ctl, eth_rxd} = {rx_entry[8], rx_entry[7:4]};
      #4;
    end
  end

  always @(eth_txc)
    if (shared_clocks) begin
      eth_rxc = eth_txc;
      if (eth_txc) {eth_rx_ctl, eth_rxd} = {rx_entry[8], rx_entry[7:4]};
      else rx_falling();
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
  logic mdio_drive = 1'b0;
  logic mdio_value;

  assign eth_mdio = mdio_drive ? mdio_value : 1'bz;

  initial begin
    logic [13:0] header;
    logic [15:0] data;
    int ones;
    forever begin
      ones = 0;
      while (ones < 32) begin
        @(posedge eth_mdc);
        ones = eth_mdio === 1'b1 ? ones + 1 : 0;
      end
      do @(posedge eth_mdc); while (eth_mdio === 1'b1);
      @(posedge eth_mdc);
      for (int i = 0; i < 14; i++) begin
        @(posedge eth_mdc);
        header = {header[12:0], eth_mdio === 1'b1};
      end
      if (header[13:12] == 2'b10) begin
        @(negedge eth_mdc);
        mdio_drive = header[11:7] == 5'd1;
        mdio_value = 1'b0;
        data = header[6:2] == 5'd1 ? 16'h796D : 16'h0000;
        for (int i = 15; i >= 0; i--) begin
          @(negedge eth_mdc);
          mdio_value = data[i];
        end
        @(negedge eth_mdc);
        mdio_drive = 1'b0;
      end else begin
        for (int i = 0; i < 16; i++) @(posedge eth_mdc);
      end
    end
  end

  // FLASH
  spi_flash flash (.csn(flash_csn), .clk(dut.flash_clock.cclk), .mosi(flash_mosi), .miso(flash_miso));

  // ============================================================================================================
  // LOCK-STEP AND FIT CALLS
  // ============================================================================================================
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
  int unsigned call_stack_pointer;
  int unsigned call_words [];
  bit          call_returned = 0;
  int          call_value;

  task automatic take_ram(output int unsigned words []);
    words = new[RAM_WORDS];
    foreach (words[i]) words[i] = dut.cpu.memory.storage[i];
  endtask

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
            call_stack_pointer = shadow_registers[2];
            take_ram(call_words);
          end
      if (dut.cpu.retire_rd != 5'd0) shadow_registers[dut.cpu.retire_rd] = dut.cpu.retire_rd_data;
    end

  initial
    for (int call = 0; call < CALLS; call++)
      if (!$value$plusargs({CALL_NAMES[call], "=%h"}, call_entry[call]))
        $fatal(1, "+%s=<entry address> is missing", CALL_NAMES[call]);

  // ============================================================================================================
  // TIMING MARKS
  // ============================================================================================================
  // Frame numbers and the applied masks are taken inside the device for timing only. Every value that a check
  // judges is read over UDP.
  int            frame_now = -1;
  logic [5:0]    admitted_now = '0;
  logic [5:0]    valid_now = '0;
  realtime       boundary_time = -1.0;
  bit            boundary_open = 0;       // a full integration ended and its commit has not come yet
  realtime       commit_delay_worst = 0.0;
  int            commits_seen = 0;
  int            commits_timed = 0;
  int            commits_late = 0;
  int            boundaries_unanswered = 0;
  int            valid_rise [ANTENNAS] = '{default: -1};
  int            admit_rise [ANTENNAS] = '{default: -1};

  localparam realtime COMMIT_ALLOWANCE = 7.39ms;  // boundary to commit, the specification's C

  always @(posedge dut.dp_clk)
    if (dut.core.u_register_block.frame_stb) begin
      logic [5:0] valid_mask, admit_mask;
      valid_mask = dut.core.frame_valid_mask;
      admit_mask = dut.core.admit_mask;
      frame_now = int'(dut.core.u_register_block.frame);
      for (int a = 0; a < ANTENNAS; a++) begin
        if (valid_mask[a] && !valid_now[a]) valid_rise[a] = frame_now;
        if (admit_mask[a] && !admitted_now[a]) admit_rise[a] = frame_now;
      end
      valid_now = valid_mask;
      admitted_now = admit_mask;
    end

  // Once the firmware fits, a boundary that ends a whole integration must be answered by a commit within the
  // allowance. Short integrations before a moved anchor are not fitted.
  bit timing_armed = 0;
  int full_boundaries = 0;

  always @(posedge dut.dp_clk)
    if (dut.core.u_accumulators.core.boundary) begin
      if (boundary_time >= 0.0 && $realtime - boundary_time > 0.9 * integration_frames * FRAME_NS) begin
        full_boundaries++;
        if (boundary_open) boundaries_unanswered++;
        boundary_open = timing_armed;
      end
      boundary_time = $realtime;
    end

  always @(dut.core.u_register_block.commit_seen) begin
    realtime elapsed;
    commits_seen++;
    if (boundary_open) begin
      elapsed = $realtime - boundary_time;
      boundary_open = 0;
      commits_timed++;
      if (elapsed > commit_delay_worst) commit_delay_worst = elapsed;
      if (elapsed > COMMIT_ALLOWANCE) commits_late++;
    end
  end

  function automatic int frame_distance(input int later, input int earlier);
    int d = (later - earlier) % EPOCH_FRAMES;
    if (d < 0) d += EPOCH_FRAMES;
    return d >= EPOCH_FRAMES / 2 ? d - EPOCH_FRAMES : d;
  endfunction

  // ============================================================================================================
  // HOST
  // ============================================================================================================
  localparam realtime REPLY_TIMEOUT = 4ms;

  int sequence_number = 1000;

  task automatic wait_frame(input int kind, input int port, input realtime timeout, output bytes_t frame);
    realtime deadline = $realtime + timeout;
    frame = {};
    forever begin
      while (received.size() != 0) begin
        bytes_t candidate = received.pop_front();
        if (kind == 0 && get(candidate, 12, 2) == 16'h0806 && get(candidate, 20, 2) == 16'h0002 ||
            kind == 1 && is_udp_from_device(candidate, port)) begin
          frame = candidate;
          return;
        end
      end
      if ($realtime >= deadline) return;
      #1us;
    end
  endtask

  task automatic transact(input byte unsigned command, input int count, input bytes_t body, output int status,
                          output bytes_t reply);
    bytes_t frame;
    sequence_number++;
    status = 255;
    reply = {};
    for (int attempt = 0; attempt < 5; attempt++) begin
      send_frame(udp(HOST_PORT, REQUEST_PORT, request(command, sequence_number, count, body)));
      forever begin
        wait_frame(1, REQUEST_PORT, REPLY_TIMEOUT, frame);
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
    if (status == 0 && reply.size() >= 16 + 4 * count)
      for (int i = 0; i < count; i++) words.push_back(get(reply, 16 + 4 * i, 4));
    else if (status == 0)
      status = 254;
  endtask

  task automatic write_words(input logic [31:0] address, input logic [31:0] words [$], output int status);
    bytes_t body, reply;
    put(body, address, 4);
    foreach (words[i]) put(body, words[i], 4);
    transact(COMMAND_WRITE, words.size(), body, status, reply);
  endtask

  // Reads that fail are counted and reported, not checked one by one, because the runs make thousands of them.
  int host_failures = 0;

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    int status;
    read_words(address, 1, words, status);
    if (status != 0) begin
      host_failures++;
      note($sformatf("READ of %05h status %0d", address, status));
    end
    value = status == 0 ? words[0] : 'x;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    int status;
    write_words(address, '{value}, status);
    check(status == 0, $sformatf("WRITE of %08h to %05h status %0d", value, address, status));
  endtask

  // ============================================================================================================
  // BEAM CHECKS
  // ============================================================================================================
  localparam logic [31:0] FW_MODE = 32'h3F001;
  localparam logic [31:0] FW_INTEGRATION_FRAMES = 32'h3F002;
  localparam logic [31:0] FW_FIT_CYCLES = 32'h3F004;
  localparam logic [31:0] FW_COMMIT_MISSES = 32'h3F007;

  int  integration_frames = 8192;
  real delay_bound = 0.5;                 // samples
  real phase_bound = 10.0;                // degrees
  real loss_bound = 0.3;                  // dB

  function automatic real channel_frequency(input int k);
    return real'(k < CHANNELS / 2 ? k : k - CHANNELS) / CHANNELS;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real wrap_turn(input real turns);
    return turns - $floor(turns + 0.5);
  endfunction

  // Power of the downlink in channel k, the raised-cosine spectrum of 1.25 Msym/s with roll-off 0.35
  function automatic real signal_power(input int k);
    real offset = magnitude(channel_frequency(k) - carrier) * 32.0;
    real low = (1.0 - 0.35) / 2.0;
    real high = (1.0 + 0.35) / 2.0;
    if (offset <= low) return 1.0;
    if (offset >= high) return 0.0;
    return 0.5 * (1.0 + $cos(PI / 0.35 * (offset - low)));
  endfunction

  // The applied coarse delays and the active weight rows are read over UDP, turned into each antenna's total
  // delay and carrier phase, and compared with the sky.
  task automatic check_beam(input string label, input logic [5:0] expected_members);
    logic [31:0] value, words [$];
    int status, bank;
    real weight_re [ANTENNAS][CHANNELS], weight_im [ANTENNAS][CHANNELS];
    real total [ANTENNAS], dc_phase [ANTENNAS], aligned [ANTENNAS], carrier_phase [ANTENNAS];
    real mean_aligned, mean_re, mean_im, reference, signal_sum, efficiency_sum;
    int members, coarse [ANTENNAS];
    logic [5:0] admitted;

    read_register(REG_ADMIT, value);
    admitted = value[5:0];
    check(admitted == expected_members, $sformatf("%s: ADMIT %08h, admitted %06b, expected %06b", label, value,
                                                  admitted, expected_members));
    read_register(REG_COMMIT_STATUS, value);
    bank = value[1];
    for (int a = 0; a < ANTENNAS; a++) begin
      real slope_re = 0.0, slope_im = 0.0, fine, sum_re = 0.0, sum_im = 0.0;
      read_register(antenna_register(a, ANTENNA_DELAY), value);
      coarse[a] = int'(value[10:0]);
      read_words(WEIGHT_BASE + 1024 * a + 256 * bank, CHANNELS, words, status);
      check(status == 0, $sformatf("%s: weight rows of antenna %0d read, status %0d", label, a, status));
      for (int k = 0; k < CHANNELS; k++) begin
        logic [17:0] row = status == 0 ? words[k][17:0] : 18'h0;
        weight_re[a][k] = real'($signed(row[17:9]));
        weight_im[a][k] = real'($signed(row[8:0]));
      end

      // fine delay from the slope across neighbouring channels, phase at DC after removing it
      for (int k = 0; k < CHANNELS - 1; k++)
        if (k != CHANNELS / 2 - 1) begin
          slope_re += weight_re[a][k + 1] * weight_re[a][k] + weight_im[a][k + 1] * weight_im[a][k];
          slope_im += weight_im[a][k + 1] * weight_re[a][k] - weight_re[a][k + 1] * weight_im[a][k];
        end
      fine = -$atan2(slope_im, slope_re) / (2.0 * PI) * CHANNELS;
      for (int k = 0; k < CHANNELS; k++) begin
        real turn = 2.0 * PI * channel_frequency(k) * fine;
        sum_re += weight_re[a][k] * $cos(turn) - weight_im[a][k] * $sin(turn);
        sum_im += weight_re[a][k] * $sin(turn) + weight_im[a][k] * $cos(turn);
      end
      dc_phase[a] = $atan2(sum_im, sum_re) / (2.0 * PI);
      total[a] = coarse[a] + fine;
      aligned[a] = total[a] + geometric[a];
      carrier_phase[a] = wrap_turn(phase[a] / (2.0 * PI) + dc_phase[a] - carrier * aligned[a]);
    end

    // residuals against the members' mean
    members = 0;
    mean_aligned = 0.0;
    mean_re = 0.0;
    mean_im = 0.0;
    for (int a = 0; a < ANTENNAS; a++)
      if (expected_members[a]) begin
        members++;
        mean_aligned += aligned[a];
        mean_re += $cos(2.0 * PI * carrier_phase[a]);
        mean_im += $sin(2.0 * PI * carrier_phase[a]);
      end
    mean_aligned /= members;
    reference = $atan2(mean_im, mean_re) / (2.0 * PI);
    for (int a = 0; a < ANTENNAS; a++)
      if (expected_members[a]) begin
        real delay_error = aligned[a] - mean_aligned;
        real phase_error = 360.0 * wrap_turn(carrier_phase[a] - reference);
        check(magnitude(delay_error) <= delay_bound && magnitude(phase_error) <= phase_bound,
              $sformatf("%s: antenna %0d delay %0d + %.4f, total with geometry %.4f, residual %.4f sample, carrier phase residual %.2f degrees",
                        label, a, coarse[a], total[a] - coarse[a], aligned[a], delay_error, phase_error));
      end

    // combining efficiency of the applied weights in each channel, weighted by the signal's spectrum
    signal_sum = 0.0;
    efficiency_sum = 0.0;
    for (int k = 0; k < CHANNELS; k++) begin
      real power = signal_power(k);
      real beam_re = 0.0, beam_im = 0.0, weight_power = 0.0;
      if (power == 0.0) continue;
      for (int a = 0; a < ANTENNAS; a++)
        if (expected_members[a]) begin
          real path = phase[a] - 2.0 * PI * channel_frequency(k) * (coarse[a] + geometric[a]);
          beam_re += weight_re[a][k] * $cos(path) - weight_im[a][k] * $sin(path);
          beam_im += weight_re[a][k] * $sin(path) + weight_im[a][k] * $cos(path);
          weight_power += weight_re[a][k] ** 2 + weight_im[a][k] ** 2;
        end
      signal_sum += power;
      efficiency_sum += power * (beam_re ** 2 + beam_im ** 2) / (members * weight_power);
    end
    begin
      real loss = -10.0 * $log10(efficiency_sum / signal_sum);
      check(loss <= loss_bound, $sformatf("%s: combining loss %.4f dB from ideal over %0d members", label, loss,
                                          members));
    end
  endtask

  task automatic check_health(input string label);
    logic [31:0] value;
    read_register(REG_FRAME_DROPS, value);
    check(value[15:0] == 0, $sformatf("%s: FRAME_DROPS %0d", label, value[15:0]));
    read_register(FW_COMMIT_MISSES, value);
    check(value == 0, $sformatf("%s: COMMIT_MISSES %0d", label, value));
    read_register(FW_FIT_CYCLES, value);
    note($sformatf("%s: FIT_CYCLES of the last fit %0d (%.3f ms)", label, value, value / 60.0e3));
    check(commits_late == 0 && boundaries_unanswered == 0,
          $sformatf("%s: %0d of %0d integrations committed later than %.2f ms after their boundary, %0d without a commit, worst %.3f ms",
                    label, commits_late, commits_timed, COMMIT_ALLOWANCE / 1.0e6, boundaries_unanswered,
                    commit_delay_worst / 1.0e6));
    check(call_mismatches == 0, $sformatf("%s: %0d fit calls checked against the host build (%0d measure, %0d update, %0d weights, %0d acquire, %0d poll, %0d restore), %0d differ",
                                          label, call_counts.sum(), call_counts[0], call_counts[1], call_counts[2],
                                          call_counts[3], call_counts[4], call_counts[5], call_mismatches));
    check(!lockstep_mismatch && !lockstep_halt,
          $sformatf("%s: %0d instructions retired in lock-step with the simulator, no halt", label, lockstep_retired));
  endtask

  // ============================================================================================================
  // START
  // ============================================================================================================
  task automatic start_host();
    bytes_t frame;
    logic [31:0] value;
    for (int attempt = 0; attempt < 20 && frame.size() == 0; attempt++) begin
      send_frame(arp_request(DEVICE_IP));
      wait_frame(0, 0, 1ms, frame);
    end
    check(frame.size() >= 42 && get_mac(frame, 22) == DEVICE_MAC, "ARP reply from the device");
    read_register(REG_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h over UDP", value));
  endtask

  task automatic start_links();
    logic [31:0] value;
    logic [5:0] trained;
    realtime limit;

    limit = $realtime + 20ms;
    do begin
      #50us;
      trained = '0;
      for (int a = 0; a < ANTENNAS; a++) begin
        read_register(antenna_register(a, ANTENNA_LINK_STATUS), value);
        trained[a] = value[2:0] == 3'b111;
      end
    end while (trained != '1 && $realtime < limit);
    check(trained == '1, $sformatf("links trained %06b", trained));
    for (int a = 0; a < ANTENNAS; a++) begin
      read_register(antenna_register(a, ANTENNA_LANE_TAPS), value);
      note($sformatf("antenna %0d lane taps %0d %0d %0d", a, value[6:0], value[14:8], value[22:16]));
    end

    send_pps($realtime + 2us);
    limit = $realtime + 5ms;
    do begin
      #100us;
      read_register(REG_ADMIT, value);
    end while (value[13:8] != 6'h3F && $realtime < limit);
    check(value[13:8] == 6'h3F, $sformatf("every antenna valid after the PPS, ADMIT %08h", value));
  endtask

  // Waits, polling over UDP as a host would, until the admitted mask is the one given
  task automatic wait_admitted(input logic [5:0] expected, input realtime limit, input realtime period = 2ms);
    logic [31:0] value;
    do begin
      #(period);
      read_register(REG_ADMIT, value);
    end while (value[5:0] !== expected && $realtime < limit);
  endtask

  task automatic wait_boundaries(input int count);
    int target = full_boundaries + count;
    realtime limit = $realtime + (count + 1) * integration_frames * FRAME_NS;
    while (full_boundaries < target && $realtime < limit) #10us;
    check(full_boundaries >= target, $sformatf("%0d integration boundaries seen in time", count));
  endtask

  // ============================================================================================================
  // CASES
  // ============================================================================================================
  // Acquisition from the first start of the firmware, at the integration length given
  task automatic case_acquire();
    logic [31:0] value;
    realtime limit;
    int started;

    start_host();
    write_register(FW_INTEGRATION_FRAMES, integration_frames);
    start_links();
    timing_armed = 1;
    write_register(FW_MODE, 32'd1);
    started = frame_now;
    read_register(FW_MODE, value);
    check(value == 1, $sformatf("MODE reads %0d in acquisition", value));

    // 31 steps and the admission at the boundary after them
    limit = $realtime + 36 * integration_frames * FRAME_NS * 1ns;
    do begin
      #2ms;
      read_register(FW_MODE, value);
    end while (value != 0 && $realtime < limit);
    check(value == 0, $sformatf("acquisition ended, MODE %0d, %0d frames after it started", value,
                                frame_distance(frame_now, started)));
    wait_admitted(6'h3F, limit);
    for (int a = 0; a < ANTENNAS; a++)
      note($sformatf("antenna %0d admitted at frame %0d, %.3f integrations after the start of acquisition", a,
                     admit_rise[a], real'(frame_distance(admit_rise[a], started)) / integration_frames));
    #500us;
    check_beam("admitted", 6'h3F);
    wait_boundaries(2);
    #8ms;
    check_beam("one integration later", 6'h3F);
    check_health("acquisition");
  endtask

  // Rejoin of a lost antenna from a beam set to the truth in hold and then tracked
  int  lost = 3;
  int  cut_frames = 2048;                 // into the integration after settling
  real outage_ms = 50.0;

  task automatic case_rejoin();
    logic [31:0] value, words [$];
    int status, bank, returned, admitted_at, cut_frame;
    real common;
    realtime limit;
    logic [5:0] others = 6'h3F & ~(6'h01 << lost);
    int wrong_members = 0;

    start_host();
    start_links();

    // hold: the true delays and phases committed as the beam
    write_register(FW_MODE, 32'd2);
    write_register(FW_INTEGRATION_FRAMES, integration_frames);
    common = 1.0;
    for (int a = 0; a < ANTENNAS; a++) if (geometric[a] + 1.0 > common) common = $ceil(geometric[a]) + 1.0;
    read_register(REG_COMMIT_STATUS, value);
    bank = value[1] ? 0 : 1;
    for (int a = 0; a < ANTENNAS; a++) begin
      real needed = common - geometric[a];
      int coarse = int'($floor(needed + 0.5));
      real fine = needed - coarse;
      words = {};
      for (int k = 0; k < CHANNELS; k++) begin
        real angle = -phase[a] - 2.0 * PI * channel_frequency(k) * fine;
        int re = int'($floor(128.0 * $cos(angle) + 0.5));
        int im = int'($floor(128.0 * $sin(angle) + 0.5));
        words.push_back({14'h0, 9'(re), 9'(im)});
      end
      write_register(antenna_register(a, ANTENNA_DELAY), coarse);
      write_words(WEIGHT_BASE + 1024 * a + 256 * bank, words, status);
      check(status == 0, $sformatf("true weights of antenna %0d written, status %0d", a, status));
    end
    write_register(REG_INTEGRATION_ANCHOR, (frame_now + 400) % EPOCH_FRAMES);
    write_register(REG_ADMIT_SET, 32'h3F);
    write_register(REG_ADMIT_CLEAR, 32'h0);
    write_register(REG_COMMIT, 32'h1);
    #200us;
    check_beam("true weights in hold", 6'h3F);

    // tracking from what the hardware applies
    timing_armed = 1;
    write_register(FW_MODE, 32'd0);
    wait_boundaries(3);
    #8ms;
    check_beam("settled", 6'h3F);

    // cut the link at a stated frame of the next integration, restore it after the outage
    wait_boundaries(1);
    #(cut_frames * FRAME_NS * 1ns);
    cut_frame = frame_now;
    running[lost] = 1'b0;
    note($sformatf("link %0d cut at frame %0d for %.1f ms", lost, cut_frame, outage_ms));
    limit = $realtime + outage_ms * 1ms;
    while ($realtime < limit - 2.5ms) begin
      #2ms;
      read_register(REG_ADMIT, value);
      if (value[21:16] !== others) wrong_members++;
    end
    #(limit - $realtime);
    running[lost] = 1'b1;
    note($sformatf("link %0d restored at frame %0d", lost, frame_now));
    check(wrong_members <= 1, $sformatf("beam on the other five during the outage, %0d polls of ADMIT found other members",
                                        wrong_members));

    // return is the first valid frame after the restore, admission the first applied admit bit after that
    valid_rise[lost] = -1;
    admit_rise[lost] = -1;
    limit = $realtime + 10ms;
    while (valid_rise[lost] < 0 && $realtime < limit) #10us;
    returned = valid_rise[lost];
    check(returned >= 0, $sformatf("antenna %0d valid again at frame %0d", lost, returned));
    wait_admitted(6'h3F, $realtime + 3 * integration_frames * FRAME_NS * 1ns, 1ms);
    admitted_at = admit_rise[lost];
    check(admitted_at >= 0 && frame_distance(admitted_at, returned) <= 2 * integration_frames,
          $sformatf("antenna %0d admitted at frame %0d, %.3f integrations after its return (at most 2)", lost,
                    admitted_at, real'(frame_distance(admitted_at, returned)) / integration_frames));
    #500us;
    check_beam("rejoined", 6'h3F);
    check_health("rejoin");
  endtask

  // ============================================================================================================
  // RUN
  // ============================================================================================================
  initial begin
    realtime started;
    $timeformat(-6, 3, " us", 14);
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "+case=<acquire|rejoin> is missing");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("snr_db=%f", snr_db));
    void'($value$plusargs("carrier=%f", carrier));
    void'($value$plusargs("integration=%d", integration_frames));
    void'($value$plusargs("lost=%d", lost));
    void'($value$plusargs("cut_frames=%d", cut_frames));
    void'($value$plusargs("outage_ms=%f", outage_ms));
    void'($value$plusargs("delay_bound=%f", delay_bound));
    void'($value$plusargs("phase_bound=%f", phase_bound));
    sky_setup(seed, snr_db, carrier);
    for (int a = 0; a < ANTENNAS; a++) begin
      if (!$value$plusargs($sformatf("geometric%0d=%%f", a), geometric[a]) ||
          !$value$plusargs($sformatf("phase%0d=%%f", a), phase[a]))
        $fatal(1, "+geometric%0d and +phase%0d are needed", a, a);
      sky_antenna(a, geometric[a], phase[a]);
      note($sformatf("antenna %0d sees the downlink %.4f samples late at phase %.4f rad", a, geometric[a], phase[a]));
    end

    #300us;
    case (case_name)
      "acquire": case_acquire();
      "rejoin":  case_rejoin();
      default:   $fatal(1, "unknown case %s", case_name);
    endcase

    check(host_failures == 0, $sformatf("%0d host reads without a good reply", host_failures));
    check(bad_frames == 0, $sformatf("%0d transmitted frames with a bad preamble or FCS", bad_frames));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "case %s failed", case_name);
    $finish;
  end

  // A run that has not ended by its limit fails with its counts.
  initial begin
    real limit_ms = 2000.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1ms);
    check(0, $sformatf("case %s still running at its limit of %.0f ms", case_name, limit_ms));
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "case %s did not finish", case_name);
  end

  // progress line every millisecond of device time
  initial forever begin
    #1ms;
    $display("%t progress: frame %0d, admitted %06b, valid %06b, %0d commits", $realtime, frame_now, admitted_now,
             valid_now, commits_seen);
    $fflush;
  end

endmodule
