#include "rv32_iss.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define BUS_QUEUE 16

// Verilator may compile this file as C++, and the DPI names must keep C linkage.
#ifdef __cplusplus
extern "C" {
#endif

typedef struct bus_access {
  int write;
  uint32_t word_address;
  uint32_t write_data;
  uint32_t read_data;
  int acknowledged;
} bus_access;

typedef struct lockstep {
  rv32_machine machine;
  uint32_t external_value;             // retire_rd_data of the load being compared
  bus_access queue[BUS_QUEUE];
  int head, count;
  int failed;
} lockstep;

static uint32_t external_load(void *context, uint32_t address)
{
  (void)address;
  return ((lockstep *)context)->external_value;
}

// DPI
void *lockstep_open(const char *image, int memory_bytes)
{
  lockstep *state = (lockstep *)calloc(1, sizeof *state);
  if (!state || rv32_init(&state->machine, (uint32_t)memory_bytes)) {
    fprintf(stderr, "cpu_lockstep: out of memory\n");
    return NULL;
  }
  if (rv32_load_hex(&state->machine, image)) {
    rv32_free(&state->machine);
    free(state);
    return NULL;
  }
  state->machine.load_external = external_load;
  state->machine.context = state;
  return state;
}

void lockstep_reset(void *handle)
{
  lockstep *state = (lockstep *)handle;
  rv32_reset(&state->machine);
  state->head = 0;
  state->count = 0;
}

int lockstep_fault_pc(void *handle)
{
  return (int)((lockstep *)handle)->machine.fault_pc;
}

int lockstep_fault_cause(void *handle)
{
  return (int)((lockstep *)handle)->machine.fault_cause;
}

int lockstep_retired(void *handle)
{
  return (int)((lockstep *)handle)->machine.retired;
}

void lockstep_print(void *handle)
{
  rv32_print_state(&((lockstep *)handle)->machine, "  iss ");
}

// A request enters the queue on its first clock and takes its read data with the acknowledge.
int lockstep_bus_request(void *handle, int write, int word_address, int write_data)
{
  lockstep *state = (lockstep *)handle;
  if (state->count == BUS_QUEUE) {
    printf("cpu_lockstep: MISMATCH %d register-bus accesses without a retired instruction\n", BUS_QUEUE);
    state->failed = 1;
    return 1;
  }
  bus_access *access = &state->queue[(state->head + state->count) % BUS_QUEUE];
  memset(access, 0, sizeof *access);
  access->write = write;
  access->word_address = (uint32_t)word_address & 0x3FFFFu;
  access->write_data = (uint32_t)write_data;
  state->count++;
  return 0;
}

void lockstep_bus_acknowledge(void *handle, int read_data)
{
  lockstep *state = (lockstep *)handle;
  for (int index = 0; index < state->count; index++) {
    bus_access *access = &state->queue[(state->head + index) % BUS_QUEUE];
    if (!access->acknowledged) {
      access->acknowledged = 1;
      access->read_data = (uint32_t)read_data;
      return;
    }
  }
}

static void print_core(uint32_t pc, uint32_t instruction, uint32_t rd, uint32_t rd_data, int store, uint32_t address,
                       uint32_t store_data)
{
  printf("  core pc %08x instruction %08x rd x%u = %08x%s address %08x store data %08x\n", pc, instruction, rd,
         rd_data, store ? " store" : "", address, store_data);
}

static void print_iss(const rv32_retire *retire)
{
  if (retire->fault_cause) {
    printf("  iss  pc %08x instruction %08x faults: %s\n", retire->pc, retire->instruction,
           rv32_fault_name(retire->fault_cause));
    return;
  }
  printf("  iss  pc %08x instruction %08x rd x%u = %08x%s address %08x store data %08x\n", retire->pc,
         retire->instruction, retire->rd, retire->rd_data, retire->store ? " store" : retire->load ? " load" : "",
         retire->memory_address, retire->store_data);
}

int lockstep_retire(void *handle, int pc_in, int instruction_in, int rd_in, int rd_data_in, int store,
                    int address_in, int store_data_in)
{
  lockstep *state = (lockstep *)handle;
  uint32_t pc = (uint32_t)pc_in, instruction = (uint32_t)instruction_in, rd = (uint32_t)rd_in & 31;
  uint32_t rd_data = (uint32_t)rd_data_in, address = (uint32_t)address_in, store_data = (uint32_t)store_data_in;
  if (state->failed) return 1;

  state->external_value = rd_data;
  rv32_retire retire;
  const char *reason = NULL;
  bus_access *access = NULL;
  rv32_step(&state->machine, &retire);

  // COMPARE
  if (retire.fault_cause)
    reason = "the core retired an instruction that faults";
  else if (retire.pc != pc || retire.instruction != instruction)
    reason = "pc or instruction";
  else if (retire.rd != rd || (rd != 0 && retire.rd_data != rd_data))
    reason = "destination register or its value";
  else if (retire.store != store)
    reason = "store flag";
  else if ((retire.load || retire.store) && retire.memory_address != address)
    reason = "memory address";
  else if (retire.store && retire.store_data != store_data)
    reason = "store data";

  // REGISTER-BUS ACCESS OF THIS INSTRUCTION
  int bus = (retire.load || retire.store) && retire.memory_address >= RV32_BUS_BASE &&
            retire.memory_address < RV32_BUS_END;
  if (!reason && bus) {
    access = state->count ? &state->queue[state->head] : NULL;
    if (!access || !access->acknowledged)
      reason = "a register-bus access retired without a completed bus transfer";
    else if (access->write != retire.store || access->word_address != ((retire.memory_address >> 2) & 0x3FFFFu))
      reason = "register-bus direction or address";
    else if (retire.store && access->write_data != retire.store_data)
      reason = "register-bus write data";
    else if (retire.load && rd != 0 && access->read_data != rd_data)
      reason = "loaded value differs from the register-bus read data";
    if (access) {
      state->head = (state->head + 1) % BUS_QUEUE;
      state->count--;
    }
  } else if (!reason && state->count && state->queue[state->head].acknowledged) {
    reason = "a register-bus transfer completed for an instruction that does not access the bus";
  }

  if (!reason) return 0;
  printf("cpu_lockstep: MISMATCH at retired instruction %llu: %s\n",
         (unsigned long long)state->machine.retired, reason);
  print_core(pc, instruction, rd, rd_data, store, address, store_data);
  print_iss(&retire);
  if (access)
    printf("  bus  %s word %05x write data %08x read data %08x\n", access->write ? "write" : "read",
           access->word_address, access->write_data, access->read_data);
  rv32_print_state(&state->machine, "  iss ");
  state->failed = 1;
  return 1;
}

// The core has halted: the simulator's next instruction must fault with the same cause, with no bus access.
int lockstep_halt(void *handle, int cause)
{
  lockstep *state = (lockstep *)handle;
  if (state->failed) return 1;

  rv32_retire retire;
  rv32_step(&state->machine, &retire);
  const char *reason = NULL;
  if (!retire.fault_cause)
    reason = "the core halted on an instruction that retires";
  else if (retire.fault_cause != (uint32_t)cause)
    reason = "fault cause";
  else if (state->count)
    reason = "a register-bus access was made by the faulting instruction";

  if (!reason) return 0;
  printf("cpu_lockstep: MISMATCH at halt: %s\n", reason);
  printf("  core halted, fault cause %d (%s)\n", cause, rv32_fault_name((uint32_t)cause));
  print_iss(&retire);
  rv32_print_state(&state->machine, "  iss ");
  state->failed = 1;
  return 1;
}

#ifdef __cplusplus
}
#endif
