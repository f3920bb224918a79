// Four-state run of combiner_top with the firmware running: pins and the CPU, MAC and flash handshakes after reset.
`timescale 1ns / 1fs

module tb_fourstate_top;
  import tb_link_pkg::*;

  localparam int ANTENNAS = 6;

  // DEVICE PINS
  logic        ref_clk_p = 1'b0;
  logic        pps = 1'b0;
  wire  [5:0]  link_clk_p;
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

  spi_flash flash (.csn(flash_csn), .clk(dut.flash_clock.cclk), .mosi(flash_mosi), .miso(flash_miso));

  always #5.0 ref_clk_p = ~ref_clk_p;

  // DIGITIZER LINKS
  // The link models' bits go back on the pins, each change half a clock from the edge that samples it.
  real pps_time = 0.5e9;
  int  first_count = 0;
  logic [5:0] source_q [ANTENNAS];
  logic [2:0] source_cflag [ANTENNAS];
  int  sent_count [ANTENNAS];
  bit  sent_valid [ANTENNAS];
  int  restarts [ANTENNAS];
  logic link_clk [ANTENNAS];

  // Icarus takes the index as a variable here unless the genvar is declared apart.
  genvar a;

  for (a = 0; a < ANTENNAS; a++) begin : g_link

    link_source #(.ANTENNA(a)) source (
      .pps_time(pps_time), .first_count(first_count), .offset_ppm(20 * a - 50), .running(1'b1),
      .stall(1'b0), .resync(1'b0), .error_rate(0), .eye_window(1'b0),
      .delay_loadn(3'b111), .delay_move(3'b000), .delay_direction(3'b000), .delay_cflag(source_cflag[a]),
      .link_clk(link_clk[a]), .link_q(source_q[a]),
      .sent_count(sent_count[a]), .sent_valid(sent_valid[a]), .restarts(restarts[a]));

    assign link_clk_p[a] = link_clk[a];

    // A word is taken on the falling edge, its first bits go out there and its second bits on the rising edge.
    logic [5:0] word;

    always @(negedge link_clk[a]) begin
      word = source_q[a];
      for (int lane = 0; lane < 3; lane++) link_data_p[3 * a + lane] <= word[2 * lane];
    end

    always @(posedge link_clk[a])
      for (int lane = 0; lane < 3; lane++) link_data_p[3 * a + lane] <= word[2 * lane + 1];
  end

  // RGMII RECEIVE
  // ARP requests from the host every half millisecond, data 2 ns ahead of each RXC edge.
  logic [8:0] rx_queue [$];

  initial forever begin
    logic [8:0] symbol;
    symbol = rx_queue.size() != 0 ? rx_queue.pop_front() : 9'h000;
    {eth_rx_ctl, eth_rxd} = {symbol[8], symbol[3:0]};
    #2 eth_rxc = 1'b1;
    #2 {eth_rx_ctl, eth_rxd} = {symbol[8], symbol[7:4]};
    #2 eth_rxc = 1'b0;
    #2;
  end

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  task automatic send_arp();
    logic [7:0] frame [64];
    logic [31:0] crc = '1;
    logic [8*42-1:0] header;
    header = {48'hFFFF_FFFF_FFFF, 48'h0200_0000_0001, 16'h0806, 16'h0001, 16'h0800, 16'h0604, 16'h0001,
              48'h0200_0000_0001, 32'hC0A8_0A01, 48'h0, 32'hC0A8_0A02};
    for (int i = 0; i < 60; i++) frame[i] = i < 42 ? header[8 * (41 - i) +: 8] : 8'h00;
    for (int i = 0; i < 60; i++) crc = crc_update(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame[60 + i] = crc[8 * i +: 8];
    for (int i = 0; i < 7; i++) rx_queue.push_back(9'h155);
    rx_queue.push_back(9'h1D5);
    for (int i = 0; i < 64; i++) rx_queue.push_back({1'b1, frame[i]});
    for (int i = 0; i < 12; i++) rx_queue.push_back(9'h000);
  endtask

  int tx_frames = 0;
  always @(negedge eth_tx_ctl) tx_frames++;

  // MDIO
  // No PHY drives the line, so every poll reads the pull-up.

  // UNKNOWN CHECKS
  // Each signal is sampled on the falling edge of its clock from the first edge after its reset is released.
  localparam int SIGNALS = 32;
  string   names [SIGNALS];
  int      samples [SIGNALS];
  int      unknowns [SIGNALS];
  realtime first_unknown [SIGNALS];
  bit      dp_ready = 1'b0;
  bit      cpu_ready = 1'b0;
  bit      out_ready = 1'b0;
  bit      tx_ready = 1'b0;
  bit      rx_ready = 1'b0;

  always @(negedge dut.dp_clk) if (dut.dp_rst === 1'b0) dp_ready <= 1'b1;
  always @(negedge dut.cpu_clk) if (dut.cpu_rst === 1'b0) cpu_ready <= 1'b1;
  always @(negedge dut.out_clk) if (dut.out_rst === 1'b0) out_ready <= 1'b1;
  always @(negedge dut.eth_tx_clk) if (dut.eth_tx_rst === 1'b0) tx_ready <= 1'b1;
  always @(negedge dut.eth_rx_clk) if (dut.eth_rx_rst === 1'b0) rx_ready <= 1'b1;

  task automatic sample(input int index, input bit unknown);
    samples[index]++;
    if (unknown) begin
      if (unknowns[index] == 0) first_unknown[index] = $realtime;
      unknowns[index]++;
    end
  endtask

`define WATCH(index, name, clock, ready, expression) \
  initial names[index] = name; \
  always @(negedge clock) if (ready) sample(index, $isunknown(expression));

  // PINS
  `WATCH(0, "program_n", dut.cpu_clk, cpu_ready, program_n)
  `WATCH(1, "flash_csn and flash_mosi", dut.cpu_clk, cpu_ready, {flash_csn, flash_mosi})
  `WATCH(2, "flash clock", dut.cpu_clk, cpu_ready, dut.flash_clock.cclk)
  `WATCH(3, "eth_tx_ctl and eth_txd", dut.eth_tx_clk, tx_ready, {eth_tx_ctl, eth_txd})
  `WATCH(4, "eth_txc", dut.eth_tx_clk, tx_ready, eth_txc)
  `WATCH(5, "eth_mdc and MDIO drive", dut.cpu_clk, cpu_ready, {eth_mdc, dut.mdio_enable})
  `WATCH(6, "beam and reserved link data", dut.out_clk, out_ready, {beam_data_p, aux_data_p})
  `WATCH(7, "beam and reserved link clocks", dut.out_clk, out_ready, {beam_clk_p, aux_clk_p})

  // CPU
  `WATCH(8, "cpu bus_request and bus_write", dut.cpu_clk, cpu_ready, {dut.cpu.bus_request, dut.cpu.bus_write})
  `WATCH(9, "cpu bus_address with bus_request", dut.cpu_clk, cpu_ready,
         dut.cpu.bus_request ? dut.cpu.bus_address : 18'd0)
  `WATCH(10, "cpu bus_write_data with a write", dut.cpu_clk, cpu_ready,
         dut.cpu.bus_request && dut.cpu.bus_write ? dut.cpu.bus_write_data : 32'd0)
  `WATCH(11, "bus_acknowledge", dut.cpu_clk, cpu_ready, dut.bus_acknowledge)
  `WATCH(12, "bus_read_data with bus_acknowledge", dut.cpu_clk, cpu_ready,
         dut.bus_acknowledge ? dut.bus_read_data : 32'd0)
  `WATCH(13, "cpu retire_valid and halted", dut.cpu_clk, cpu_ready, {dut.cpu.retire_valid, dut.cpu.halted})
  `WATCH(14, "cpu retire_pc with retire_valid", dut.cpu_clk, cpu_ready,
         dut.cpu.retire_valid ? dut.cpu.retire_pc : 32'd0)
  `WATCH(15, "cpu retire_rd_data with a register write", dut.cpu_clk, cpu_ready,
         dut.cpu.retire_valid && dut.cpu.retire_rd != 0 ? dut.cpu.retire_rd_data : 32'd0)

  // HOST PORT AND FLASH
  `WATCH(16, "mac bus_acknowledge", dut.cpu_clk, cpu_ready, dut.mac_acknowledge)
  `WATCH(17, "mac read data with its acknowledge", dut.cpu_clk, cpu_ready,
         dut.mac_acknowledge ? dut.mac_read_data : 32'd0)
  `WATCH(18, "flash bus_acknowledge", dut.cpu_clk, cpu_ready, dut.flash_acknowledge)
  `WATCH(19, "flash read data with its acknowledge", dut.cpu_clk, cpu_ready,
         dut.flash_acknowledge ? dut.flash_read_data : 32'd0)
  `WATCH(20, "core bus_acknowledge", dut.cpu_clk, cpu_ready, dut.core_acknowledge)
  `WATCH(21, "flash_busy and phy_link_up", dut.cpu_clk, cpu_ready, {dut.flash_busy, dut.phy_link_up})
  `WATCH(22, "tx_rise and tx_fall", dut.eth_tx_clk, tx_ready, {dut.tx_rise, dut.tx_fall})
  `WATCH(23, "reset_control, cpu_reset_request, boot_request", dut.cpu_clk, cpu_ready,
         {dut.reset_control, dut.cpu_reset_request, dut.boot_request})
  `WATCH(24, "domain resets", dut.cpu_clk, cpu_ready,
         {dut.dp_rst, dut.out_rst, dut.cpu_rst, dut.eth_rx_rst, dut.eth_tx_rst})
  `WATCH(25, "rx_rise and rx_fall", dut.eth_rx_clk, rx_ready, {dut.rx_rise, dut.rx_fall})

  localparam int USED = 26;

  int retired = 0;
  int halts = 0;
  always @(negedge dut.cpu_clk) if (cpu_ready && dut.cpu.retire_valid === 1'b1) retired++;
  always @(posedge dut.cpu.halted) halts++;

  initial begin
    real run_us = 4000.0;
    int total_unknown = 0;
    int total_samples = 0;
    int unchecked = 0;
    string when;
    void'($value$plusargs("run_us=%f", run_us));
    for (int i = 500; i < run_us; i += 500) begin
      #500us;
      send_arp();
    end
    #500us;
    $display("%-60s %9s %9s %s", "signal", "samples", "unknown", "first unknown");
    for (int i = 0; i < USED; i++) begin
      when = "-";
      if (unknowns[i] != 0) when = $sformatf("%0.3f us", first_unknown[i] / 1000.0);
      $display("%-60s %9d %9d %s", names[i], samples[i], unknowns[i], when);
      total_unknown += unknowns[i];
      total_samples += samples[i];
      if (samples[i] == 0) unchecked++;
    end
    $display("TRAFFIC instructions retired %0d, halts %0d, frames sent by the MAC %0d", retired, halts, tx_frames);
    $display("FOURSTATE signals %0d, samples checked %0d, unknown %0d, unchecked signals %0d", USED, total_samples,
             total_unknown, unchecked);
    if (total_unknown != 0 || unchecked != 0 || retired == 0 || halts != 0 || tx_frames == 0)
      $display("FOURSTATE FAIL");
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
