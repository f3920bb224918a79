// Decode stall and fetch-port enable, kept as a block of its own.

// The stall is formed from the fetch port's output, which arrives late in the clock. As its own block it is
// mapped for depth alone, which takes the worst path from eight LUTs to four. The flow must also read the
// sources with read_slang --keep-hierarchy, or the attribute is lost.
(* keep_hierarchy *)
module cpu_hazard (
  input  logic [31:0] instruction,
  input  logic [4:0]  execute_late_rd,
  input  logic        execute_late,
  input  logic [4:0]  memory_later_rd,
  input  logic        memory_later,
  input  logic        hold,              // halted, frozen or dividing
  input  logic        redirect,
  output logic        waits_execute,
  output logic        waits_memory,
  output logic        decode_stall,
  output logic        fetch_enable
);

  // Opcode bits alone tell which sources an instruction reads. An illegal encoding may stall for nothing,
  // which is harmless because it faults.
  logic [4:0] rs1, rs2;
  logic       reads_rs1, reads_rs2;

  assign rs1 = instruction[19:15];
  assign rs2 = instruction[24:20];
  assign reads_rs1 = !(instruction[2] && (instruction[4] || instruction[3]));
  assign reads_rs2 = instruction[5] && !instruction[2] && !(instruction[6] && instruction[4]);

  assign waits_execute = execute_late &&
                         ((reads_rs1 && rs1 == execute_late_rd) || (reads_rs2 && rs2 == execute_late_rd));
  assign waits_memory = memory_later &&
                        ((reads_rs1 && rs1 == memory_later_rd) || (reads_rs2 && rs2 == memory_later_rd));
  assign decode_stall = waits_execute || waits_memory;
  assign fetch_enable = redirect || !(hold || decode_stall);

endmodule
