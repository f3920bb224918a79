// Runs one test image on cpu_subsystem in lock-step with the instruction-set simulator.
module tb_cpu_isa #(
  parameter int MEMORY_BYTES = 65536
);

  localparam int SIGNATURE_WORD = 'h20000;               // bus word of the first signature word
  localparam int SIGNATURE_MAX = 4096;

  // SETTINGS, from plusargs
  int unsigned seed = 1;
  int unsigned expected_cause = 5;
  int unsigned expected_pc = 0;
  int unsigned end_pc = 0;
  int unsigned signature_words = 0;
  string       signature_file = "";
  int unsigned timeout = 2_000_000;                      // clocks per phase
  int unsigned reset_at = 0;                             // body clock of an extra cpu_rst pulse, 0 for none
  int unsigned reset_on_bus = 0;                         // 1: the pulse waits for a bus request in flight

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #8.333 clk = !clk;

  // DEVICE
  logic        bus_request, bus_write, bus_acknowledge;
  logic [17:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic        retire_valid, retire_store, halted;
  logic [31:0] retire_pc, retire_instruction, retire_rd_data, retire_memory_address, retire_store_data;
  logic [4:0]  retire_rd;
  logic [3:0]  fault_cause;

  cpu_subsystem #(
    .MEMORY_BYTES(MEMORY_BYTES),
    .MEMORY_INIT("image.hex")
  ) dut (
    .clk, .rst,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_acknowledge, .bus_read_data,
    .retire_valid, .retire_pc, .retire_instruction, .retire_rd, .retire_rd_data, .retire_store,
    .retire_memory_address, .retire_store_data, .halted, .fault_cause
  );

  // LOCK-STEP
  logic mismatch, halt_seen;
  int   retired;

  cpu_lockstep #(
    .MEMORY_BYTES(MEMORY_BYTES),
    .IMAGE("image.hex")
  ) lockstep (
    .clk, .rst,
    .retire_valid, .retire_pc, .retire_instruction, .retire_rd, .retire_rd_data, .retire_store,
    .retire_memory_address, .retire_store_data, .halted, .fault_cause,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_acknowledge, .bus_read_data,
    .mismatch, .halt_seen, .retired
  );

  // REGISTER-BUS SLAVE
  // An unwritten word reads a pattern of its address, the same as rv32_bus_pattern in the simulator.
  logic [31:0] bus_words [int];
  logic        bus_busy = 1'b0;
  int          bus_wait = 0;
  logic        bus_held_write;
  logic [17:0] bus_held_address;
  logic [31:0] bus_held_data;
  int          bus_errors = 0;
  int          bus_transfers = 0;

  // xorshift32, seeded from +seed
  logic [31:0] random_state = 1;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic logic [31:0] bus_pattern(input logic [17:0] word);
    return ({14'b0, word} * 32'h9E3779B1) ^ 32'hC0DE0000;
  endfunction

  function automatic logic [31:0] bus_read(input logic [17:0] word);
    return bus_words.exists(int'(word)) ? bus_words[int'(word)] : bus_pattern(word);
  endfunction

  initial bus_acknowledge = 1'b0;
  initial bus_read_data = '0;

  always @(posedge clk) begin
    bus_acknowledge <= 1'b0;

    // request held and steady until acknowledged
    if (bus_busy && !bus_request && !rst) begin
      $display("tb_cpu_isa: ERROR bus_request dropped before its acknowledge");
      bus_errors++;
    end
    if (bus_busy && bus_request && (bus_write != bus_held_write || bus_address != bus_held_address ||
                                    (bus_write && bus_write_data != bus_held_data))) begin
      $display("tb_cpu_isa: ERROR bus request changed while held");
      bus_errors++;
    end

    if (rst) begin
      bus_busy <= 1'b0;
    end else if (bus_busy) begin
      if (bus_wait <= 1) begin
        bus_busy <= 1'b0;
        bus_acknowledge <= 1'b1;
        bus_transfers++;
        if (bus_held_write) bus_words[int'(bus_held_address)] = bus_held_data;
        else bus_read_data <= bus_read(bus_held_address);
      end
      bus_wait <= bus_wait - 1;
    end else if (bus_request && !bus_acknowledge) begin
      bus_busy <= 1'b1;
      bus_wait <= 1 + int'(next_random() % 6);
      bus_held_write <= bus_write;
      bus_held_address <= bus_address;
      bus_held_data <= bus_write_data;
      bus_read_data <= next_random();
    end else begin
      bus_read_data <= next_random();                    // valid only with the acknowledge
    end
  end

  // HALT AND RETIRE MONITOR
  int unsigned clocks = 0;
  logic        retire_after_halt = 1'b0;
  logic        bus_after_halt = 1'b0;

  always @(posedge clk) begin
    clocks <= clocks + 1;
    if (!rst && halted && halt_seen && retire_valid) retire_after_halt <= 1'b1;
    if (!rst && halted && halt_seen && bus_request && !bus_busy) bus_after_halt <= 1'b1;
  end

  // PHASES
  int  failures = 0;

  task automatic fail(input string message);
    $display("tb_cpu_isa: FAIL %s", message);
    failures++;
  endtask

  task automatic reset_core();
    #1 rst = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  // Runs to the halt and then watches the halted core for 24 clocks. done stays low after a mismatch or time-out.
  task automatic run_phase(input string name, input int unsigned cause, input int unsigned pc, output logic done);
    int unsigned start;
    start = clocks;
    done = 1'b0;
    while (!halt_seen && !mismatch && clocks - start < timeout) @(posedge clk);
    repeat (24) @(posedge clk);
    #1;
    if (mismatch) begin
      fail($sformatf("%s: lock-step mismatch, %0d instructions compared", name, retired));
    end else if (!halt_seen) begin
      fail($sformatf("%s: no halt within %0d clocks, %0d instructions retired", name, timeout, retired));
      lockstep.print_state();
    end else begin
      done = 1'b1;
      if (fault_cause != cause[3:0] || lockstep.fault_pc() != pc) begin
        fail($sformatf("%s: halted with cause %0d at %08x, expected cause %0d at %08x", name, fault_cause,
                       lockstep.fault_pc(), cause, pc));
        lockstep.print_state();
      end
      if (!halted) fail($sformatf("%s: halted fell before the reset", name));
      if (retire_after_halt) fail($sformatf("%s: an instruction retired after the halt", name));
      if (bus_after_halt) fail($sformatf("%s: a bus request after the halt", name));
      $display("tb_cpu_isa: %s halted with cause %0d at %08x, %0d instructions retired in all, %0d clocks", name,
               fault_cause, lockstep.fault_pc(), retired, clocks - start);
    end
  endtask

  logic [31:0] signature [SIGNATURE_MAX];
  logic        body_done = 1'b0;

  initial begin
    logic done;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expected_cause=%d", expected_cause));
    void'($value$plusargs("expected_pc=%d", expected_pc));
    void'($value$plusargs("end_pc=%d", end_pc));
    void'($value$plusargs("signature_words=%d", signature_words));
    void'($value$plusargs("signature=%s", signature_file));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("reset_on_bus=%d", reset_on_bus));
    random_state = seed * 32'h9E3779B9 + 1;
    if (end_pc == 0 || signature_words > SIGNATURE_MAX) begin
      fail("+end_pc is missing or +signature_words too large");
      $finish;
    end

    // TEST BODY
    repeat (3) @(posedge clk);
    reset_core();
    // The body starts again from address 0 after this reset, in the simulator too.
    if (reset_at > 0) begin
      fork
        begin
          repeat (reset_at) @(posedge clk);
          if (reset_on_bus != 0)
            for (int wait_clocks = 0; wait_clocks < 2000 && !(bus_request && !bus_acknowledge); wait_clocks++)
              @(posedge clk);
          if (halt_seen || body_done) begin
            fail($sformatf("body: halted before the reset at clock %0d", reset_at));
          end else begin
            $display("tb_cpu_isa: cpu_rst pulsed after clock %0d of the body, %0d instructions retired%s", reset_at,
                     retired, bus_request ? ", bus request in flight" : "");
            reset_core();
          end
        end
      join_none
    end
    run_phase("body", expected_cause, expected_pc, done);
    body_done = 1'b1;

    // CHECK AFTER RESET
    // The image reads FAULT_CAUSE and FAULT_PC after the reset, checks them and sends its signature to the bus.
    if (done && !mismatch) begin
      retire_after_halt = 1'b0;
      bus_after_halt = 1'b0;
      reset_core();
      run_phase("check", 5, end_pc, done);
    end

    // SIGNATURE
    if (done && signature_words > 0) begin
      int wrong = 0;
      $readmemh(signature_file, signature, 0, signature_words - 1);
      for (int index = 0; index < signature_words; index++) begin
        if (!bus_words.exists(SIGNATURE_WORD + index) || bus_words[SIGNATURE_WORD + index] !== signature[index]) begin
          if (wrong < 8)
            $display("tb_cpu_isa: signature word %0d is %08x, the simulator gives %08x", index,
                     bus_read(18'(SIGNATURE_WORD + index)), signature[index]);
          wrong++;
        end
      end
      if (wrong > 0) fail($sformatf("%0d of %0d signature words differ", wrong, signature_words));
    end

    if (bus_errors > 0) fail($sformatf("%0d register-bus protocol errors", bus_errors));
    if (failures == 0)
      $display("PASS tb_cpu_isa %0d instructions compared, %0d bus transfers, seed %0d", retired,
               bus_transfers, seed);
    else
      $display("FAIL tb_cpu_isa %0d failures", failures);
    $finish;
  end

endmodule
