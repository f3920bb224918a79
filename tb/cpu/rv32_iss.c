#include "rv32_iss.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define BUS_WORDS (1u << 18)

static uint32_t bits(uint32_t value, int high, int low)
{
  return (value >> low) & ((high - low == 31) ? 0xFFFFFFFFu : ((1u << (high - low + 1)) - 1));
}

static int32_t sign_extend(uint32_t value, int width)
{
  uint32_t shift = 32 - width;
  return (int32_t)(value << shift) >> shift;
}

// MACHINE
int rv32_init(rv32_machine *machine, uint32_t memory_bytes)
{
  memset(machine, 0, sizeof *machine);
  machine->memory = (uint8_t *)calloc(memory_bytes, 1);
  if (!machine->memory) return -1;
  machine->memory_bytes = memory_bytes;
  return 0;
}

void rv32_free(rv32_machine *machine)
{
  free(machine->memory);
  machine->memory = NULL;
}

int rv32_load_hex(rv32_machine *machine, const char *path)
{
  FILE *file = fopen(path, "r");
  if (!file) {
    fprintf(stderr, "rv32_iss: cannot open %s\n", path);
    return -1;
  }

  char line[256];
  uint32_t address = 0;
  int line_number = 0;
  while (fgets(line, sizeof line, file)) {
    line_number++;
    char *text = line;
    while (*text == ' ' || *text == '\t') text++;
    if (*text == '\n' || *text == '\r' || *text == '\0' || (text[0] == '/' && text[1] == '/')) continue;

    char *end;
    unsigned long word = strtoul(text, &end, 16);
    if (end == text || word > 0xFFFFFFFFul) {
      fprintf(stderr, "rv32_iss: %s:%d is not a hex word\n", path, line_number);
      fclose(file);
      return -1;
    }
    if (address + 4 > machine->memory_bytes) {
      fprintf(stderr, "rv32_iss: %s has more than %u bytes\n", path, machine->memory_bytes);
      fclose(file);
      return -1;
    }
    for (int byte = 0; byte < 4; byte++) machine->memory[address + byte] = (uint8_t)(word >> (8 * byte));
    address += 4;
  }
  fclose(file);
  return 0;
}

// Registers, memory and the fault record survive a reset, as in the device.
void rv32_reset(rv32_machine *machine)
{
  machine->pc = 0;
  machine->halted = 0;
}

const char *rv32_fault_name(uint32_t cause)
{
  static const char *names[] = {"none", "illegal instruction", "misaligned jump target", "misaligned access",
                                "access outside the map", "ECALL", "EBREAK"};
  return cause < sizeof names / sizeof names[0] ? names[cause] : "unknown";
}

void rv32_print_state(const rv32_machine *machine, const char *prefix)
{
  printf("%spc %08x retired %llu%s\n", prefix, machine->pc, (unsigned long long)machine->retired,
         machine->halted ? " halted" : "");
  for (int row = 0; row < 8; row++) {
    printf("%s", prefix);
    for (int column = 0; column < 4; column++) {
      int index = row * 4 + column;
      printf(" x%-2d %08x", index, machine->x[index]);
    }
    printf("\n");
  }
  if (machine->fault_cause)
    printf("%slast fault %u (%s) at %08x\n", prefix, machine->fault_cause, rv32_fault_name(machine->fault_cause),
           machine->fault_pc);
}

// DATA ACCESS
// Returns a fault cause. Alignment is checked before the region, for every region.
static uint32_t check_access(const rv32_machine *machine, uint32_t address, int size, int store, int *external)
{
  *external = 0;
  if (address & (uint32_t)(size - 1)) return RV32_FAULT_MISALIGNED;
  if (address < machine->memory_bytes) return RV32_FAULT_NONE;
  if (address >= RV32_BUS_BASE && address < RV32_BUS_END) {
    if (size != 4) return RV32_FAULT_ACCESS;
    *external = 1;
    return RV32_FAULT_NONE;
  }
  if (address >= RV32_TIMER_LOW && address <= RV32_FAULT_PC) {
    if (size != 4 || store) return RV32_FAULT_ACCESS;
    *external = address <= RV32_TIMER_HIGH;
    return RV32_FAULT_NONE;
  }
  return RV32_FAULT_ACCESS;
}

static uint32_t memory_read(const rv32_machine *machine, uint32_t address, int size)
{
  uint32_t value = 0;
  for (int byte = 0; byte < size; byte++) value |= (uint32_t)machine->memory[address + byte] << (8 * byte);
  return value;
}

static void memory_write(rv32_machine *machine, uint32_t address, int size, uint32_t value)
{
  for (int byte = 0; byte < size; byte++) machine->memory[address + byte] = (uint8_t)(value >> (8 * byte));
}

