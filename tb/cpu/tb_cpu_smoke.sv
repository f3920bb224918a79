// Smoke test of cpu_subsystem on the smoke program or on one fit update.
`timescale 1ns / 1ps
module tb_cpu_smoke;

  parameter string IMAGE = "";
  parameter int    MEMORY_BYTES = 65536;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        bus_request, bus_write, bus_acknowledge;
  logic [17:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic        retire_valid, retire_store, halted;
  logic [31:0] retire_pc, retire_instruction, retire_rd_data, retire_memory_address, retire_store_data;
  logic [4:0]  retire_rd;
  logic [3:0]  fault_cause;

  always #6.25 clk = !clk;

  cpu_subsystem #(
    .MEMORY_BYTES(MEMORY_BYTES),
    .MEMORY_INIT(IMAGE)
  ) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // REGISTER BUS SLAVE
  // Sixty-four words with an acknowledge after 0 to 4 clocks, or never while held.
  logic [31:0] words [64];
  logic        hold_acknowledge = 1'b0;
  int          wait_clocks = 0, waited = 0, bus_accesses = 0;
  logic        pending = 1'b0;
  logic [50:0] pending_request;

  always_ff @(posedge clk) begin
    bus_acknowledge <= 1'b0;
    if (bus_request && !bus_acknowledge) begin
      if (pending && pending_request != {bus_write, bus_address, bus_write_data})
        fail("request changed before its acknowledge");
      pending         <= 1'b1;
      pending_request <= {bus_write, bus_address, bus_write_data};
      if (!hold_acknowledge && waited >= wait_clocks) begin
        bus_acknowledge <= 1'b1;
        bus_read_data   <= bus_write ? 32'hDEAD_BEEF : words[bus_address[5:0]];
        if (bus_write)
          words[bus_address[5:0]] <= bus_write_data;
        if (bus_address[17:6] != 12'd0)
          fail($sformatf("bus address %h outside the slave", bus_address));
        waited      <= 0;
        wait_clocks <= $urandom_range(0, 4);
        pending     <= 1'b0;
        bus_accesses++;
      end else
        waited <= waited + 1;
    end
    if (rst) begin
      pending <= 1'b0;
      waited  <= 0;
    end
  end

  always @(posedge clk)
    if (rst && bus_request)
      fail("bus request during reset");

  // RETIRE LOG AND STALL CAUSES
  int unsigned cycles, instructions;
  int unsigned load_stalls, multiply_stalls, late_stalls, mispredictions, jumps, fences, divide_clocks, io_clocks;
  logic [31:0] last_retired;
  int          trace_file = 0;

  always @(posedge clk)
    if (rst) begin
      cycles = 0;
      instructions = 0;
      {load_stalls, multiply_stalls, late_stalls, mispredictions, jumps, fences, divide_clocks, io_clocks} = '0;
    end else begin
      if (!halted)
        cycles++;
      if (retire_valid) begin
        instructions++;
        last_retired = retire_pc;
        if (trace_file != 0)
          $fdisplay(trace_file, "%h", retire_pc);
      end
      if (dut.core.execute_advance && dut.core.decode_valid && !halted) begin
        if (dut.core.waits_execute && dut.core.execute_load)
          load_stalls++;
        else if (dut.core.waits_execute)
          multiply_stalls++;
        else if (dut.core.waits_memory)
          late_stalls++;
      end
      if (dut.core.redirect && dut.core.execute_branch)
        mispredictions++;
      if (dut.core.redirect && dut.core.execute_jalr)
        jumps++;
      if (dut.core.redirect && dut.core.execute_fence_i)
        fences++;
      if (dut.core.execute_hold)
        divide_clocks++;
      if (dut.core.freeze)
        io_clocks++;
    end

  task automatic release_reset();
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 1'b0;
  endtask

  task automatic run_to_halt(input int limit);
    int clocks = 0;
    while (!halted && clocks < limit) begin
      @(posedge clk);
      clocks++;
    end
    if (!halted)
      fail($sformatf("no halt within %0d clocks", limit));
    repeat (4) @(posedge clk);
  endtask

  // FIT UPDATE
  task automatic fit_run();
    string dump;
    foreach (words[i])
      words[i] = '0;
    release_reset();
    run_to_halt(2_000_000);
    if (fault_cause != 4'd6)
      fail($sformatf("stopped with fault %0d, not on the harness's EBREAK", fault_cause));
    $display("RESULT cycles %0d", cycles);
    $display("RESULT instructions %0d", instructions);
    $display("RESULT load_stalls %0d", load_stalls);
    $display("RESULT multiply_stalls %0d", multiply_stalls);
    $display("RESULT part_word_or_mulh_stalls %0d", late_stalls);
    $display("RESULT mispredicted_branches %0d", mispredictions);
    $display("RESULT register_jumps %0d", jumps);
    $display("RESULT divide_clocks %0d", divide_clocks);
    $display("RESULT bus_clocks %0d", io_clocks);
    if ($value$plusargs("dump=%s", dump))
      $writememh(dump, dut.memory.storage);
  endtask

  // SMOKE PROGRAM
  // Run 0 is reset while its first bus access waits. Runs 1 to 6 each end in the fault of their number,
  // and each run reads the fault registers that the one before left.
  task automatic smoke_run();
    logic [31:0] previous_pc = '0;
    logic [3:0]  previous_cause = '0;

    foreach (words[i])
      words[i] = '0;
    hold_acknowledge = 1'b1;
    release_reset();
    wait (bus_request);
    repeat (3) @(posedge clk);
    #1 rst = 1'b1;
    #1 if (bus_request)
      fail("bus request kept through the reset");
    hold_acknowledge = 1'b0;

    for (int cause = 1; cause <= 6; cause++) begin
      foreach (words[i])
        words[i] = '0;
      words[3] = cause;
      release_reset();
      run_to_halt(20_000);
      if (words[0] != 32'h600D)
        fail($sformatf("run %0d: no pass signature, %h", cause, words[0]));
      if (fault_cause != 4'(cause))
        fail($sformatf("run %0d: fault %0d", cause, fault_cause));
      if (dut.fault_pc_kept != words[4])
        fail($sformatf("run %0d: FAULT_PC %h, the faulting instruction is at %h", cause, dut.fault_pc_kept,
                       words[4]));
      if (last_retired == words[4])
        fail($sformatf("run %0d: the faulting instruction retired", cause));
      if (words[1] != 32'(previous_cause) || words[2] != previous_pc)
        fail($sformatf("run %0d: fault registers read %h %h after the reset, expected %h %h", cause, words[1],
                       words[2], previous_cause, previous_pc));
      if (words[7] == 0 || words[8] != 0)
        fail($sformatf("run %0d: timer read %h %h", cause, words[8], words[7]));
      $display("run %0d: fault %0d at %h after %0d instructions in %0d clocks", cause, fault_cause,
               dut.fault_pc_kept, instructions, cycles);
      previous_cause = fault_cause;
      previous_pc = dut.fault_pc_kept;
      #1 rst = 1'b1;
      #1 if (halted)
        fail("halted kept through the reset");
    end
    $display("RESULT bus_accesses %0d", bus_accesses);
  endtask

  initial begin
    string mode, trace;
    if ($value$plusargs("trace=%s", trace))
      trace_file = $fopen(trace, "w");
    if (!$value$plusargs("mode=%s", mode))
      mode = "smoke";
    if (mode == "fit")
      fit_run();
    else
      smoke_run();
    if (errors == 0)
      $display("PASS tb_cpu_smoke %s", mode);
    else
      $display("FAIL tb_cpu_smoke %s, %0d errors", mode, errors);
    if (trace_file != 0)
      $fclose(trace_file);
    $finish;
  end

endmodule
