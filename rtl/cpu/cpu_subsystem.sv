// The CPU with its memory, timer, fault registers and register-bus master.
module cpu_subsystem #(
  parameter int    MEMORY_BYTES = 65536,
  parameter MEMORY_INIT = ""
) (
  input  logic        clk,
  input  logic        rst,

  // REGISTER BUS MASTER
  output logic        bus_request,
  output logic        bus_write,
  output logic [17:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,

  // RETIRE TRACE
  output logic        retire_valid,
  output logic [31:0] retire_pc,
  output logic [31:0] retire_instruction,
  output logic [4:0]  retire_rd,
  output logic [31:0] retire_rd_data,
  output logic        retire_store,
  output logic [31:0] retire_memory_address,
  output logic [31:0] retire_store_data,
  output logic        halted,
  output logic [3:0]  fault_cause
);

  localparam int ADDRESS_WIDTH = $clog2(MEMORY_BYTES / 4);

  // Icarus 13 cannot pass a string-typed parameter on to an instance, so the file name goes through an
  // untyped copy.
  localparam MEMORY_FILE = MEMORY_INIT;

  logic                     fetch_enable;
  logic [ADDRESS_WIDTH-1:0] fetch_address, data_address;
  logic [31:0]              fetch_data, data_write_data, data_read_data;
  logic [3:0]               data_write;
  logic                     io_start, io_write, io_done;
  logic [31:0]              io_address, io_write_data, io_read_data;
  logic                     fault;
  logic [3:0]               fault_code;
  logic [31:0]              fault_pc;

  cpu_core #(
    .MEMORY_BYTES(MEMORY_BYTES)
  ) core (
    .clk, .rst,
    .fetch_enable, .fetch_address, .fetch_data,
    .data_address, .data_write, .data_write_data, .data_read_data,
    .io_start, .io_write, .io_address, .io_write_data, .io_done, .io_read_data,
    .fault, .fault_code, .fault_pc, .halted,
    .retire_valid, .retire_pc, .retire_instruction, .retire_rd, .retire_rd_data, .retire_store,
    .retire_memory_address, .retire_store_data
  );

  cpu_memory #(
    .MEMORY_BYTES(MEMORY_BYTES),
    .MEMORY_INIT(MEMORY_FILE)
  ) memory (
    .clk,
    .fetch_enable, .fetch_address, .fetch_data,
    .data_address, .data_write, .data_write_data, .data_read_data
  );

  // FAULT REGISTERS
  // Outside cpu_rst, so firmware and the host can read the cause after the watchdog restarts the CPU.
  logic [3:0]  fault_cause_kept = '0;
  logic [31:0] fault_pc_kept = '0;

  always_ff @(posedge clk)
    if (fault) begin
      fault_cause_kept <= fault_code;
      fault_pc_kept    <= fault_pc;
    end

  assign fault_cause = fault_cause_kept;

  // TIMER
  logic [63:0] timer;
  logic [31:0] timer_high;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      timer <= '0;
    else
      timer <= timer + 64'd1;

  // ACCESS OUTSIDE THE MEMORY
  // The core passes only word accesses to the register bus and word loads of the local registers.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      io_done        <= 1'b0;
      io_read_data   <= '0;
      timer_high     <= '0;
      bus_request    <= 1'b0;
      bus_write      <= 1'b0;
      bus_address    <= '0;
      bus_write_data <= '0;
    end else begin
      io_done <= 1'b0;
      if (io_start && io_address[29]) begin
        io_done <= 1'b1;
        case (io_address[3:2])
          2'd0: begin
            io_read_data <= timer[31:0];
            timer_high   <= timer[63:32];
          end
          2'd1:    io_read_data <= timer_high;
          2'd2:    io_read_data <= {28'd0, fault_cause_kept};
          default: io_read_data <= fault_pc_kept;
        endcase
      end else if (io_start) begin
        bus_request    <= 1'b1;
        bus_write      <= io_write;
        bus_address    <= io_address[19:2];
        bus_write_data <= io_write_data;
      end
      if (bus_request && bus_acknowledge) begin
        bus_request  <= 1'b0;
        io_done      <= 1'b1;
        io_read_data <= bus_write ? 32'd0 : bus_read_data;
      end
    end

endmodule
