// Unit testbench of flash_controller against the behavioural W25Q128JV model.
`timescale 1ns / 1ps

module tb_flash;

  localparam real CLOCK_NS = 1000.0 / 60.0;
  localparam logic [17:0] FLASH_DATA    = 18'h040;
  localparam logic [17:0] FLASH_STATUS  = 18'h041;
  localparam logic [17:0] FLASH_DIVIDER = 18'h042;
  localparam logic [17:0] FLASH_WORD    = 18'h043;
  localparam int WINDOW = 'h20000;       // bytes tracked by the expected picture

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        bus_request = 1'b0, bus_write = 1'b0;
  logic [17:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic        flash_clk, flash_csn, flash_mosi, flash_busy;
  tri1         flash_miso;               // the board's pull-up, seen while the flash does not drive

  always #(CLOCK_NS / 2.0) clk = !clk;

  flash_controller controller (
    .clk, .rst, .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_acknowledge, .bus_read_data,
    .flash_clk, .flash_csn, .flash_mosi, .flash_miso, .flash_busy
  );

  spi_flash flash (.clk(flash_clk), .csn(flash_csn), .mosi(flash_mosi), .miso(flash_miso));

  // Second part, loaded from the first one's dump
  logic spare_miso;
  spi_flash spare (.clk(1'b0), .csn(1'b1), .mosi(1'b0), .miso(spare_miso));

  // CHECKS
  int checks = 0;
  int failures = 0;
  int expected_model_errors = 0;
  string work = "build/flash";

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // CCLK MONITOR
  realtime last_rise = 0.0;
  realtime shortest_period = 1.0e9;
  realtime longest_high = 0.0;
  realtime rise_time = 0.0;
  int      clock_rises = 0;

  always @(posedge flash_clk) begin
    if (clock_rises > 0 && $realtime - last_rise < shortest_period) shortest_period = $realtime - last_rise;
    last_rise = $realtime;
    rise_time = $realtime;
    clock_rises++;
  end

  always @(negedge flash_clk)
    if ($realtime - rise_time > longest_high) longest_high = $realtime - rise_time;

  always @(negedge flash_csn) clock_rises = 0;

  // EXPECTED PICTURE
  logic [7:0] expected [0:WINDOW-1];

  // BUS
  task automatic bus_access(input logic write, input logic [17:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int clocks;
    @(posedge clk);
    bus_request    <= 1'b1;
    bus_write      <= write;
    bus_address    <= address;
    bus_write_data <= data;
    clocks = 0;
    do begin
      @(posedge clk);
      clocks++;
    end while (!bus_acknowledge && clocks < 64);
    read_data = bus_read_data;
    check(clocks <= 4, $sformatf("access to 0x%03h acknowledged after %0d clocks", address, clocks));
    bus_request <= 1'b0;
  endtask

  task automatic bus_write_word(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused);
  endtask

  task automatic bus_read_word(input logic [17:0] address, output logic [31:0] data);
    bus_access(1'b0, address, 32'h0, data);
  endtask

  // SPI TRANSFERS
  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      bus_read_word(FLASH_STATUS, status);
      polls++;
    end while (status[0] && polls < 10000);
    check(!status[0], "transfer never ended");
  endtask

  task automatic transfer_byte(input logic [7:0] value, input logic release_select, output logic [7:0] received);
    logic [31:0] data;
    bus_write_word(FLASH_DATA, {23'b0, release_select, value});
    wait_idle();
    bus_read_word(FLASH_DATA, data);
    received = data[7:0];
  endtask

  task automatic send_byte(input logic [7:0] value, input logic release_select);
    logic [7:0] unused;
    transfer_byte(value, release_select, unused);
  endtask

  task automatic transfer_word(input logic [31:0] value, output logic [31:0] received);
    bus_write_word(FLASH_WORD, value);
    wait_idle();
    bus_read_word(FLASH_WORD, received);
  endtask

  // Opcode and address as one word, opcode first
  function automatic logic [31:0] command_word(input logic [7:0] opcode, input logic [23:0] address);
    return {address[7:0], address[15:8], address[23:16], opcode};
  endfunction

  // FLASH COMMANDS
  task automatic read_status(output logic [7:0] status);
    send_byte(8'h05, 1'b0);
    transfer_byte(8'h00, 1'b1, status);
  endtask

  task automatic wait_ready(output int polls);
    logic [7:0] status;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] && polls < 100000);
    check(!status[0], "BUSY never fell");
    check(!status[1], "WEL still set after the operation");
  endtask

  task automatic write_enable();
    logic [7:0] status;
    send_byte(8'h06, 1'b1);
    read_status(status);
    check(status == 8'h02, $sformatf("status 0x%02h after write enable", status));
  endtask

  task automatic erase(input logic [7:0] opcode, input logic [23:0] address, output int polls);
    int size;
    size = opcode == 8'h20 ? 4096 : 65536;
    write_enable();
    send_byte(opcode, 1'b0);
    send_byte(address[23:16], 1'b0);
    send_byte(address[15:8], 1'b0);
    send_byte(address[7:0], 1'b1);
    wait_ready(polls);
    for (int i = 0; i < size; i++)
      if ((address & ~(size - 1)) + i < WINDOW) expected[(address & ~(size - 1)) + i] = 8'hFF;
  endtask

  // Opcode and address in one word, data in words while more than four bytes remain, the rest in bytes
  task automatic program_page(input logic [23:0] address, input logic [7:0] data [], output int polls);
    logic [31:0] unused;
    int index;
    int at;
    write_enable();
    transfer_word(command_word(8'h02, address), unused);
    index = 0;
    while (data.size() - index > 4) begin
      transfer_word({data[index + 3], data[index + 2], data[index + 1], data[index]}, unused);
      index += 4;
    end
    while (index < data.size()) begin
      send_byte(data[index], index == data.size() - 1);
      index++;
    end
    wait_ready(polls);
    for (int i = 0; i < data.size(); i++) begin
      at = {address[23:8], 8'(address[7:0] + i)};
      if (at < WINDOW) expected[at] = expected[at] & data[i];
    end
  endtask

  task automatic read(input logic fast, input logic [23:0] address, input int count, output logic [7:0] data []);
    logic [31:0] word;
    logic [7:0] last;
    int index;
    data = new[count];
    transfer_word(command_word(fast ? 8'h0B : 8'h03, address), word);
    if (fast) send_byte(8'h00, 1'b0);
    index = 0;
    while (count - index > 4) begin
      transfer_word(32'h0, word);
      for (int i = 0; i < 4; i++) data[index + i] = word[8 * i +: 8];
      index += 4;
    end
    while (index < count) begin
      transfer_byte(8'h00, index == count - 1, last);
      data[index] = last;
      index++;
    end
  endtask

  task automatic compare_read(input logic fast, input logic [23:0] address, input int count, input string what);
    logic [7:0] data [];
    int wrong;
    read(fast, address, count, data);
    wrong = 0;
    for (int i = 0; i < count; i++)
      if (data[i] !== expected[address + i]) begin
        if (wrong < 4)
          $display("  0x%06h read 0x%02h expected 0x%02h", 24'(address + i), data[i], expected[address + i]);
        wrong++;
      end
    check(wrong == 0, $sformatf("%s: %0d of %0d bytes wrong", what, wrong, count));
  endtask

  task automatic jedec(output logic [23:0] identity);
    logic [31:0] word;
    transfer_word(32'h0000_009F, word);
    identity = word[31:8];
    send_byte(8'h00, 1'b1);
  endtask

  task automatic check_model_errors(input string what);
    check(flash.error_count == expected_model_errors,
          $sformatf("%s: model reported %0d errors, %0d expected", what, flash.error_count, expected_model_errors));
  endtask

  // SEQUENCE
  logic [31:0] word;
  logic [7:0]  status, value;
  logic [23:0] identity;
  logic [7:0]  page [];
  logic [7:0]  data [];
  int          polls, handle, rises, executed;
  realtime     started;

  initial begin
    void'($value$plusargs("work=%s", work));

    // Preload of the first 128 KB from a file
    handle = $fopen({work, "/preload.hex"}, "w");
    for (int i = 0; i < WINDOW; i++) begin
      expected[i] = 8'(i * 37 + (i >> 8));
      $fwrite(handle, "%02h\n", expected[i]);
    end
    $fclose(handle);
    flash.load_hex({work, "/preload.hex"}, 0);

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // RESET STATE
    bus_read_word(FLASH_DIVIDER, word);
    check(word == 32'd1, $sformatf("FLASH_DIVIDER reset value %0d", word));
    bus_read_word(FLASH_STATUS, word);
    check(word == 32'd0 && flash_csn && !flash_busy, "idle after reset");
    bus_read_word(18'h04F, word);
    check(word == 32'd0, "unused address reads zero");

    // IDENTIFICATION
    jedec(identity);
    check(identity == 24'h1840EF, $sformatf("JEDEC ID bytes %06h", identity));
    send_byte(8'h9F, 1'b0);
    for (int i = 0; i < 3; i++) begin
      transfer_byte(8'h00, i == 2, value);
      check(value == (i == 0 ? 8'hEF : i == 1 ? 8'h40 : 8'h18), $sformatf("JEDEC byte %0d is 0x%02h", i, value));
    end
    transfer_word(32'h0000_00AB, word);
    transfer_byte(8'h00, 1'b1, value);
    check(value == 8'h17, $sformatf("device ID 0x%02h", value));

    // DIVIDER AND CCLK
    check(shortest_period > 66.6 && shortest_period < 66.7,
          $sformatf("CCLK period %0.2f ns at d = 1", shortest_period));
    check(longest_high > 33.3 && longest_high < 33.4, $sformatf("CCLK high for %0.2f ns at d = 1", longest_high));
    bus_write_word(FLASH_DIVIDER, 32'h0);
    bus_read_word(FLASH_DIVIDER, word);
    check(word == 32'd1, $sformatf("divider written 0 reads %0d", word));
    shortest_period = 1.0e9;
    jedec(identity);
    check(shortest_period > 66.6 && shortest_period < 66.7,
          $sformatf("CCLK period %0.2f ns after a divider of 0", shortest_period));
    bus_write_word(FLASH_DIVIDER, 32'hFFFF_FFF3);
    bus_read_word(FLASH_DIVIDER, word);
    check(word == 32'd3, $sformatf("divider written 3 reads %0d", word));
    shortest_period = 1.0e9;
    jedec(identity);
    check(identity == 24'h1840EF && shortest_period > 133.3 && shortest_period < 133.4,
          $sformatf("CCLK period %0.2f ns at d = 3", shortest_period));
    bus_write_word(FLASH_DIVIDER, 32'd15);
    shortest_period = 1.0e9;
    jedec(identity);
    check(identity == 24'h1840EF && shortest_period > 533.3 && shortest_period < 533.4,
          $sformatf("CCLK period %0.2f ns at d = 15", shortest_period));
    bus_write_word(FLASH_DIVIDER, 32'd1);

    // WRITES WHILE BUSY
    bus_write_word(FLASH_DATA, 32'h0000_009F);
    bus_write_word(FLASH_DATA, 32'h0000_0106);
    bus_write_word(FLASH_WORD, 32'h0606_0606);
    bus_write_word(FLASH_DIVIDER, 32'd2);
    bus_read_word(FLASH_STATUS, word);
    check(word == 32'd3 && flash_busy, $sformatf("FLASH_STATUS 0x%0h during a held transfer", word));
    wait_idle();
    check(clock_rises == 8 && !flash_csn, $sformatf("%0d CCLK rises after ignored writes", clock_rises));
    bus_read_word(FLASH_STATUS, word);
    check(word == 32'd2 && flash_busy, $sformatf("FLASH_STATUS 0x%0h with chip select held", word));
    shortest_period = 1.0e9;
    transfer_byte(8'h00, 1'b0, value);
    check(value == 8'hEF, "first JEDEC byte after ignored writes");
    check(shortest_period > 99.9 && shortest_period < 100.1,
          $sformatf("CCLK period %0.2f ns with a divider written during the last transfer", shortest_period));
    transfer_byte(8'h00, 1'b0, value);
    transfer_byte(8'h00, 1'b1, value);
    check(value == 8'h18, "last JEDEC byte after ignored writes");
    bus_write_word(FLASH_DIVIDER, 32'd1);
    read_status(status);
    check(status == 8'h00, $sformatf("status 0x%02h, an ignored write enable took effect", status));

    // BACK-TO-BACK COMMANDS
    // Writes without polling, so that one lands in the first clock after each release
    for (int i = 0; i < 60; i++) bus_write_word(FLASH_DATA, 32'h0000_0105);
    wait_idle();
    check_model_errors("back-to-back status commands");

    // LATCH AND RESET COMMANDS
    write_enable();
    send_byte(8'h04, 1'b1);
    read_status(status);
    check(status == 8'h00, $sformatf("status 0x%02h after write disable", status));
    write_enable();
    send_byte(8'h99, 1'b1);
    read_status(status);
    check(status == 8'h02, "reset without enable reset is ignored");
    send_byte(8'h66, 1'b1);
    send_byte(8'h99, 1'b1);
    #(30_000);
    read_status(status);
    check(status == 8'h00, $sformatf("status 0x%02h after a software reset", status));

    // POWER-DOWN
    send_byte(8'hB9, 1'b1);
    #(3_000);
    jedec(identity);
    check(identity == 24'hFFFFFF, $sformatf("powered-down part answered %06h", identity));
    send_byte(8'hAB, 1'b1);
    #(3_000);
    jedec(identity);
    check(identity == 24'h1840EF, "JEDEC ID after release from power-down");

    // READS OF THE PRELOAD
    compare_read(1'b0, 24'h000000, 64, "read of the preload");
    compare_read(1'b1, 24'h000F80, 300, "fast read across a sector boundary");

    // ERASE AND PROGRAM
    send_byte(8'h20, 1'b0);
    send_byte(8'h00, 1'b0);
    send_byte(8'h10, 1'b0);
    send_byte(8'h00, 1'b1);
    read_status(status);
    check(status == 8'h00, "sector erase without write enable is ignored");
    compare_read(1'b0, 24'h001000, 16, "sector after an erase without write enable");

    erase(8'h20, 24'h001234, polls);
    check(polls > 2, $sformatf("sector erase busy for %0d polls", polls));
    $display("sector erase: %0d status polls", polls);
    compare_read(1'b0, 24'h000FF0, 4096 + 32, "sector erase");

    page = new[256];
    foreach (page[i]) page[i] = 8'(8'hA5 ^ i);
    program_page(24'h001000, page, polls);
    check(polls > 1, $sformatf("page program busy for %0d polls", polls));
    $display("page program: %0d status polls", polls);
    compare_read(1'b0, 24'h001000, 256, "page program read back");
    compare_read(1'b1, 24'h000FFC, 264, "page program fast read back");

    page = new[8];
    foreach (page[i]) page[i] = 8'(8'h30 + i);
    program_page(24'h0011FC, page, polls);
    compare_read(1'b0, 24'h001100, 256, "page program wrapping at the page end");

    page = new[4];
    foreach (page[i]) page[i] = 8'hF0;
    program_page(24'h000200, page, polls);
    compare_read(1'b0, 24'h000200, 8, "programming clears bits only");

    started = $realtime;
    erase(8'hD8, 24'h01ABCD, polls);
    check(polls > 100, $sformatf("block erase busy for %0d polls", polls));
    $display("block erase: %0d status polls, %0.1f us", polls, ($realtime - started) / 1000.0);
    check($realtime - started > 1_500_000.0, "block erase shorter than the scaled tBE2");
    compare_read(1'b1, 24'h00FFF0, 32, "block erase start");
    compare_read(1'b1, 24'h01FFF0, 16, "block erase end");

    // COMMAND WHILE BUSY
    write_enable();
    send_byte(8'h20, 1'b0);
    send_byte(8'h00, 1'b0);
    send_byte(8'h20, 1'b0);
    send_byte(8'h00, 1'b1);
    executed = flash.executed_count;
    $display("a model error on command 0x03 is expected next");
    read(1'b0, 24'h000000, 4, data);
    expected_model_errors++;
    check_model_errors("read while BUSY");
    check(flash.executed_count == executed, "a command while BUSY was carried out");
    wait_ready(polls);
    for (int i = 'h2000; i < 'h3000; i++) expected[i] = 8'hFF;

    // WRAP AT THE TOP
    read(1'b0, 24'hFFFFFE, 4, data);
    check(data[0] == 8'hFF && data[1] == 8'hFF && data[2] == expected[0] && data[3] == expected[1],
          "read wraps from the last address to the first");

    // CPU RESET IN MID-BYTE
    bus_write_word(FLASH_DATA, 32'h0000_0106);
    wait (clock_rises == 3);
    #(5.0);
    rst = 1'b1;
    #(0.1);
    check(flash_csn === 1'b1 && flash_clk === 1'b0 && !flash_busy, "cpu_rst releases chip select at once");
    repeat (3) @(posedge clk);
    fork
      begin
        @(posedge clk);
        rst <= 1'b0;
      end
      bus_write_word(FLASH_DATA, 32'h0000_0005);
    join
    check(!flash_csn, "write in the first cycle after cpu_rst starts a transfer");
    wait_idle();
    transfer_byte(8'h00, 1'b1, status);
    check(status == 8'h00, $sformatf("status 0x%02h, a cut write enable took effect", status));
    jedec(identity);
    check(identity == 24'h1840EF, "JEDEC ID after cpu_rst in mid-byte");

    // CPU RESET WITH CHIP SELECT HELD
    transfer_word(command_word(8'h03, 24'h000010), word);
    @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    bus_read_word(FLASH_STATUS, word);
    check(word == 32'd0 && flash_csn, "cpu_rst releases a held chip select");
    bus_read_word(FLASH_DIVIDER, word);
    check(word == 32'd1, "cpu_rst restores the divider");
    compare_read(1'b0, 24'h000010, 8, "read after cpu_rst with chip select held");

    // DUMP AND RELOAD
    flash.dump_hex({work, "/dump.hex"}, 0, WINDOW);
    spare.load_hex({work, "/dump.hex"}, 0);
    begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < WINDOW; i++) begin
        if (flash.read_byte(i) !== expected[i]) wrong++;
        if (spare.read_byte(i) !== expected[i]) wrong++;
      end
      check(wrong == 0, $sformatf("%0d bytes differ between the parts and the expected picture", wrong));
    end

    // BINARY LOAD
    handle = $fopen({work, "/pattern.bin"}, "wb");
    for (int i = 0; i < 256; i++) $fwrite(handle, "%c", 8'(255 - i));
    $fclose(handle);
    spare.load_binary({work, "/pattern.bin"}, 'h100000);
    begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < 256; i++) if (spare.read_byte('h100000 + i) !== 8'(255 - i)) wrong++;
      check(wrong == 0 && spare.read_byte('h100100) == 8'hFF, $sformatf("binary load: %0d bytes wrong", wrong));
    end

    check_model_errors("end of test");
    if (failures == 0) $display("tb_flash: PASS, %0d checks", checks);
    else $display("tb_flash: FAIL, %0d of %0d checks", failures, checks);
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("tb_flash: FAIL, time-out");
    $finish;
  end

endmodule
