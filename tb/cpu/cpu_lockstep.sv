// Compares every instruction retired by cpu_subsystem, its halt and its register-bus transfers with the simulator.
module cpu_lockstep #(
  parameter int    MEMORY_BYTES = 65536,
  parameter string IMAGE = "image.hex"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        retire_valid,
  input  logic [31:0] retire_pc,
  input  logic [31:0] retire_instruction,
  input  logic [4:0]  retire_rd,
  input  logic [31:0] retire_rd_data,
  input  logic        retire_store,
  input  logic [31:0] retire_memory_address,
  input  logic [31:0] retire_store_data,
  input  logic        halted,
  input  logic [3:0]  fault_cause,
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [17:0] bus_address,
  input  logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,
  output logic        mismatch,                          // sticky, the first one is printed
  output logic        halt_seen,
  output int          retired
);

  import "DPI-C" function chandle lockstep_open(input string image, input int memory_bytes);
  import "DPI-C" function void lockstep_reset(input chandle handle);
  import "DPI-C" function int lockstep_retire(input chandle handle, input int pc, input int instruction, input int rd,
                                              input int rd_data, input int store, input int address,
                                              input int store_data);
  import "DPI-C" function int lockstep_halt(input chandle handle, input int cause);
  import "DPI-C" function int lockstep_bus_request(input chandle handle, input int write, input int word_address,
                                                   input int write_data);
  import "DPI-C" function void lockstep_bus_acknowledge(input chandle handle, input int read_data);
  import "DPI-C" function int lockstep_fault_pc(input chandle handle);
  import "DPI-C" function int lockstep_fault_cause(input chandle handle);
  import "DPI-C" function int lockstep_retired(input chandle handle);
  import "DPI-C" function void lockstep_print(input chandle handle);

  chandle handle;
  logic   bus_pending = 1'b0;

  initial begin
    mismatch = 1'b0;
    halt_seen = 1'b0;
    retired = 0;
    handle = lockstep_open(IMAGE, MEMORY_BYTES);
    if (handle == null) begin
      $display("cpu_lockstep: MISMATCH cannot load %s", IMAGE);
      mismatch = 1'b1;
    end
  end

  function automatic int fault_pc();
    return lockstep_fault_pc(handle);
  endfunction

  function automatic int fault_cause_expected();
    return lockstep_fault_cause(handle);
  endfunction

  function automatic void print_state();
    lockstep_print(handle);
  endfunction

  // COMPARISON
  always @(posedge clk) begin
    if (handle == null) begin
    end else if (rst) begin
      lockstep_reset(handle);
      bus_pending <= 1'b0;
      halt_seen <= 1'b0;
    end else if (!mismatch) begin
      if (bus_request && !bus_pending) begin
        if (lockstep_bus_request(handle, int'(bus_write), int'(bus_address), bus_write_data) != 0) mismatch <= 1'b1;
        bus_pending <= !bus_acknowledge;
      end else if (bus_acknowledge) begin
        bus_pending <= 1'b0;
      end
      if (bus_acknowledge) lockstep_bus_acknowledge(handle, bus_read_data);

      if (retire_valid) begin
        if (halt_seen) begin
          $display("cpu_lockstep: MISMATCH pc %08x retired after the halt", retire_pc);
          mismatch <= 1'b1;
        end else if (lockstep_retire(handle, retire_pc, retire_instruction, int'(retire_rd), retire_rd_data,
                                     int'(retire_store), retire_memory_address, retire_store_data) != 0) begin
          mismatch <= 1'b1;
        end
        retired <= lockstep_retired(handle);
      end

      if (halted && !halt_seen) begin
        halt_seen <= 1'b1;
        if (lockstep_halt(handle, int'(fault_cause)) != 0) mismatch <= 1'b1;
      end
    end
  end

endmodule