// M EXTENSION
static uint32_t multiply_divide(uint32_t funct3, uint32_t a, uint32_t b)
{
  int32_t sa = (int32_t)a, sb = (int32_t)b;
  switch (funct3) {
  case 0: return a * b;
  case 1: return (uint32_t)(((int64_t)sa * (int64_t)sb) >> 32);
  case 2: return (uint32_t)(((int64_t)sa * (int64_t)(uint64_t)b) >> 32);
  case 3: return (uint32_t)(((uint64_t)a * (uint64_t)b) >> 32);
  case 4:
    if (b == 0) return 0xFFFFFFFFu;
    if (a == 0x80000000u && b == 0xFFFFFFFFu) return a;
    return (uint32_t)(sa / sb);
  case 5: return b == 0 ? 0xFFFFFFFFu : a / b;
  case 6:
    if (b == 0) return a;
    if (a == 0x80000000u && b == 0xFFFFFFFFu) return 0;
    return (uint32_t)(sa % sb);
  default: return b == 0 ? a : a % b;
  }
}

static uint32_t alu(uint32_t funct3, int alternate, uint32_t a, uint32_t b)
{
  uint32_t shift = b & 31;
  switch (funct3) {
  case 0: return alternate ? a - b : a + b;
  case 1: return a << shift;
  case 2: return (int32_t)a < (int32_t)b;
  case 3: return a < b;
  case 4: return a ^ b;
  case 5: return alternate ? (uint32_t)((int32_t)a >> shift) : a >> shift;
  case 6: return a | b;
  default: return a & b;
  }
}

static uint32_t fault(rv32_machine *machine, rv32_retire *retire, uint32_t cause)
{
  machine->halted = 1;
  machine->fault_cause = cause;
  machine->fault_pc = machine->pc;
  retire->fault_cause = cause;
  return cause;
}

// STEP
uint32_t rv32_step(rv32_machine *machine, rv32_retire *retire)
{
  memset(retire, 0, sizeof *retire);
  retire->pc = machine->pc;
  if (machine->halted) {
    retire->fault_cause = machine->fault_cause;
    return machine->fault_cause;
  }

  // Fetch outside RAM is taken as an access outside the map, at the fetched address.
  uint32_t pc = machine->pc;
  if ((pc & 3) || pc >= machine->memory_bytes || pc + 4 > machine->memory_bytes)
    return fault(machine, retire, RV32_FAULT_ACCESS);
  uint32_t instruction = memory_read(machine, pc, 4);
  retire->instruction = instruction;

  uint32_t opcode = bits(instruction, 6, 0);
  uint32_t rd = bits(instruction, 11, 7);
  uint32_t funct3 = bits(instruction, 14, 12);
  uint32_t rs1 = bits(instruction, 19, 15);
  uint32_t rs2 = bits(instruction, 24, 20);
  uint32_t funct7 = bits(instruction, 31, 25);
  uint32_t a = machine->x[rs1];
  uint32_t b = machine->x[rs2];
  int32_t imm_i = sign_extend(bits(instruction, 31, 20), 12);
  int32_t imm_s = sign_extend((bits(instruction, 31, 25) << 5) | bits(instruction, 11, 7), 12);
  int32_t imm_b = sign_extend((bits(instruction, 31, 31) << 12) | (bits(instruction, 7, 7) << 11) |
                                  (bits(instruction, 30, 25) << 5) | (bits(instruction, 11, 8) << 1), 13);
  int32_t imm_j = sign_extend((bits(instruction, 31, 31) << 20) | (bits(instruction, 19, 12) << 12) |
                                  (bits(instruction, 20, 20) << 11) | (bits(instruction, 30, 21) << 1), 21);
  uint32_t imm_u = instruction & 0xFFFFF000u;

  uint32_t next_pc = pc + 4;
  int writes = 0;
  uint32_t result = 0;

  switch (opcode) {
  case 0x37:
    writes = 1;
    result = imm_u;
    break;

  case 0x17:
    writes = 1;
    result = pc + imm_u;
    break;

  case 0x6F: {
    uint32_t target = pc + (uint32_t)imm_j;
    if (target & 2) return fault(machine, retire, RV32_FAULT_JUMP_TARGET);
    writes = 1;
    result = pc + 4;
    next_pc = target;
    break;
  }

  case 0x67: {
    if (funct3 != 0) return fault(machine, retire, RV32_FAULT_ILLEGAL);
    uint32_t target = (a + (uint32_t)imm_i) & ~1u;
    if (target & 2) return fault(machine, retire, RV32_FAULT_JUMP_TARGET);
    writes = 1;
    result = pc + 4;
    next_pc = target;
    break;
  }

  case 0x63: {
    int taken;
    switch (funct3) {
    case 0: taken = a == b; break;
    case 1: taken = a != b; break;
    case 4: taken = (int32_t)a < (int32_t)b; break;
    case 5: taken = (int32_t)a >= (int32_t)b; break;
    case 6: taken = a < b; break;
    case 7: taken = a >= b; break;
    default: return fault(machine, retire, RV32_FAULT_ILLEGAL);
    }
    if (taken) {
      uint32_t target = pc + (uint32_t)imm_b;
      if (target & 2) return fault(machine, retire, RV32_FAULT_JUMP_TARGET);
      next_pc = target;
    }
    break;
  }

  case 0x03: {
    static const int sizes[8] = {1, 2, 4, 0, 1, 2, 0, 0};
    int size = sizes[funct3];
    if (!size) return fault(machine, retire, RV32_FAULT_ILLEGAL);
    uint32_t address = a + (uint32_t)imm_i;
    int external;
    uint32_t cause = check_access(machine, address, size, 0, &external);
    if (cause) return fault(machine, retire, cause);

    uint32_t value;
    if (external)
      value = machine->load_external ? machine->load_external(machine->context, address) : 0;
    else if (address == RV32_FAULT_CAUSE)
      value = machine->fault_cause;
    else if (address == RV32_FAULT_PC)
      value = machine->fault_pc;
    else
      value = memory_read(machine, address, size);
    if (funct3 == 0) value = (uint32_t)sign_extend(value, 8);
    if (funct3 == 1) value = (uint32_t)sign_extend(value, 16);
    writes = 1;
    result = value;
    retire->load = 1;
    retire->external = external || address >= RV32_TIMER_LOW;
    retire->memory_address = address;
    break;
  }

  case 0x23: {
    if (funct3 > 2) return fault(machine, retire, RV32_FAULT_ILLEGAL);
    int size = 1 << funct3;
    uint32_t address = a + (uint32_t)imm_s;
    int external;
    uint32_t cause = check_access(machine, address, size, 1, &external);
    if (cause) return fault(machine, retire, cause);

    uint32_t data = size == 4 ? b : b & ((1u << (8 * size)) - 1);
    if (external) {
      if (machine->store_external) machine->store_external(machine->context, address, data);
    } else {
      memory_write(machine, address, size, data);
    }
    retire->store = 1;
    retire->external = external;
    retire->memory_address = address;
    retire->store_data = data;
    break;
  }

  case 0x13: {
    uint32_t shamt = rs2;
    if (funct3 == 1 && funct7 != 0) return fault(machine, retire, RV32_FAULT_ILLEGAL);
    if (funct3 == 5 && funct7 != 0 && funct7 != 0x20) return fault(machine, retire, RV32_FAULT_ILLEGAL);
    writes = 1;
    if (funct3 == 1 || funct3 == 5)
      result = alu(funct3, funct7 == 0x20, a, shamt);
    else
      result = alu(funct3, 0, a, (uint32_t)imm_i);
    break;
  }

  case 0x33:
    if (funct7 == 1) {
      result = multiply_divide(funct3, a, b);
    } else if (funct7 == 0 || (funct7 == 0x20 && (funct3 == 0 || funct3 == 5))) {
      result = alu(funct3, funct7 == 0x20, a, b);
    } else {
      return fault(machine, retire, RV32_FAULT_ILLEGAL);
    }
    writes = 1;
    break;

  // FENCE and FENCE.I ignore their other fields, as the base ISA asks for forward compatibility.
  case 0x0F:
    if (funct3 > 1) return fault(machine, retire, RV32_FAULT_ILLEGAL);
    break;

  case 0x73:
    if (instruction == 0x00000073u) return fault(machine, retire, RV32_FAULT_ECALL);
    if (instruction == 0x00100073u) return fault(machine, retire, RV32_FAULT_EBREAK);
    return fault(machine, retire, RV32_FAULT_ILLEGAL);

  default:
    return fault(machine, retire, RV32_FAULT_ILLEGAL);
  }

  if (writes && rd != 0) {
    machine->x[rd] = result;
    retire->rd = rd;
    retire->rd_data = result;
  }
  machine->pc = next_pc;
  machine->retired++;
  return RV32_FAULT_NONE;
}

