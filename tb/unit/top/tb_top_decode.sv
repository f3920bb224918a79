`timescale 1ns / 1ps

module tb_top_decode;

  localparam int RESULTS = 'h8000;             // byte address of the program's results
  localparam int RUN_LIMIT_NS = 2_000_000;

  localparam logic [31:0] ID_VALUE = 32'h4B46_5343;
  localparam logic [31:0] BOOT_KEY = 32'h424F_4F54;
  localparam int          ERROR_FLASH_REFUSED = 5;

  // PINS
  logic        ref_clk_p = 1'b0;
  logic        pps = 1'b0;
  logic [5:0]  link_clk_p = '0;
  logic [17:0] link_data_p = '0;
  logic [2:0]  beam_data_p, aux_data_p;
  logic        beam_clk_p, aux_clk_p;
  logic        eth_rxc = 1'b0;
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd = '0;
  logic        eth_txc, eth_tx_ctl;
  logic [3:0]  eth_txd;
  logic        eth_mdc;
  tri1         eth_mdio;                      // board pull-up, no PHY
  tri1         program_n;                     // board pull-up
  logic        flash_csn, flash_mosi;
  tri1         flash_miso;

  bit eth_rxc_running = 1'b1;

  always #5.0 ref_clk_p = !ref_clk_p;
  always #4.0 if (eth_rxc_running || eth_rxc) eth_rxc = !eth_rxc;

  combiner_top dut (.*);

  spi_flash flash (.csn(flash_csn), .clk(dut.flash_clock.cclk), .mosi(flash_mosi), .miso(flash_miso));

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t ns: %s", $realtime, message);
    end
  endtask

  // DECODE MONITOR
  // Every access on the CPU's bus must be answered by exactly the slave that the address map names, and the
  // CPU must get that slave's read data.
  typedef enum {MAC, FLASH, CORE} slave_t;

  function automatic slave_t expected_slave(input logic [17:0] address);
    if (address >= 18'h00020 && address <= 18'h0002F) return MAC;
    if (address >= 18'h30000 && address <= 18'h31FFF) return MAC;
    if (address >= 18'h00040 && address <= 18'h0004F) return FLASH;
    return CORE;
  endfunction

  int accesses = 0;
  int answered [3] = '{0, 0, 0};

  always @(posedge dut.cpu_clk)
    if (dut.bus_request && dut.bus_acknowledge) begin
      slave_t slave;
      logic [31:0] data;
      accesses++;
      check(dut.mac_acknowledge + dut.flash_acknowledge + dut.core_acknowledge == 1,
            $sformatf("0x%05h answered by %0d slaves", dut.bus_address,
                      dut.mac_acknowledge + dut.flash_acknowledge + dut.core_acknowledge));
      slave = dut.mac_acknowledge ? MAC : dut.flash_acknowledge ? FLASH : CORE;
      data  = slave == MAC ? dut.mac_read_data : slave == FLASH ? dut.flash_read_data : dut.core_read_data;
      answered[slave]++;
      check(slave == expected_slave(dut.bus_address),
            $sformatf("0x%05h answered by %s, %s expected", dut.bus_address, slave.name(),
                      expected_slave(dut.bus_address).name()));
      if (!dut.bus_write)
        check(dut.bus_read_data == data, $sformatf("read of 0x%05h passes 0x%08h for 0x%08h", dut.bus_address,
                                                   dut.bus_read_data, data));
    end

  // ENCODERS
  function automatic logic [31:0] lui(input int rd, input logic [19:0] upper);
    return {upper, 5'(rd), 7'b0110111};
  endfunction

  function automatic logic [31:0] addi(input int rd, input int rs1, input int immediate);
    return {12'(immediate), 5'(rs1), 3'd0, 5'(rd), 7'b0010011};
  endfunction

  function automatic logic [31:0] andi(input int rd, input int rs1, input int immediate);
    return {12'(immediate), 5'(rs1), 3'd7, 5'(rd), 7'b0010011};
  endfunction

  function automatic logic [31:0] lw(input int rd, input int rs1, input int offset);
    return {12'(offset), 5'(rs1), 3'd2, 5'(rd), 7'b0000011};
  endfunction

  function automatic logic [31:0] sw(input int rs2, input int rs1, input int offset);
    logic [11:0] immediate;
    immediate = 12'(offset);
    return {immediate[11:5], 5'(rs2), 5'(rs1), 3'd2, immediate[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] bne(input int rs1, input int rs2, input int offset);
    logic [12:0] immediate;
    immediate = 13'(offset);
    return {immediate[12], immediate[10:5], 5'(rs2), 5'(rs1), 3'd1, immediate[4:1], immediate[11], 7'b1100011};
  endfunction

  localparam logic [31:0] HALT = 32'h0000_006F;  // jal x0, 0

  // PROGRAM
  // Straight-line code built here and placed in the CPU's memory before its reset ends. x1 holds the bus
  // address, x2 the data, x3 the result pointer.
  logic [31:0] image [$];

  function automatic void emit(input logic [31:0] word);
    image.push_back(word);
  endfunction

  function automatic void point(input logic [17:0] address);
    logic [31:0] byte_address;
    byte_address = 32'h1000_0000 + 4 * address;
    emit(lui(1, 20'((byte_address + 32'h800) >> 12)));
    emit(addi(1, 1, 12'(byte_address)));
  endfunction

  function automatic void bus_read(input logic [17:0] address);
    point(address);
    emit(lw(2, 1, 0));
    emit(sw(2, 3, 0));
    emit(addi(3, 3, 4));
  endfunction

  function automatic void bus_write(input logic [17:0] address, input logic [31:0] data);
    point(address);
    emit(lui(2, 20'((data + 32'h800) >> 12)));
    emit(addi(2, 2, 12'(data)));
    emit(sw(2, 1, 0));
  endfunction

  // Polls FLASH_STATUS until the bits of mask clear
  function automatic void flash_wait(input int mask);
    point(18'h041);
    emit(lw(2, 1, 0));
    emit(andi(2, 2, mask));
    emit(bne(2, 0, -8));
  endfunction

  logic [17:0] read_addresses [] = '{18'h000, 18'h01F, 18'h020, 18'h02F, 18'h030, 18'h03F, 18'h040, 18'h042,
                                     18'h04F, 18'h050, 18'h2FFFF, 18'h30000, 18'h31FFF, 18'h32000, 18'h3FFFF};

  initial begin
    emit(lui(3, 20'(RESULTS >> 12)));
    foreach (read_addresses[i]) bus_read(read_addresses[i]);

    // Writes through the decoder, read back
    bus_write(18'h020, 32'h0000_1234);
    bus_read(18'h020);
    bus_write(18'h042, 32'd5);
    bus_read(18'h042);
    bus_write(18'h042, 32'd1);

    // BOOT with chip select held is refused
    bus_write(18'h040, 32'h0000_0005);
    flash_wait(1);
    bus_read(18'h041);
    bus_write(18'h007, BOOT_KEY);
    bus_read(18'h003);

    // Released, then BOOT pulls PROGRAMN
    bus_write(18'h040, 32'h0000_0105);
    flash_wait(3);
    bus_read(18'h041);
    bus_write(18'h007, BOOT_KEY);
    emit(HALT);

    foreach (image[i]) dut.cpu.memory.storage[i] = image[i];
  end

  function automatic logic [31:0] result(input int index);
    return dut.cpu.memory.storage[RESULTS / 4 + index];
  endfunction

  // STEPS
  initial begin
    int index;

    wait (dut.cpu_rst === 1'b1);
    @(negedge dut.cpu_rst);

    fork
      begin
        wait (program_n === 1'b0);
      end
      begin
        #(RUN_LIMIT_NS);
      end
    join_any
    disable fork;
    check(program_n === 1'b0, "PROGRAMN low after the BOOT key with the flash idle");

    index = 0;
    foreach (read_addresses[i]) begin
      logic [31:0] expected;
      case (read_addresses[i])
        18'h000: expected = ID_VALUE;
        18'h042: expected = 32'd1;
        default: expected = 32'd0;
      endcase
      check(result(index) == expected, $sformatf("0x%05h read 0x%08h, 0x%08h expected", read_addresses[i],
                                                result(index), expected));
      index++;
    end
    check(result(index) == 32'h0000_1234, $sformatf("MAC_HIGH read back 0x%08h", result(index)));
    check(result(index + 1) == 32'd5, $sformatf("FLASH_DIVIDER read back 0x%08h", result(index + 1)));
    check(result(index + 2) == 32'h2, $sformatf("FLASH_STATUS 0x%08h with chip select held", result(index + 2)));
    check(result(index + 3)[ERROR_FLASH_REFUSED], $sformatf("ERROR 0x%08h after BOOT with the flash busy",
                                                            result(index + 3)));
    check(result(index + 4) == 32'h0, $sformatf("FLASH_STATUS 0x%08h after the release", result(index + 4)));
    check(answered[MAC] >= 6 && answered[FLASH] >= 8 && answered[CORE] >= 10,
          $sformatf("accesses answered: MAC %0d, flash %0d, core %0d", answered[MAC], answered[FLASH], answered[CORE]));

    // RXC stopped and restarted: eth_rx_rst follows the clock monitor
    begin
      realtime stopped, returned, asserted, released;
      fork
        if (dut.eth_rx_rst) @(negedge dut.eth_rx_rst);
        #(100_000);
      join_any
      disable fork;
      check(!dut.eth_rx_rst, "eth_rx_rst released with RXC running");
      eth_rxc_running = 1'b0;
      stopped = $realtime;
      fork
        @(posedge dut.eth_rx_rst);
        #(5_000);
      join_any
      disable fork;
      asserted = $realtime;
      check(dut.eth_rx_rst, "eth_rx_rst asserted after RXC stopped");
      $display("eth_rx_rst %0.1f ns after RXC stopped", asserted - stopped);
      check(asserted - stopped < 1_500, $sformatf("eth_rx_rst %0.1f ns after RXC stopped", asserted - stopped));
      #(10_000);
      eth_rxc_running = 1'b1;
      returned = $realtime;
      fork
        @(negedge dut.eth_rx_rst);
        #(60_000);
      join_any
      disable fork;
      released = $realtime;
      check(!dut.eth_rx_rst, "eth_rx_rst released after RXC returned");
      $display("eth_rx_rst released %0.1f ns after RXC returned", released - returned);
      check(released - returned >= 1_024 * 16.666 + 1_024 * 8.0,
            $sformatf("eth_rx_rst released %0.1f ns after RXC returned", released - returned));
    end

    $display("%0d bus accesses, %0d passed, %0d failed", accesses, checks - failures, failures);
    if (failures == 0) $display("PASS tb_top_decode");
    else $display("FAIL tb_top_decode");
    $finish;
  end

  // PROGRAMN must stay released until the accepted key
  initial begin
    wait (dut.cpu_rst === 1'b1);
    @(negedge dut.cpu_rst);
    wait (dut.bus_request && dut.bus_address == 18'h007 && dut.bus_write_data == BOOT_KEY);
    @(negedge dut.bus_request);
    repeat (40) @(posedge dut.cpu_clk);
    check(program_n === 1'b1, "PROGRAMN released after the BOOT key with chip select held");
  end

endmodule
