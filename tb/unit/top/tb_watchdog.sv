`timescale 1ns / 1ps

module tb_watchdog;
  import fsc_pkg::*;

  localparam real CPU_HALF = 1000.0 / 120.0;
  localparam real DP_HALF = 1000.0 / 240.0;
  parameter int   WATCHDOG_CYCLES = 60_000_000;
  localparam int  REQUEST_DELAY = 16;         // key or expiry to cpu_reset_request
  localparam int  REQUEST_CYCLES = 16;
  localparam int  ACK_LIMIT = 200;

  localparam logic [17:0] ID = 18'h000;
  localparam logic [17:0] ERROR = 18'h003;
  localparam logic [17:0] CPU_RESET = 18'h005;
  localparam logic [17:0] WATCHDOG = 18'h006;
  localparam logic [31:0] ID_VALUE = 32'h4B46_5343;
  localparam logic [31:0] CPU_RESET_KEY = 32'h5253_4554;
  localparam int          ERROR_WATCHDOG = 7;

  // CLOCKS
  logic cpu_clk = 1'b0;
  logic dp_clk = 1'b0;

  always #(CPU_HALF) cpu_clk = !cpu_clk;

  initial begin
    #1.3;
    forever #(DP_HALF) dp_clk = !dp_clk;
  end

  // SHELL
  // The CPU's reset generator and the PROGRAMN drive as combiner_top has them, PLL 0 locked throughout
  logic pll0_lock = 1'b1;
  logic cpu_rst;
  logic cpu_reset_request, boot_request;
  tri1  program_n;                            // the board's pull-up

  reset_generator cpu_reset (.clk(cpu_clk), .hold(~pll0_lock | cpu_reset_request), .rst(cpu_rst));

  assign program_n = boot_request ? 1'b0 : 1'bz;

  // REGISTER BLOCK
  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [17:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic [13:0] reset_control;
  logic        dp_bus_request;

  register_block #(.WATCHDOG_CYCLES(WATCHDOG_CYCLES)) registers (
    .cpu_clk, .cpu_rst, .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_acknowledge, .bus_read_data,
    .weight_request(), .weight_write(), .weight_address(), .weight_write_data(), .weight_acknowledge(1'b0),
    .weight_read_data('0), .weight_commit_request(), .weight_commit_pending(1'b0), .weight_active_bank(1'b0),
    .weight_swap(), .weight_refused(1'b0), .accumulator_refused(1'b0),
    .reset_control, .cpu_reset_request, .boot_request, .shell_status(6'b000011), .out_rst(1'b0),
    .link_rst('0),
    .dp_clk, .dp_rst(1'b0), .frame_stb(1'b0), .frame('0), .time_valid(1'b0), .sec_count('0), .pps_second('0),
    .pps_missing_count('0), .pps_early_count('0), .epoch_write(), .epoch_second(),
    .antenna_delay(), .an_shift(), .admit_mask(), .beam_shift(), .integration_anchor(), .integration_length(),
    .admit_drop('0), .frame_valid_mask('0), .frame_member_mask('0), .frame_dropped(1'b0),
    .dp_bus_request, .dp_bus_write(), .dp_bus_address(), .dp_bus_write_data(), .dp_bus_acknowledge(1'b0),
    .dp_bus_read_data('0)
  );

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge cpu_clk) cycle <= cycle + 1;

  // No request may come unless a step waits for one
  bit request_expected = 1'b0;

  always @(posedge cpu_reset_request)
    if (!request_expected) check(1'b0, "cpu_reset_request that no step expects");

  bit program_expected = 1'b0;

  always @(negedge program_n)
    if (!program_expected) check(1'b0, "PROGRAMN pulled low where no step expects it");

  // BUS
  // Driven just after a rising edge and held until the acknowledge, as the CPU's master does
  longint acknowledged_at;

  task automatic bus_access(input logic write, input logic [17:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int clocks;
    bus_request    <= 1'b1;
    bus_write      <= write;
    bus_address    <= address;
    bus_write_data <= data;
    clocks = 0;
    do begin
      @(posedge cpu_clk);
      clocks++;
    end while (!bus_acknowledge && clocks < ACK_LIMIT);
    check(bus_acknowledge, $sformatf("access to 0x%05h acknowledged within %0d cycles", address, ACK_LIMIT));
    read_data = bus_read_data;
    acknowledged_at = cycle;
    #1;
    bus_request <= 1'b0;
  endtask

  task automatic write_register(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data);
    bus_access(1'b0, address, data, data);
  endtask

  // Long waits are one delay, because a resumption every clock makes the run many times slower.
  task automatic wait_cycles(input longint count);
    #(2.0 * CPU_HALF * count);
    @(posedge cpu_clk);
    #1;
  endtask

  // Waits for the release of cpu_rst, then reads ID in the first cycle after it
  task automatic after_reset(input string name);
    logic [31:0] word;
    if (cpu_rst !== 1'b1) @(posedge cpu_rst);
    @(negedge cpu_rst);
    #1;
    read_register(ID, word);
    check(word == ID_VALUE, $sformatf("%s: ID read in the first cycle after cpu_rst gives 0x%08h", name, word));
  endtask

  // Waits for the next request and checks its place against the cycle that started the count
  task automatic expect_request(input string name, input longint start, input longint delay);
    longint rise;
    request_expected = 1'b1;
    @(posedge cpu_reset_request);
    rise = cycle;
    $display("%s: cpu_reset_request %0d cycles after the count started", name, rise - start);
    check(rise - start >= delay - 2 && rise - start <= delay + 2,
          $sformatf("%s: request %0d cycles after the count started, %0d expected", name, rise - start, delay));
    @(negedge cpu_reset_request);
    request_expected = 1'b0;
    check(cycle - rise == REQUEST_CYCLES, $sformatf("%s: request lasts %0d cycles", name, cycle - rise));
  endtask

  // STEPS
  logic [31:0] word;
  longint armed_at, expired_at, serviced_at, key_at;

  initial begin
    // Unarmed after configuration
    after_reset("configuration");
    wait_cycles(WATCHDOG_CYCLES + 1_000);
    check(program_n === 1'b1, "PROGRAMN released with the watchdog unarmed");
    read_register(ERROR, word);
    check(!word[ERROR_WATCHDOG], "ERROR.watchdog clear before the first expiry");

    // First expiry resets the CPU and keeps the count running
    write_register(WATCHDOG, 32'd0);
    armed_at = acknowledged_at;
    expect_request("first expiry", armed_at, WATCHDOG_CYCLES + REQUEST_DELAY);
    expired_at = armed_at + WATCHDOG_CYCLES;
    check(program_n === 1'b1, "PROGRAMN released at the first expiry");
    after_reset("after the first expiry");
    read_register(ERROR, word);
    check(word[ERROR_WATCHDOG], "ERROR.watchdog set by the first expiry and kept through cpu_rst");
    write_register(ERROR, 32'h80);
    read_register(ERROR, word);
    check(!word[ERROR_WATCHDOG], "ERROR.watchdog cleared by a write of one");

    // A service between the expiries starts the sequence again
    wait_cycles(1_000);
    write_register(WATCHDOG, 32'd0);
    serviced_at = acknowledged_at;
    check(serviced_at < expired_at + WATCHDOG_CYCLES, "service before the second expiry was due");

    // cpu_rst from the key neither disarms nor restarts the count
    wait_cycles(WATCHDOG_CYCLES / 4);
    fork
      write_register(CPU_RESET, CPU_RESET_KEY);
      expect_request("CPU_RESET key", cycle, REQUEST_DELAY + 1);
    join
    after_reset("after the CPU_RESET key");

    expect_request("expiry after the service", serviced_at, WATCHDOG_CYCLES + REQUEST_DELAY);
    expired_at = serviced_at + WATCHDOG_CYCLES;
    check(program_n === 1'b1, "PROGRAMN released at the expiry after a service");
    after_reset("after the expiry that followed the service");

    // Second expiry with no service pulls PROGRAMN instead
    program_expected = 1'b1;
    wait (program_n === 1'b0);
    $display("second expiry: PROGRAMN low %0d cycles after the first expiry", cycle - expired_at);
    check(cycle - expired_at >= WATCHDOG_CYCLES - 2 && cycle - expired_at <= WATCHDOG_CYCLES + 2,
          $sformatf("PROGRAMN low %0d cycles after the first expiry", cycle - expired_at));
    wait_cycles(4 * REQUEST_DELAY);
    check(program_n === 1'b0 && !cpu_rst, "PROGRAMN held low with the CPU running");

    // PROGRAMN stays low through a service
    write_register(WATCHDOG, 32'd0);
    wait_cycles(1_000);
    check(program_n === 1'b0, "PROGRAMN held low after a WATCHDOG write");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("PASS tb_watchdog");
    else $display("FAIL tb_watchdog");
    $finish;
  end

  initial begin
    #(2.0 * CPU_HALF * (4.5 * WATCHDOG_CYCLES + 100_000));
    $display("FAIL tb_watchdog: time-out");
    $finish;
  end

endmodule
