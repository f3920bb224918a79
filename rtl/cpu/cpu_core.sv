// RV32IM pipeline of five stages, fetching from the address that decode predicts.
module cpu_core #(
  parameter int  MEMORY_BYTES = 65536,
  localparam int ADDRESS_WIDTH = $clog2(MEMORY_BYTES / 4)
) (
  input  logic                     clk,
  input  logic                     rst,

  // FETCH PORT
  output logic                     fetch_enable,
  output logic [ADDRESS_WIDTH-1:0] fetch_address,
  input  logic [31:0]              fetch_data,

  // DATA PORT
  output logic [ADDRESS_WIDTH-1:0] data_address,
  output logic [3:0]               data_write,
  output logic [31:0]              data_write_data,
  input  logic [31:0]              data_read_data,

  // REGISTER BUS AND LOCAL REGISTERS
  output logic                     io_start,       // one clock, word access already checked
  output logic                     io_write,
  output logic [31:0]              io_address,
  output logic [31:0]              io_write_data,
  input  logic                     io_done,        // from a flop, read data valid with it
  input  logic [31:0]              io_read_data,

  // FAULT
  output logic                     fault,          // one clock as the faulting instruction is dropped
  output logic [3:0]               fault_code,
  output logic [31:0]              fault_pc,
  output logic                     halted,

  // RETIRE TRACE
  output logic                     retire_valid,
  output logic [31:0]              retire_pc,
  output logic [31:0]              retire_instruction,
  output logic [4:0]               retire_rd,
  output logic [31:0]              retire_rd_data,
  output logic                     retire_store,
  output logic [31:0]              retire_memory_address,
  output logic [31:0]              retire_store_data
);

  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;

  localparam logic [3:0] FAULT_ILLEGAL    = 4'd1;
  localparam logic [3:0] FAULT_TARGET     = 4'd2;
  localparam logic [3:0] FAULT_MISALIGNED = 4'd3;
  localparam logic [3:0] FAULT_ACCESS     = 4'd4;
  localparam logic [3:0] FAULT_ECALL      = 4'd5;
  localparam logic [3:0] FAULT_EBREAK     = 4'd6;

  // PIPELINE CONTROL
  logic freeze;                      // register bus or local register access waiting in memory
  logic execute_hold;                // divider busy
  logic execute_advance;
  logic decode_stall;                // an operand is not ready yet
  logic redirect;
  logic [31:0] redirect_pc;
  logic fault_now;

  assign execute_advance = !freeze && !execute_hold;

  // STAGE REGISTERS
  logic        decode_valid;
  logic [31:0] decode_pc;

  logic        execute_valid;
  logic [31:0] execute_pc;
  logic [31:0] execute_instruction;
  logic [4:0]  execute_rd;
  logic [4:0]  execute_late_rd;                  // destination, live for a load or product
  logic [4:0]  execute_later_rd;                 // destination of a part-word load or MULH, else 0
  logic [31:0] execute_a, execute_b;             // arithmetic operands
  logic [31:0] execute_rs1_value, execute_rs2_value;
  logic [31:0] execute_immediate;
  logic [2:0]  execute_function;
  logic        execute_alternate_function;       // SUB and SRA
  logic        execute_load, execute_store, execute_branch, execute_jalr, execute_fence_i;
  logic        execute_multiply, execute_divide;
  logic        execute_predicted;                // branch predicted taken
  logic        execute_target_odd;               // branch offset bit 1
  logic [31:0] execute_alternate_pc;             // fetch address when the prediction is wrong
  logic [3:0]  execute_decode_fault;

  logic        memory_valid;
  logic [31:0] memory_pc;
  logic [31:0] memory_instruction;
  logic [4:0]  memory_rd;
  logic [4:0]  memory_later_rd;
  logic        memory_word_load;                 // a word from the data port
  logic [31:0] memory_alu;
  logic        memory_load, memory_store, memory_multiply, memory_io, memory_io_waiting;
  logic [2:0]  memory_function;
  logic [31:0] memory_address;
  logic [31:0] memory_store_data;
  logic [31:0] memory_result;                   // written to the register file
  logic [31:0] memory_forward;                  // forwarded, without part words and MULH
  logic [31:0] memory_other;

  logic        writeback_valid;
  logic [31:0] writeback_pc;
  logic [31:0] writeback_instruction;
  logic [4:0]  writeback_rd;
  logic [31:0] writeback_result;
  logic        writeback_store;
  logic [31:0] writeback_address;
  logic [31:0] writeback_store_data;

  // DECODE
  logic [31:0] instruction;
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rs1, rs2, rd;

  assign instruction = fetch_data;
  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];
  assign funct7 = instruction[31:25];
  assign rs1 = instruction[19:15];
  assign rs2 = instruction[24:20];
  assign rd = instruction[11:7];

  logic [31:0] immediate_i, immediate_s, immediate_b, immediate_u, immediate_j;

  assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
  assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign immediate_b = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  assign immediate_u = {instruction[31:12], 12'b0};
  assign immediate_j = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};

  logic is_lui, is_auipc, is_jal, is_jalr, is_branch, is_load, is_store, is_immediate, is_register;
  logic is_fence, is_fence_i, is_ecall, is_ebreak;
  logic legal;

  assign is_lui       = opcode == OP_LUI;
  assign is_auipc     = opcode == OP_AUIPC;
  assign is_jal       = opcode == OP_JAL;
  assign is_jalr      = opcode == OP_JALR && funct3 == 3'd0;
  assign is_branch    = opcode == OP_BRANCH && funct3[2:1] != 2'b01;
  assign is_load      = opcode == OP_LOAD && funct3 != 3'd3 && funct3[2:1] != 2'b11;
  assign is_store     = opcode == OP_STORE && funct3[2] == 1'b0 && funct3 != 3'd3;
  assign is_immediate = opcode == OP_IMM && (funct3 == 3'd1 ? funct7 == 7'd0 :
                        funct3 == 3'd5 ? (funct7 == 7'd0 || funct7 == 7'h20) : 1'b1);
  assign is_register  = opcode == OP_REG && (funct7 == 7'd0 || funct7 == 7'd1 ||
                        (funct7 == 7'h20 && (funct3 == 3'd0 || funct3 == 3'd5)));
  assign is_fence     = opcode == OP_FENCE && funct3 == 3'd0;
  assign is_fence_i   = opcode == OP_FENCE && funct3 == 3'd1;
  assign is_ecall     = instruction == 32'h0000_0073;
  assign is_ebreak    = instruction == 32'h0010_0073;

  assign legal = is_lui || is_auipc || is_jal || is_jalr || is_branch || is_load || is_store || is_immediate ||
                 is_register || is_fence || is_fence_i;

  // Execute is steered by opcode bits alone, to keep the legality checks off the paths from the fetch
  // port. An illegal encoding, whatever it is taken for, faults before it writes or accesses anything.
  // Among legal opcodes bits 5 and 4 set with bits 6 and 2 clear mark OP alone, and bit 2 marks LUI, AUIPC,
  // JAL, JALR and FENCE, none of which takes rs1 as an operand.
  logic writes_fast, loads_fast, stores_fast, branches_fast, immediate_fast, registers_fast, multiplies_fast;
  logic [31:0] constant_b;

  assign writes_fast = instruction[5:2] != 4'b1000 && instruction[6:2] != 5'b00011 &&
                       instruction[6:2] != 5'b11100;
  assign loads_fast = instruction[6:2] == 5'b00000;
  assign stores_fast = instruction[6:2] == 5'b01000;
  assign branches_fast = instruction[6:2] == 5'b11000;
  assign immediate_fast = instruction[6:2] == 5'b00100;
  assign registers_fast = !instruction[6] && instruction[5] && instruction[4] && !instruction[2];
  assign multiplies_fast = registers_fast && funct7[0] && !funct3[2];

  logic [3:0] decode_fault;

  always_comb
    if (decode_pc >= 32'(MEMORY_BYTES))
      decode_fault = FAULT_ACCESS;
    else if (is_ecall)
      decode_fault = FAULT_ECALL;
    else if (is_ebreak)
      decode_fault = FAULT_EBREAK;
    else if (!legal || instruction[1:0] != 2'b11)
      decode_fault = FAULT_ILLEGAL;
    else if (is_jal && immediate_j[1])
      decode_fault = FAULT_TARGET;
    else
      decode_fault = 4'd0;

  // REGISTER FILE AND FORWARDING
  // The file is written as an instruction leaves memory, so only execute and memory are forwarded.
  // Register 0 is never written and reads its initial zero. A load or product still in execute stalls
  // decode instead.
  logic [31:0] registers [32];
  logic [31:0] execute_result;
  logic [31:0] rs1_value, rs2_value;

  initial
    for (int i = 0; i < 32; i++)
      registers[i] = '0;

  always_ff @(posedge clk)
    if (memory_valid && !freeze && memory_rd != 5'd0)
      registers[memory_rd] <= memory_result;

  always_comb
    if (execute_valid && execute_rd == rs1 && execute_rd != 5'd0)
      rs1_value = execute_result;
    else if (memory_valid && memory_rd == rs1 && memory_rd != 5'd0)
      rs1_value = memory_forward;
    else
      rs1_value = registers[rs1];

  always_comb
    if (execute_valid && execute_rd == rs2 && execute_rd != 5'd0)
      rs2_value = execute_result;
    else if (memory_valid && memory_rd == rs2 && memory_rd != 5'd0)
      rs2_value = memory_forward;
    else
      rs2_value = registers[rs2];

  // Part-word loads and MULH are not forwarded from memory, to keep the alignment and the 64-bit sum off
  // the forwarding path, so their users wait for the register file.
  logic waits_execute, waits_memory;
  logic execute_late, memory_later;              // the destinations below are live

  cpu_hazard hazard (
    .instruction,
    .execute_late_rd, .execute_late,
    .memory_later_rd, .memory_later,
    .hold(halted || !execute_advance),
    .redirect,
    .waits_execute, .waits_memory, .decode_stall, .fetch_enable
  );

  // FETCH
  // A JAL and a backward branch fetch their target from decode, so neither leaves a bubble. The prediction
  // looks at opcode bits 6, 4, 3 and 2 only, which single out JAL and the branches among legal encodings.
  // A stall holds the fetch port's output instead of fetching again.
  logic [31:0] sequential_pc, branch_pc, target_pc, unpredicted_pc, next_pc;
  logic        predict_taken, predict_target;

  assign sequential_pc = decode_pc + 32'd4;
  assign branch_pc = decode_pc + immediate_b;
  assign target_pc = decode_pc + (instruction[3] ? immediate_j : immediate_b);
  assign predict_taken = instruction[6] && !instruction[4] && !instruction[2] && instruction[31];
  assign predict_target = decode_valid && instruction[6] && (instruction[3] || predict_taken) && !redirect;
  assign unpredicted_pc = redirect ? redirect_pc : sequential_pc;
  assign next_pc = predict_target ? target_pc : unpredicted_pc;

  always_comb
    case (instruction[6:2])
      5'b01101: constant_b = immediate_u;
      5'b00101: constant_b = decode_pc + immediate_u;
      5'b11011, 5'b11001: constant_b = sequential_pc;
      default:  constant_b = immediate_i;
    endcase

  assign fetch_address = next_pc[ADDRESS_WIDTH+1:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decode_valid <= 1'b0;
      decode_pc    <= 32'hFFFF_FFFC;
    end else begin
      decode_valid <= !(halted || fault_now);
      if (fetch_enable)
        decode_pc <= next_pc;
    end

  // DECODE TO EXECUTE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      execute_valid <= 1'b0;
      execute_late  <= 1'b0;
    end else if (execute_advance) begin
      execute_valid <= decode_valid && !decode_stall && !redirect && !fault_now && !halted;
      execute_late  <= decode_valid && !decode_stall && !redirect && !fault_now && !halted &&
                       (loads_fast || multiplies_fast) && rd != 5'd0;
    end

  always_ff @(posedge clk)
    if (execute_advance) begin
      execute_pc          <= decode_pc;
      execute_instruction <= instruction;
      execute_rd          <= writes_fast ? rd : 5'd0;
      execute_late_rd     <= rd;
      execute_later_rd    <= (loads_fast && funct3 != 3'd2) || (multiplies_fast && funct3 != 3'd0) ? rd : 5'd0;
      execute_rs1_value   <= rs1_value;
      execute_rs2_value   <= rs2_value;
      execute_immediate   <= stores_fast ? immediate_s : immediate_i;
      execute_a           <= instruction[2] ? 32'd0 : rs1_value;
      execute_b           <= registers_fast ? rs2_value : constant_b;
      execute_function    <= immediate_fast || registers_fast ? funct3 : 3'd0;
      execute_alternate_function <= (registers_fast || (immediate_fast && funct3 == 3'd5)) && funct7[5];
      execute_load        <= loads_fast;
      execute_store       <= stores_fast;
      execute_branch      <= branches_fast;
      execute_jalr        <= instruction[6:2] == 5'b11001;
      execute_fence_i     <= instruction[6:2] == 5'b00011 && funct3[0];
      execute_multiply    <= multiplies_fast;
      execute_divide      <= registers_fast && funct7[0] && funct3[2];
      execute_predicted   <= predict_taken;
      execute_target_odd  <= immediate_b[1];
      execute_alternate_pc <= branches_fast && !instruction[31] ? branch_pc : sequential_pc;
      execute_decode_fault <= decode_fault;
    end

  // ARITHMETIC
  logic [32:0] difference;
  logic [31:0] sum, shift_left, shift_right, alu_result;

  assign sum = execute_a + execute_b;
  assign difference = {1'b0, execute_a} - {1'b0, execute_b};
  assign shift_left = execute_a << execute_b[4:0];
  assign shift_right = 32'($signed({execute_alternate_function && execute_a[31], execute_a}) >>> execute_b[4:0]);

  always_comb
    case (execute_function)
      3'd0: alu_result = execute_alternate_function ? difference[31:0] : sum;
      3'd1: alu_result = shift_left;
      3'd2: alu_result = {31'd0, (execute_a[31] ^ execute_b[31]) ? execute_a[31] : difference[32]};
      3'd3: alu_result = {31'd0, difference[32]};
      3'd4: alu_result = execute_a ^ execute_b;
      3'd5: alu_result = shift_right;
      3'd6: alu_result = execute_a | execute_b;
      default: alu_result = execute_a & execute_b;
    endcase

  // DIVIDER
  // Restoring, one quotient bit per clock, with the signs applied in a last clock.
  logic        divide_busy, divide_ready;
  logic [5:0]  divide_count;
  logic [31:0] divide_remainder, divide_quotient, divide_divisor, divide_result;
  logic [32:0] divide_trial;
  logic        divide_signed, divide_negate_quotient, divide_negate_remainder, divide_by_zero;
  logic [2:0]  divide_function;

  assign divide_function = execute_instruction[14:12];
  assign divide_signed = !divide_function[0];
  assign divide_trial = {divide_remainder, divide_quotient[31]} - {1'b0, divide_divisor};
  assign execute_hold = execute_valid && execute_divide && !divide_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      divide_busy  <= 1'b0;
      divide_ready <= 1'b0;
      divide_count <= '0;
    end else if (execute_valid && execute_divide && !divide_busy && !divide_ready) begin
      divide_busy  <= 1'b1;
      divide_count <= '0;
    end else if (divide_busy) begin
      divide_count <= divide_count + 6'd1;
      if (divide_count == 6'd32) begin
        divide_busy  <= 1'b0;
        divide_ready <= 1'b1;
      end
    end else if (execute_advance)
      divide_ready <= 1'b0;

  always_ff @(posedge clk)
    if (execute_valid && execute_divide && !divide_busy && !divide_ready) begin
      divide_remainder        <= '0;
      divide_quotient         <= divide_signed && execute_rs1_value[31] ? -execute_rs1_value : execute_rs1_value;
      divide_divisor          <= divide_signed && execute_rs2_value[31] ? -execute_rs2_value : execute_rs2_value;
      divide_negate_quotient  <= divide_signed && (execute_rs1_value[31] ^ execute_rs2_value[31]);
      divide_negate_remainder <= divide_signed && execute_rs1_value[31];
      divide_by_zero          <= execute_rs2_value == 32'd0;
    end else if (divide_busy && divide_count != 6'd32) begin
      if (!divide_trial[32]) begin
        divide_remainder <= divide_trial[31:0];
        divide_quotient  <= {divide_quotient[30:0], 1'b1};
      end else begin
        divide_remainder <= {divide_remainder[30:0], divide_quotient[31]};
        divide_quotient  <= {divide_quotient[30:0], 1'b0};
      end
    end else if (divide_busy) begin
      if (divide_function[1])
        divide_result <= divide_negate_remainder ? -divide_remainder : divide_remainder;
      else if (divide_by_zero)
        divide_result <= '1;
      else
        divide_result <= divide_negate_quotient ? -divide_quotient : divide_quotient;
    end

  assign execute_result = execute_divide ? divide_result : alu_result;

  // MULTIPLIER
  // Four 18 x 18 products in execute, summed in memory, so only the next instruction waits for a result.
  logic        multiply_a_signed, multiply_b_signed;
  logic signed [17:0] a_high, a_low, b_high, b_low;
  logic signed [35:0] product_low_low, product_low_high, product_high_low, product_high_high;

  assign multiply_a_signed = execute_instruction[13:12] != 2'b11;
  assign multiply_b_signed = !execute_instruction[13];
  assign a_high = {{2{multiply_a_signed && execute_rs1_value[31]}}, execute_rs1_value[31:16]};
  assign a_low  = {2'b00, execute_rs1_value[15:0]};
  assign b_high = {{2{multiply_b_signed && execute_rs2_value[31]}}, execute_rs2_value[31:16]};
  assign b_low  = {2'b00, execute_rs2_value[15:0]};

  always_ff @(posedge clk)
    if (!freeze) begin
      product_low_low   <= a_low * b_low;
      product_low_high  <= a_low * b_high;
      product_high_low  <= a_high * b_low;
      product_high_high <= a_high * b_high;
    end

  logic [31:0] product_low;
  logic [63:0] product;

  assign product_low = {product_low_low[31:16] + product_low_high[15:0] + product_high_low[15:0],
                        product_low_low[15:0]};
  assign product = {product_high_high[31:0], product_low_low[31:0]} +
                   {{12{product_low_high[35]}}, product_low_high, 16'd0} +
                   {{12{product_high_low[35]}}, product_high_low, 16'd0};

  // LOAD AND STORE CHECKS
  logic [31:0] address;
  logic [1:0]  access_size;
  logic        access, misaligned, in_memory, in_bus, in_local, io_allowed, target_odd, taken;
  logic [3:0]  execute_fault;

  assign address = execute_rs1_value + execute_immediate;
  assign access = execute_load || execute_store;
  assign access_size = execute_instruction[13:12];
  assign misaligned = access_size == 2'd2 ? address[1:0] != 2'd0 : access_size == 2'd1 && address[0];
  assign in_memory = address < 32'(MEMORY_BYTES);
  assign in_bus = address[31:20] == 12'h100;
  assign in_local = address[31:4] == 28'h200_0000;
  assign io_allowed = access_size == 2'd2 && (in_bus || (in_local && execute_load));

  // BRANCH RESOLUTION
  logic equal, less, less_unsigned;
  logic [32:0] compare;

  assign compare = {1'b0, execute_rs1_value} - {1'b0, execute_rs2_value};
  assign equal = execute_rs1_value == execute_rs2_value;
  assign less_unsigned = compare[32];
  assign less = (execute_rs1_value[31] ^ execute_rs2_value[31]) ? execute_rs1_value[31] : compare[32];

  always_comb
    case (execute_instruction[14:12])
      3'd0:    taken = equal;
      3'd1:    taken = !equal;
      3'd4:    taken = less;
      3'd5:    taken = !less;
      3'd6:    taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase

  assign target_odd = execute_jalr ? address[1] : execute_branch && taken && execute_target_odd;

  always_comb
    if (execute_decode_fault != 4'd0)
      execute_fault = execute_decode_fault;
    else if (target_odd)
      execute_fault = FAULT_TARGET;
    else if (access && misaligned)
      execute_fault = FAULT_MISALIGNED;
    else if (access && !in_memory && !io_allowed)
      execute_fault = FAULT_ACCESS;
    else
      execute_fault = 4'd0;

  assign fault_now = execute_valid && execute_advance && execute_fault != 4'd0;
  // A redirect does not wait for the fault checks, to keep the address compares off the fetch path. A
  // faulting jump halts the core, so where it fetched from does not matter.
  assign redirect = execute_valid && execute_advance &&
                    (execute_jalr || execute_fence_i || (execute_branch && taken != execute_predicted));
  assign redirect_pc = execute_jalr ? {address[31:1], 1'b0} : execute_alternate_pc;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      halted <= 1'b0;
    else if (fault_now)
      halted <= 1'b1;

  assign fault = fault_now;
  assign fault_code = execute_fault;
  assign fault_pc = execute_pc;

  // DATA PORT
  logic store_now, io_now;

  assign store_now = execute_valid && execute_advance && execute_store && execute_fault == 4'd0 && in_memory;
  assign io_now = execute_valid && execute_advance && access && execute_fault == 4'd0 && !in_memory;

  assign data_address = address[ADDRESS_WIDTH+1:2];

  always_comb begin
    data_write = 4'd0;
    if (store_now)
      case (access_size)
        2'd0:    data_write = 4'b0001 << address[1:0];
        2'd1:    data_write = address[1] ? 4'b1100 : 4'b0011;
        default: data_write = 4'b1111;
      endcase
  end

  always_comb
    case (access_size)
      2'd0:    data_write_data = {4{execute_rs2_value[7:0]}};
      2'd1:    data_write_data = {2{execute_rs2_value[15:0]}};
      default: data_write_data = execute_rs2_value;
    endcase

  assign io_start = io_now;
  assign io_write = execute_store;
  assign io_address = address;
  assign io_write_data = execute_rs2_value;

  // EXECUTE TO MEMORY
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      memory_valid      <= 1'b0;
      memory_later      <= 1'b0;
      memory_io_waiting <= 1'b0;
    end else begin
      if (!freeze) begin
        memory_valid <= execute_valid && execute_advance && execute_fault == 4'd0;
        memory_later <= execute_valid && execute_advance && execute_later_rd != 5'd0;
      end
      if (io_now)
        memory_io_waiting <= 1'b1;
      else if (io_done)
        memory_io_waiting <= 1'b0;
    end

  assign freeze = memory_valid && memory_io_waiting && !io_done;

  always_ff @(posedge clk)
    if (!freeze) begin
      memory_pc          <= execute_pc;
      memory_instruction <= execute_instruction;
      memory_rd          <= execute_rd;
      memory_later_rd    <= execute_later_rd;
      memory_word_load   <= execute_load && in_memory && access_size == 2'd2;
      memory_alu         <= execute_result;
      memory_load        <= execute_load;
      memory_store       <= execute_store;
      memory_multiply    <= execute_multiply;
      memory_io          <= !in_memory;
      memory_function    <= execute_instruction[14:12];
      memory_address     <= access ? address : 32'd0;
      case (access_size)
        2'd0:    memory_store_data <= {24'd0, execute_rs2_value[7:0]};
        2'd1:    memory_store_data <= {16'd0, execute_rs2_value[15:0]};
        default: memory_store_data <= execute_rs2_value;
      endcase
    end

  // LOAD ALIGNMENT
  logic [31:0] loaded_word, loaded_shifted, load_value;

  assign loaded_word = memory_io ? io_read_data : data_read_data;
  assign loaded_shifted = loaded_word >> {memory_address[1:0], 3'b000};

  always_comb
    case (memory_function)
      3'd0:    load_value = {{24{loaded_shifted[7]}}, loaded_shifted[7:0]};
      3'd1:    load_value = {{16{loaded_shifted[15]}}, loaded_shifted[15:0]};
      3'd4:    load_value = {24'd0, loaded_shifted[7:0]};
      3'd5:    load_value = {16'd0, loaded_shifted[15:0]};
      default: load_value = loaded_word;
    endcase

  always_comb
    if (memory_load)
      memory_result = load_value;
    else if (memory_multiply)
      memory_result = memory_function == 3'd0 ? product_low : product[63:32];
    else
      memory_result = memory_alu;

  // FORWARDING FROM MEMORY
  // A word from the data port passes one multiplexer on its way to decode.
  always_comb
    if (memory_load)
      memory_other = io_read_data;
    else if (memory_multiply)
      memory_other = product_low;
    else
      memory_other = memory_alu;

  assign memory_forward = memory_word_load ? data_read_data : memory_other;

  // MEMORY TO WRITEBACK
  always_ff @(posedge clk or posedge rst)
    if (rst)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= memory_valid && !freeze;

  always_ff @(posedge clk)
    if (!freeze) begin
      writeback_pc          <= memory_pc;
      writeback_instruction <= memory_instruction;
      writeback_rd          <= memory_rd;
      writeback_result      <= memory_result;
      writeback_store       <= memory_store;
      writeback_address     <= memory_address;
      writeback_store_data  <= memory_store ? memory_store_data : 32'd0;
    end

  // RETIRE TRACE
  assign retire_valid = writeback_valid;
  assign retire_pc = writeback_pc;
  assign retire_instruction = writeback_instruction;
  assign retire_rd = writeback_rd;
  assign retire_rd_data = writeback_rd != 5'd0 ? writeback_result : 32'd0;
  assign retire_store = writeback_store;
  assign retire_memory_address = writeback_address;
  assign retire_store_data = writeback_store_data;

endmodule
