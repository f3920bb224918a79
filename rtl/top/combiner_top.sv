// Device shell of the combiner: I/O cells, PLLs, domain resets, the CPU and the host port.
module combiner_top #(
  parameter FIRMWARE = ""                // $readmemh image of the CPU memory, untyped for Icarus
) (
  // STATION REFERENCE AND TIMING
  input  logic        ref_clk_p,          // 100 MHz, LVDS
  input  logic        pps,

  // INPUT LINKS
  input  logic [5:0]  link_clk_p,
  input  logic [17:0] link_data_p,        // lane l of link n at 3 n + l

  // OUTPUT LINKS
  output logic [2:0]  beam_data_p,
  output logic        beam_clk_p,
  output logic [2:0]  aux_data_p,
  output logic        aux_clk_p,

  // RGMII
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,

  // CONFIGURATION
  output wire         program_n,
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam int LINKS = 6;

  // CLOCKS
  logic dp_clk, out_clk, out_clk_90, cpu_clk;
  logic eth_tx_clk, eth_tx_clk_90, eth_rx_clk;
  logic link_clk [LINKS];
  logic pll0_lock, pll1_lock;

  // PLL 0, VCO 600 MHz from the station reference
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(5),   .CLKOP_CPHASE(2),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),   .CLKOS_CPHASE(2),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4),  .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(10), .CLKOS3_CPHASE(2), .CLKOS3_FPHASE(0),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD")
  ) pll0 (
    .CLKI(ref_clk_p), .CLKFB(dp_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(dp_clk), .CLKOS(out_clk), .CLKOS2(out_clk_90), .CLKOS3(cpu_clk),
    .LOCK(pll0_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL 1, VCO 625 MHz from out_clk
  // The 90 degree output needs 1.25 VCO periods, so it uses the fine phase step (FPHASE 2 of 8).
  EHXPLLL #(
    .CLKI_DIV(6), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD")
  ) pll1 (
    .CLKI(out_clk), .CLKFB(eth_tx_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_tx_clk), .CLKOS(eth_tx_clk_90), .CLKOS2(), .CLKOS3(),
    .LOCK(pll1_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign eth_rx_clk = eth_rxc;

  // RESETS
  // Every domain is held while PLL 0 is unlocked and while its RESET_CONTROL bit is set. out_rst follows
  // dp_rst as well, and each link and eth_rx also wait for their clock to run steadily.
  logic dp_rst, out_rst, cpu_rst, eth_tx_rst, eth_rx_rst;
  logic link_rst [LINKS];
  logic link_absent [LINKS];
  logic eth_rx_absent;
  logic [13:0] reset_control;             // cpu_clk, from the register block
  logic cpu_reset_request;

  reset_generator dp_reset  (.clk(dp_clk),  .hold(~pll0_lock | reset_control[0]), .rst(dp_rst));
  reset_generator out_reset (.clk(out_clk), .hold(~pll0_lock | reset_control[1] | dp_rst), .rst(out_rst));
  reset_generator cpu_reset (.clk(cpu_clk), .hold(~pll0_lock | cpu_reset_request), .rst(cpu_rst));
  reset_generator eth_tx_reset (
    .clk(eth_tx_clk), .hold(~pll0_lock | ~pll1_lock | reset_control[3]), .rst(eth_tx_rst)
  );

  // The clock monitors follow PLL 0 only, so a dp_clk or cpu_clk reset never resets a link or eth_rx.
  logic dp_monitor_rst, cpu_monitor_rst;

  reset_generator dp_monitor_reset  (.clk(dp_clk),  .hold(~pll0_lock), .rst(dp_monitor_rst));
  reset_generator cpu_monitor_reset (.clk(cpu_clk), .hold(~pll0_lock), .rst(cpu_monitor_rst));

  clock_monitor eth_rx_monitor (
    .monitored_clk(eth_rx_clk), .clk(cpu_clk), .rst(cpu_monitor_rst), .absent(eth_rx_absent)
  );
  reset_generator eth_rx_reset (
    .clk(eth_rx_clk), .hold(~pll0_lock | eth_rx_absent | reset_control[2]), .rst(eth_rx_rst)
  );

  // INPUT LINKS
  logic [5:0] link_q [LINKS];
  logic [2:0] delay_loadn [LINKS];
  logic [2:0] delay_move [LINKS];
  logic [2:0] delay_direction [LINKS];
  logic [2:0] delay_cflag [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : input_link
    assign link_clk[link] = link_clk_p[link];

    clock_monitor monitor (
      .monitored_clk(link_clk[link]), .clk(dp_clk), .rst(dp_monitor_rst), .absent(link_absent[link])
    );
    reset_generator reset (
      .clk(link_clk[link]), .hold(~pll0_lock | link_absent[link] | reset_control[8 + link]), .rst(link_rst[link])
    );

    for (genvar lane = 0; lane < 3; lane++) begin : lane_input
      logic delayed;

      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(link_data_p[3 * link + lane]),
        .LOADN(delay_loadn[link][lane]), .MOVE(delay_move[link][lane]),
        .DIRECTION(delay_direction[link][lane]),
        .Z(delayed), .CFLAG(delay_cflag[link][lane])
      );

      IDDRX1F #(.GSR("DISABLED")) capture (
        .D(delayed), .SCLK(link_clk[link]), .RST(1'b0),
        .Q0(link_q[link][2 * lane]), .Q1(link_q[link][2 * lane + 1])
      );
    end
  end

  // OUTPUT LINKS
  logic [5:0] beam_q, aux_q;

  for (genvar lane = 0; lane < 3; lane++) begin : output_lane
    ODDRX1F #(.GSR("DISABLED")) beam_data (
      .SCLK(out_clk), .RST(1'b0), .D0(beam_q[2 * lane]), .D1(beam_q[2 * lane + 1]), .Q(beam_data_p[lane])
    );
    ODDRX1F #(.GSR("DISABLED")) aux_data (
      .SCLK(out_clk), .RST(1'b0), .D0(aux_q[2 * lane]), .D1(aux_q[2 * lane + 1]), .Q(aux_data_p[lane])
    );
  end

  // Forwarded clocks come from out_clk_90, so each edge sits in the middle of a data bit.
  ODDRX1F #(.GSR("DISABLED")) beam_clock (
    .SCLK(out_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(beam_clk_p)
  );
  ODDRX1F #(.GSR("DISABLED")) aux_clock (
    .SCLK(out_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(aux_clk_p)
  );

  // RGMII RECEIVE
  logic [4:0] rx_rise, rx_fall;           // {ctl, data}
  logic [4:0] rx_pins;

  assign rx_pins = {eth_rx_ctl, eth_rxd};

  // The zero-hold delay holds the data back by about RXC's insertion through the primary clock, without which
  // the IDDR hold from a PHY with its own receive delay does not close. nextpnr takes DEL_VALUE over the
  // mode's own tap count, so the mode's 59 taps are given there too.
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : rgmii_rx
    logic delayed;

    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(59)) delay (.A(rx_pins[bit_index]), .Z(delayed));

    IDDRX1F #(.GSR("DISABLED")) capture (
      .D(delayed), .SCLK(eth_rx_clk), .RST(1'b0),
      .Q0(rx_rise[bit_index]), .Q1(rx_fall[bit_index])
    );
  end

  // RGMII TRANSMIT
  logic [4:0] tx_rise, tx_fall;           // {ctl, data}
  logic [4:0] tx_pins;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : rgmii_tx
    ODDRX1F #(.GSR("DISABLED")) drive (
      .SCLK(eth_tx_clk), .RST(1'b0), .D0(tx_rise[bit_index]), .D1(tx_fall[bit_index]), .Q(tx_pins[bit_index])
    );
  end

  assign {eth_tx_ctl, eth_txd} = tx_pins;

  ODDRX1F #(.GSR("DISABLED")) rgmii_tx_clock (
    .SCLK(eth_tx_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc)
  );

  // MANAGEMENT, FLASH AND PROGRAMN
  logic mdio_out, mdio_enable;
  logic flash_clk, flash_busy;
  logic boot_request;

  assign eth_mdio  = mdio_enable ? mdio_out : 1'bz;
  assign program_n = boot_request ? 1'b0 : 1'bz;

  USRMCLK flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

  // CPU
  logic        bus_request;
  logic        bus_write;
  logic [17:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;

  cpu_subsystem #(.MEMORY_INIT(FIRMWARE)) cpu (
    .clk(cpu_clk), .rst(cpu_rst),
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_acknowledge, .bus_read_data,
    .retire_valid(), .retire_pc(), .retire_instruction(), .retire_rd(), .retire_rd_data(), .retire_store(),
    .retire_memory_address(), .retire_store_data(), .halted(), .fault_cause()
  );

  // REGISTER BUS DECODE
  // The host-port block and frame windows go to the MAC, the flash block to the flash controller and every
  // other address to the core. The master holds the address until the acknowledge, so the read data select
  // can follow it directly.
  logic mac_select, flash_select, core_select;
  logic mac_acknowledge, flash_acknowledge, core_acknowledge;
  logic [31:0] mac_read_data, flash_read_data, core_read_data;

  assign mac_select   = bus_address[17:4] == 14'h0002 || bus_address[17:13] == 5'b11000;
  assign flash_select = bus_address[17:4] == 14'h0004;
  assign core_select  = !mac_select && !flash_select;

  assign bus_acknowledge = mac_acknowledge | flash_acknowledge | core_acknowledge;
  assign bus_read_data   = mac_select ? mac_read_data : flash_select ? flash_read_data : core_read_data;

  // HOST PORT
  logic phy_link_up;

  eth_mac mac (
    .cpu_clk, .cpu_rst,
    .bus_request(bus_request && mac_select), .bus_write, .bus_address, .bus_write_data,
    .bus_acknowledge(mac_acknowledge), .bus_read_data(mac_read_data),
    .eth_rx_clk, .eth_rx_rst, .rx_rise, .rx_fall,
    .eth_tx_clk, .eth_tx_rst, .tx_rise, .tx_fall,
    .mdc(eth_mdc), .mdio_out, .mdio_enable, .mdio_in(eth_mdio), .phy_link_up
  );

  flash_controller flash (
    .clk(cpu_clk), .rst(cpu_rst),
    .bus_request(bus_request && flash_select), .bus_write, .bus_address, .bus_write_data,
    .bus_acknowledge(flash_acknowledge), .bus_read_data(flash_read_data),
    .flash_clk, .flash_csn, .flash_mosi, .flash_miso, .flash_busy
  );

  // CORE
  logic [5:0] shell_status;

  assign shell_status = {flash_busy, phy_link_up, eth_tx_rst, eth_rx_rst, pll1_lock, pll0_lock};

  combiner_core core (
    .dp_clk, .dp_rst, .cpu_clk, .cpu_rst, .out_clk, .out_rst,
    .link_clk, .link_rst, .link_q,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag,
    .beam_q, .aux_q,
    .pps,
    .bus_request(bus_request && core_select), .bus_write, .bus_address, .bus_write_data,
    .bus_acknowledge(core_acknowledge), .bus_read_data(core_read_data),
    .reset_control, .cpu_reset_request, .boot_request, .shell_status
  );

endmodule
