#include "rv32_iss.h"

#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define SIGNATURE_BUS_WORD 0x20000u

typedef struct options {
  const char *image;
  uint32_t memory_bytes;
  uint32_t expected_cause;
  uint32_t expected_pc;
  uint32_t end_pc;
  uint32_t signature_words;
  const char *signature;
  uint64_t limit;
  int trace;
} options;

static void usage(void)
{
  fprintf(stderr, "usage: rv32_run image=FILE memory_bytes=N expected_cause=N expected_pc=ADDR end_pc=ADDR\n"
                  "                [signature_words=N signature=FILE] [limit=N] [trace=1]\n");
  exit(2);
}

static int parse(options *option, int argc, char **argv)
{
  memset(option, 0, sizeof *option);
  option->memory_bytes = 65536;
  option->limit = 10000000;
  for (int index = 1; index < argc; index++) {
    char *equals = strchr(argv[index], '=');
    if (!equals) usage();
    *equals = '\0';
    const char *key = argv[index], *value = equals + 1;
    unsigned long long number = strtoull(value, NULL, 0);
    if (!strcmp(key, "image")) option->image = value;
    else if (!strcmp(key, "memory_bytes")) option->memory_bytes = (uint32_t)number;
    else if (!strcmp(key, "expected_cause")) option->expected_cause = (uint32_t)number;
    else if (!strcmp(key, "expected_pc")) option->expected_pc = (uint32_t)number;
    else if (!strcmp(key, "end_pc")) option->end_pc = (uint32_t)number;
    else if (!strcmp(key, "signature_words")) option->signature_words = (uint32_t)number;
    else if (!strcmp(key, "signature")) option->signature = value;
    else if (!strcmp(key, "limit")) option->limit = number;
    else if (!strcmp(key, "trace")) option->trace = (int)number;
    else usage();
  }
  return option->image && option->expected_cause && option->end_pc ? 0 : -1;
}

static int run_until_halt(rv32_machine *machine, const options *option, const char *phase)
{
  rv32_retire retire;
  uint64_t start = machine->retired;
  for (uint64_t count = 0; count < option->limit; count++) {
    ((rv32_bus_model *)machine->context)->timer = machine->retired - start;
    uint32_t cause = rv32_step(machine, &retire);
    if (option->trace && !cause)
      printf("%s %08x %08x rd x%-2u %08x%s %08x %08x\n", phase, retire.pc, retire.instruction, retire.rd,
             retire.rd_data, retire.store ? " store" : retire.load ? " load " : "      ", retire.memory_address,
             retire.store_data);
    if (cause) {
      printf("rv32_run: %s halted by %s at %08x after %" PRIu64 " instructions\n", phase, rv32_fault_name(cause),
             machine->pc, count);
      return 0;
    }
  }
  printf("rv32_run: %s did not halt within %" PRIu64 " instructions\n", phase, option->limit);
  return -1;
}

int main(int argc, char **argv)
{
  options option;
  if (parse(&option, argc, argv)) usage();

  rv32_machine machine;
  rv32_bus_model bus;
  if (rv32_init(&machine, option.memory_bytes) || rv32_bus_model_init(&bus)) {
    fprintf(stderr, "rv32_run: out of memory\n");
    return 1;
  }
  machine.load_external = rv32_bus_model_load;
  machine.store_external = rv32_bus_model_store;
  machine.context = &bus;
  if (rv32_load_hex(&machine, option.image)) return 1;

  // TEST BODY
  int failed = 0;
  if (run_until_halt(&machine, &option, "body")) return 1;
  if (machine.fault_cause != option.expected_cause || machine.fault_pc != option.expected_pc) {
    printf("rv32_run: FAIL body expected %s at %08x, got %s at %08x\n", rv32_fault_name(option.expected_cause),
           option.expected_pc, rv32_fault_name(machine.fault_cause), machine.fault_pc);
    rv32_print_state(&machine, "  iss ");
    failed = 1;
  }

  // CHECK AFTER RESET
  rv32_reset(&machine);
  if (run_until_halt(&machine, &option, "check")) return 1;
  if (machine.fault_cause != RV32_FAULT_ECALL || machine.fault_pc != option.end_pc) {
    printf("rv32_run: FAIL check expected ECALL at %08x, got %s at %08x\n", option.end_pc,
           rv32_fault_name(machine.fault_cause), machine.fault_pc);
    rv32_print_state(&machine, "  iss ");
    failed = 1;
  }

  // SIGNATURE
  if (option.signature) {
    FILE *file = fopen(option.signature, "w");
    if (!file) {
      fprintf(stderr, "rv32_run: cannot write %s\n", option.signature);
      return 1;
    }
    uint32_t missing = 0;
    for (uint32_t index = 0; index < option.signature_words; index++) {
      uint32_t word = SIGNATURE_BUS_WORD + index;
      missing += !bus.written[word];
      fprintf(file, "%08x\n", bus.words[word]);
    }
    fclose(file);
    if (missing) {
      printf("rv32_run: FAIL %u of %u signature words were not written to the bus\n", missing,
             option.signature_words);
      failed = 1;
    }
  }

  printf("rv32_run: %s %s, %" PRIu64 " instructions\n", failed ? "FAIL" : "PASS", option.image, machine.retired);
  rv32_bus_model_free(&bus);
  rv32_free(&machine);
  return failed;
}