// REGISTER-BUS MODEL
uint32_t rv32_bus_pattern(uint32_t word_address)
{
  return (word_address * 0x9E3779B1u) ^ 0xC0DE0000u;
}

int rv32_bus_model_init(rv32_bus_model *bus)
{
  memset(bus, 0, sizeof *bus);
  bus->words = (uint32_t *)calloc(BUS_WORDS, sizeof *bus->words);
  bus->written = (uint8_t *)calloc(BUS_WORDS, 1);
  return bus->words && bus->written ? 0 : -1;
}

void rv32_bus_model_free(rv32_bus_model *bus)
{
  free(bus->words);
  free(bus->written);
}

// The host program sets the timer to the count retired since the reset, as if every instruction took one clock.
uint32_t rv32_bus_model_load(void *context, uint32_t address)
{
  rv32_bus_model *bus = (rv32_bus_model *)context;
  if (address == RV32_TIMER_LOW) {
    bus->timer_high = (uint32_t)(bus->timer >> 32);
    return (uint32_t)bus->timer;
  }
  if (address == RV32_TIMER_HIGH) return bus->timer_high;
  uint32_t word = bits(address, 19, 2);
  return bus->written[word] ? bus->words[word] : rv32_bus_pattern(word);
}

void rv32_bus_model_store(void *context, uint32_t address, uint32_t data)
{
  rv32_bus_model *bus = (rv32_bus_model *)context;
  uint32_t word = bits(address, 19, 2);
  bus->words[word] = data;
  bus->written[word] = 1;
}
