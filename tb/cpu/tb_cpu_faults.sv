`timescale 1ns / 1ps

module tb_cpu_faults;

  localparam int MEMORY_BYTES = 65536;
  localparam int WORDS = MEMORY_BYTES / 4;
  localparam int RUN_LIMIT = 2_000;

  localparam logic [3:0] FAULT_ILLEGAL = 4'd1;
  localparam logic [3:0] FAULT_TARGET = 4'd2;
  localparam logic [3:0] FAULT_MISALIGNED = 4'd3;
  localparam logic [3:0] FAULT_ACCESS = 4'd4;
  localparam logic [3:0] FAULT_ECALL = 4'd5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #8.333 clk = !clk;

  // DEVICE
  logic        bus_request, bus_write;
  logic        bus_acknowledge = 1'b0;
  logic [17:0] bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data = '0;
  logic        retire_valid, retire_store, halted;
  logic [31:0] retire_pc, retire_instruction, retire_rd_data, retire_memory_address, retire_store_data;
  logic [4:0]  retire_rd;
  logic [3:0]  fault_cause;

  cpu_subsystem #(.MEMORY_BYTES(MEMORY_BYTES)) dut (
    .clk, .rst,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_acknowledge, .bus_read_data,
    .retire_valid, .retire_pc, .retire_instruction, .retire_rd, .retire_rd_data, .retire_store,
    .retire_memory_address, .retire_store_data, .halted, .fault_cause
  );

  // REGISTER-BUS SLAVE
  // Acknowledges two clocks after the request and counts the accesses
  int bus_accesses = 0;

  always @(posedge clk) begin
    bus_acknowledge <= 1'b0;
    if (bus_request && !bus_acknowledge && !rst) begin
      repeat (2) @(posedge clk);
      bus_read_data   <= {14'h2A5A, bus_address};
      bus_acknowledge <= 1'b1;
      bus_accesses++;
    end
  end

  // RETIRE LOG
  logic [31:0] retired_pcs [$];

  always @(posedge clk)
    if (retire_valid && !rst) retired_pcs.push_back(retire_pc);

  // CHECKS
  int checks = 0;
  int failures = 0;
  string scenario = "";

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s", scenario, message);
    end
  endtask

  // ENCODERS
  function automatic logic [31:0] i_type(input logic [6:0] opcode, input logic [2:0] funct3, input int rd,
                                         input int rs1, input int immediate);
    return {12'(immediate), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] addi(input int rd, input int rs1, input int immediate);
    return i_type(7'b0010011, 3'd0, rd, rs1, immediate);
  endfunction

  function automatic logic [31:0] load(input logic [2:0] funct3, input int rd, input int rs1, input int offset);
    return i_type(7'b0000011, funct3, rd, rs1, offset);
  endfunction

  function automatic logic [31:0] jalr(input int rd, input int rs1, input int offset);
    return i_type(7'b1100111, 3'd0, rd, rs1, offset);
  endfunction

  function automatic logic [31:0] store_word(input int rs2, input int rs1, input int offset);
    logic [11:0] immediate;
    immediate = 12'(offset);
    return {immediate[11:5], 5'(rs2), 5'(rs1), 3'd2, immediate[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] lui(input int rd, input logic [19:0] upper);
    return {upper, 5'(rd), 7'b0110111};
  endfunction

  function automatic logic [31:0] jal(input int rd, input int offset);
    logic [20:0] immediate;
    immediate = 21'(offset);
    return {immediate[20], immediate[10:1], immediate[11], immediate[19:12], 5'(rd), 7'b1101111};
  endfunction

  function automatic logic [31:0] beq(input int rs1, input int rs2, input int offset);
    logic [12:0] immediate;
    immediate = 13'(offset);
    return {immediate[12], immediate[10:5], 5'(rs2), 5'(rs1), 3'd0, immediate[4:1], immediate[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] divide(input int rd, input int rs1, input int rs2);
    return {7'b0000001, 5'(rs2), 5'(rs1), 3'd4, 5'(rd), 7'b0110011};
  endfunction

  localparam logic [31:0] ECALL = 32'h0000_0073;
  localparam logic [31:0] CSRRS_X6 = 32'h0000_2373;        // csrrs x6, ustatus, x0
  localparam logic [2:0]  LW = 3'd2, LH = 3'd1;

  // PROGRAM AND RUN
  task automatic start(input string name);
    scenario = name;
    rst = 1'b1;
    for (int i = 0; i < WORDS; i++) dut.memory.storage[i] = '0;
  endtask

  task automatic place(input int address, input logic [31:0] words [$]);
    foreach (words[i]) dut.memory.storage[address / 4 + i] = words[i];
  endtask

  // Releases cpu_rst and runs until the core halts
  task automatic run();
    int clocks;
    repeat (4) @(posedge clk);
    retired_pcs.delete();
    bus_accesses = 0;
    #1 rst = 1'b0;
    clocks = 0;
    while (!halted && clocks < RUN_LIMIT) begin
      @(posedge clk);
      clocks++;
    end
    check(halted, "core halted");
    #1;
  endtask

  task automatic expect_fault(input logic [3:0] cause, input logic [31:0] pc);
    check(fault_cause == cause, $sformatf("FAULT_CAUSE %0d, %0d expected", fault_cause, cause));
    check(dut.fault_pc_kept == pc, $sformatf("FAULT_PC 0x%08h, 0x%08h expected", dut.fault_pc_kept, pc));
    foreach (retired_pcs[i])
      check(retired_pcs[i] != pc, $sformatf("faulting instruction at 0x%08h retired", pc));
  endtask

  function automatic logic [31:0] register(input int index);
    return dut.core.registers[index];
  endfunction

  // SCENARIOS
  initial begin
    int retired_before;

    // Running off the end of the memory
    start("run off the end");
    place(0, '{jal(0, MEMORY_BYTES - 8)});
    place(MEMORY_BYTES - 8, '{addi(5, 0, 1), addi(6, 0, 2)});
    run();
    expect_fault(FAULT_ACCESS, MEMORY_BYTES);
    check(register(5) == 1 && register(6) == 2, "the last two words of the memory retired");

    // JALR to the first address past the memory, its link written
    start("jalr past the memory");
    place(0, '{lui(1, 20'(MEMORY_BYTES >> 12)), jalr(7, 1, 0), addi(8, 0, 1)});
    run();
    expect_fault(FAULT_ACCESS, MEMORY_BYTES);
    check(register(7) == 8, $sformatf("JALR link 0x%08h", register(7)));
    check(register(8) == 0, "instruction after the JALR killed");

    // Forward branch out of the memory, predicted not taken
    start("branch past the memory");
    place(0, '{jal(0, MEMORY_BYTES - 4)});
    place(MEMORY_BYTES - 4, '{beq(0, 0, 8)});
    run();
    expect_fault(FAULT_ACCESS, MEMORY_BYTES + 4);

    // Backward JAL from address 0 wraps to the top of the address space
    start("jal below address 0");
    place(0, '{jal(1, -4)});
    run();
    expect_fault(FAULT_ACCESS, 32'hFFFF_FFFC);
    check(register(1) == 4, "JAL link written");

    // Misaligned word outside the map: alignment is checked first
    start("misaligned outside the map");
    place(0, '{addi(5, 0, 'h55), lui(1, 20'h30000), load(LW, 5, 1, 1), addi(9, 0, 1)});
    run();
    expect_fault(FAULT_MISALIGNED, 8);
    check(register(5) == 'h55, "faulting load left its destination");
    check(register(9) == 0, "instruction after the fault killed");
    check(bus_accesses == 0, "no bus access");

    // Halfword loads from the register bus, odd and even
    start("odd halfword on the bus");
    place(0, '{lui(1, 20'h10000), load(LH, 5, 1, 1)});
    run();
    expect_fault(FAULT_MISALIGNED, 4);
    check(bus_accesses == 0, "no bus access");

    start("even halfword on the bus");
    place(0, '{lui(1, 20'h10000), load(LH, 5, 1, 2)});
    run();
    expect_fault(FAULT_ACCESS, 4);
    check(bus_accesses == 0, "no bus access");

    // Faulting instructions write no register
    start("jal to a misaligned target");
    place(0, '{addi(1, 0, 'h11), jal(1, 6)});
    run();
    expect_fault(FAULT_TARGET, 4);
    check(register(1) == 'h11, "JAL with a misaligned target wrote its link");

    start("csr instruction");
    place(0, '{addi(6, 0, 'h66), CSRRS_X6});
    run();
    expect_fault(FAULT_ILLEGAL, 4);
    check(register(6) == 'h66, "CSR read wrote its destination");

    start("load outside the map");
    place(0, '{addi(7, 0, 'h77), lui(2, 20'h40000), load(LW, 7, 2, 0)});
    run();
    expect_fault(FAULT_ACCESS, 8);
    check(register(7) == 'h77, "load outside the map wrote its destination");

    // Halted core: no retire and no access until cpu_rst, cause and PC kept through it
    start("halted");
    place(0, '{lui(1, 20'h10000), store_word(0, 1, 0), ECALL, store_word(0, 1, 4)});
    run();
    expect_fault(FAULT_ECALL, 8);
    check(bus_accesses == 1, $sformatf("%0d bus accesses, the one before the fault expected", bus_accesses));
    retired_before = retired_pcs.size();
    repeat (200) @(posedge clk);
    check(retired_pcs.size() == retired_before && !bus_request && halted, "halted core idle for 200 clocks");
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(fault_cause == FAULT_ECALL && dut.fault_pc_kept == 8, "fault record kept through cpu_rst");
    retired_pcs.delete();
    rst = 1'b0;
    wait (retired_pcs.size() > 0);
    check(retired_pcs[0] == 0, $sformatf("first retire after cpu_rst at 0x%08h", retired_pcs[0]));

    // cpu_rst during a division, which starts again from address 0
    start("reset in a division");
    place(0, '{addi(1, 0, 100), addi(2, 0, 7), divide(3, 1, 2), store_word(3, 0, 'h100), ECALL});
    dut.memory.storage['h40] = 32'hDEAD_BEEF;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait (dut.core.execute_instruction == divide(3, 1, 2));
    repeat (12) @(posedge clk);
    #1;
    check(dut.core.execute_hold && dut.memory.storage['h40] == 32'hDEAD_BEEF, "reset lands in the division");
    rst = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    run();
    expect_fault(FAULT_ECALL, 16);
    check(dut.memory.storage['h40] == 14, $sformatf("quotient 0x%08h after the restart", dut.memory.storage['h40]));

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("PASS tb_cpu_faults");
    else $display("FAIL tb_cpu_faults");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_cpu_faults: time-out");
    $finish;
  end

endmodule
