#ifndef RV32_ISS_H
#define RV32_ISS_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

// FAULT CAUSES
enum {
  RV32_FAULT_NONE = 0,
  RV32_FAULT_ILLEGAL = 1,
  RV32_FAULT_JUMP_TARGET = 2,
  RV32_FAULT_MISALIGNED = 3,
  RV32_FAULT_ACCESS = 4,
  RV32_FAULT_ECALL = 5,
  RV32_FAULT_EBREAK = 6
};

// MEMORY MAP
#define RV32_BUS_BASE 0x10000000u
#define RV32_BUS_END 0x10100000u
#define RV32_TIMER_LOW 0x20000000u
#define RV32_TIMER_HIGH 0x20000004u
#define RV32_FAULT_CAUSE 0x20000008u
#define RV32_FAULT_PC 0x2000000Cu

typedef struct rv32_machine {
  uint32_t pc;
  uint32_t x[32];
  uint8_t *memory;
  uint32_t memory_bytes;
  int halted;
  uint32_t fault_cause;                 // kept through rv32_reset
  uint32_t fault_pc;
  uint64_t retired;

  // Register-bus loads and stores and timer loads go out through these.
  uint32_t (*load_external)(void *context, uint32_t address);
  void (*store_external)(void *context, uint32_t address, uint32_t data);
  void *context;
} rv32_machine;

typedef struct rv32_retire {
  uint32_t pc;
  uint32_t instruction;
  uint32_t rd;                          // 0 when no register is written
  uint32_t rd_data;
  int load;
  int store;
  int external;                         // the access went to the bus or the timer
  uint32_t memory_address;
  uint32_t store_data;                  // masked to the access size
  uint32_t fault_cause;                 // nonzero: the instruction did not retire
} rv32_retire;

int rv32_init(rv32_machine *machine, uint32_t memory_bytes);
void rv32_free(rv32_machine *machine);
int rv32_load_hex(rv32_machine *machine, const char *path);
void rv32_reset(rv32_machine *machine);
uint32_t rv32_step(rv32_machine *machine, rv32_retire *retire);
const char *rv32_fault_name(uint32_t cause);
void rv32_print_state(const rv32_machine *machine, const char *prefix);

// Register-bus model shared with the testbench's slave: an unwritten word reads a pattern of its address.
uint32_t rv32_bus_pattern(uint32_t word_address);

typedef struct rv32_bus_model {
  uint32_t *words;                      // 2^18 words
  uint8_t *written;
  uint64_t timer;
  uint32_t timer_high;                  // latched by a TIMER_LOW read
} rv32_bus_model;

int rv32_bus_model_init(rv32_bus_model *bus);
void rv32_bus_model_free(rv32_bus_model *bus);
uint32_t rv32_bus_model_load(void *context, uint32_t address);
void rv32_bus_model_store(void *context, uint32_t address, uint32_t data);

#ifdef __cplusplus
}
#endif

#endif
