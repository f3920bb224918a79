# RV32IM instruction tests on the instruction-set simulator, and lock-step runs of cpu_subsystem against it.
ISA_BUILD := $(BUILD)/isa
ISA_MEMORY_BYTES ?= 65536
ISA_RTL_DIR ?= rtl/cpu
ISA_RTL ?= $(sort $(wildcard $(ISA_RTL_DIR)/*.sv))
ISA_JOBS ?= 3
ISA_SEED ?= 1
ISA_TIMEOUT ?= 300
ISA_RISCV_CC := riscv64-unknown-elf-gcc -march=rv32im -mabi=ilp32 -nostdlib -nostartfiles -Itests/cpu
ISA_HOST_CC := gcc -O2 -std=c11 -Wall -Wextra -Werror

ISA_TESTS := alu muldiv loadstore branch hazard fence bus timer
ISA_FAULT_CASES := illegal_csr_read illegal_csr_write illegal_csr_immediate illegal_zero illegal_ones \
  illegal_compressed illegal_mret illegal_wfi illegal_sll_funct7 illegal_op_funct7 illegal_slli_funct7 \
  illegal_srli_shamt5 illegal_srai_shamt5 illegal_jalr_funct3 illegal_branch_funct3 illegal_branch_funct3_3 \
  illegal_load_funct3 illegal_load_funct3_6 illegal_store_funct3 illegal_misc_mem illegal_op32 illegal_custom \
  illegal_amo illegal_flw \
  jump_jal_forward jump_jal_backward jump_jalr jump_jalr_odd jump_jalr_offset jump_branch_forward \
  jump_branch_backward jump_blt \
  misaligned_lw1 misaligned_lw2 misaligned_lw3 misaligned_lh misaligned_lhu misaligned_sw1 misaligned_sw2 \
  misaligned_sh misaligned_bus_lw misaligned_bus_sw misaligned_timer_lw \
  access_lw_ram_end access_sw_ram_end access_sb_ram_end access_lb_below_bus access_lw_below_bus \
  access_lw_bus_end access_sw_bus_end access_lw_below_timer access_lw_timer_end access_lw_top access_sw_top \
  access_lb_bus access_lbu_bus access_lh_bus access_lhu_bus access_sb_bus access_sh_bus access_sw_timer \
  access_sw_fault_cause access_lb_timer access_lh_timer access_sb_timer \
  system_ecall system_ebreak after_divide after_multiply after_bus_load after_bus_store after_load_use \
  at_branch_target after_divide_dependent
ISA_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
ISA_RESET_SEEDS ?= 1 2 3 4
ISA_ALL := $(ISA_TESTS) $(addprefix fault_,$(ISA_FAULT_CASES)) $(addprefix random_,$(ISA_RANDOM_SEEDS))
ISA_IMAGES := $(sort $(ISA_ALL) $(addprefix random_,$(ISA_RESET_SEEDS)))
ISA_RUN_NAMES := $(ISA_ALL) $(addprefix reset_random_,$(ISA_RESET_SEEDS))

isa_hash = $(shell scripts/content_hash.sh $(1) | cut -c1-12)
ISA_TEST_SOURCES := $(sort $(wildcard tests/cpu/*.S tests/cpu/*.h tests/cpu/*.ld tests/cpu/*.py tests/cpu/*.sh))
ISA_ISS_SOURCES := tb/cpu/rv32_iss.c tb/cpu/rv32_iss.h tb/cpu/rv32_run.c
ISA_TB_SOURCES := tb/cpu/cpu_lockstep.sv tb/cpu/tb_cpu_isa.sv tb/cpu/cpu_lockstep.c tb/cpu/rv32_iss.c \
  tb/cpu/rv32_iss.h

# Taken once when first needed, so that a run uses the folders it built
ISA_TESTS_DIR = $(eval ISA_TESTS_DIR := $(ISA_BUILD)/tests-$(call isa_hash,$(ISA_TEST_SOURCES) \
  $(ISA_ISS_SOURCES) mk/isa.mk)-$(ISA_MEMORY_BYTES))$(ISA_TESTS_DIR)
ISA_SIM_DIR = $(eval ISA_SIM_DIR := $(ISA_BUILD)/sim-$(call isa_hash,$(ISA_TB_SOURCES) $(ISA_RTL) \
  mk/isa.mk)-$(ISA_MEMORY_BYTES))$(ISA_SIM_DIR)
ISA_RUNS = $(ISA_SIM_DIR)/runs-seed$(ISA_SEED)

.PHONY: cpu-iss cpu-isa isa-check-inputs isa-images isa-iss-runs isa-sim isa-runs
test: cpu-iss cpu-isa

# INPUTS
# A check that cannot run fails here, before anything is built.
isa-check-inputs:
	@for tool in riscv64-unknown-elf-gcc riscv64-unknown-elf-objcopy riscv64-unknown-elf-nm gcc verilator \
	  $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "cpu-isa: $$tool is missing"; exit 1; }; \
	done

# IMAGES
$(ISA_TESTS_DIR)/rv32_run: $(ISA_ISS_SOURCES)
	mkdir -p $(@D)
	$(ISA_HOST_CC) -o $@ tb/cpu/rv32_run.c tb/cpu/rv32_iss.c

$(ISA_TESTS_DIR)/crt0.o: tests/cpu/crt0.S tests/cpu/test_macros.h
	mkdir -p $(@D)
	$(ISA_RISCV_CC) -c -o $@ $<

$(ISA_TESTS_DIR)/random_%.S: tests/cpu/random_program.py
	mkdir -p $(@D)
	$(PYTHON) tests/cpu/random_program.py --seed $* --out $@

$(ISA_TESTS_DIR)/random_%.o: $(ISA_TESTS_DIR)/random_%.S tests/cpu/test_macros.h
	$(ISA_RISCV_CC) -c -o $@ $<

$(ISA_TESTS_DIR)/fault_%.o: tests/cpu/fault.S tests/cpu/test_macros.h
	mkdir -p $(@D)
	$(ISA_RISCV_CC) -DCASE_$* -c -o $@ $<

$(ISA_TESTS_DIR)/%.o: tests/cpu/%.S tests/cpu/test_macros.h
	mkdir -p $(@D)
	$(ISA_RISCV_CC) -c -o $@ $<

$(ISA_TESTS_DIR)/%.elf: $(ISA_TESTS_DIR)/%.o $(ISA_TESTS_DIR)/crt0.o tests/cpu/link.ld
	$(ISA_RISCV_CC) -T tests/cpu/link.ld -Wl,--defsym=MEMORY_BYTES=$(ISA_MEMORY_BYTES) -o $@ \
	  $(ISA_TESTS_DIR)/crt0.o $<

$(ISA_TESTS_DIR)/%.hex: $(ISA_TESTS_DIR)/%.elf tests/cpu/build_image.sh
	tests/cpu/build_image.sh $< $(ISA_MEMORY_BYTES)

# Each test runs on the simulator alone first, which gives its signature and checks its hand-written values.
$(ISA_TESTS_DIR)/%.sig: $(ISA_TESTS_DIR)/%.hex $(ISA_TESTS_DIR)/rv32_run
	$(ISA_TESTS_DIR)/rv32_run image=$< memory_bytes=$(ISA_MEMORY_BYTES) $$(cat $(ISA_TESTS_DIR)/$*.args) \
	  signature=$@.new > $(ISA_TESTS_DIR)/$*.iss.txt || { cat $(ISA_TESTS_DIR)/$*.iss.txt; exit 1; }
	mv $@.new $@

.PRECIOUS: $(ISA_TESTS_DIR)/%.o $(ISA_TESTS_DIR)/%.elf $(ISA_TESTS_DIR)/%.hex $(ISA_TESTS_DIR)/random_%.S

isa-images: isa-check-inputs
	$(MAKE) --no-print-directory -j$(ISA_JOBS) ISA_TESTS_DIR=$(ISA_TESTS_DIR) \
	  $(addprefix $(ISA_TESTS_DIR)/,$(addsuffix .sig,$(ISA_IMAGES)))

cpu-iss: isa-images
	@echo "cpu-iss: $(words $(ISA_IMAGES)) tests pass on the instruction-set simulator ($(ISA_TESTS_DIR))"

# LOCK-STEP SIMULATION
isa-sim: isa-check-inputs
	@test -n "$(ISA_RTL)" || { echo "cpu-isa: no core, $(ISA_RTL_DIR)/*.sv is missing"; exit 1; }
	@grep -l "module cpu_subsystem\b" $(ISA_RTL) > /dev/null || { echo "cpu-isa: no cpu_subsystem"; exit 1; }
	$(MAKE) --no-print-directory ISA_SIM_DIR=$(ISA_SIM_DIR) $(ISA_SIM_DIR)/tb_cpu_isa

$(ISA_SIM_DIR)/tb_cpu_isa: $(ISA_TB_SOURCES) $(ISA_RTL)
	rm -rf $(@D)/obj
	mkdir -p $(@D)/obj
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_cpu_isa \
	  -GMEMORY_BYTES=$(ISA_MEMORY_BYTES) -CFLAGS "-I$(CURDIR)/tb/cpu" --Mdir $(@D)/obj -o ../tb_cpu_isa \
	  $(ISA_RTL) tb/cpu/cpu_lockstep.sv tb/cpu/tb_cpu_isa.sv $(CURDIR)/tb/cpu/cpu_lockstep.c \
	  $(CURDIR)/tb/cpu/rv32_iss.c > $(@D)/verilator.txt 2>&1 || { tail -40 $(@D)/verilator.txt; exit 1; }

# The core reads image.hex from the folder it runs in, so each test runs in its own folder.
$(ISA_RUNS)/%.log: $(ISA_TESTS_DIR)/%.sig $(ISA_SIM_DIR)/tb_cpu_isa
	rm -rf $(ISA_RUNS)/$*
	mkdir -p $(ISA_RUNS)/$*
	cp $(ISA_TESTS_DIR)/$*.hex $(ISA_RUNS)/$*/image.hex
	cd $(ISA_RUNS)/$* && timeout $(ISA_TIMEOUT) $(abspath $(ISA_SIM_DIR))/tb_cpu_isa +seed=$(ISA_SEED) \
	  $$(sed 's/\([a-z_]*=\)/+\1/g' $(abspath $(ISA_TESTS_DIR))/$*.args) +signature=$(abspath $<) \
	  > $(abspath $@).new 2>&1 || true
	mv $@.new $@

# A random program again, with cpu_rst pulsed part way through its body, for odd seeds during a bus transfer
$(ISA_RUNS)/reset_random_%.log: $(ISA_TESTS_DIR)/random_%.sig $(ISA_SIM_DIR)/tb_cpu_isa
	rm -rf $(ISA_RUNS)/reset_random_$*
	mkdir -p $(ISA_RUNS)/reset_random_$*
	cp $(ISA_TESTS_DIR)/random_$*.hex $(ISA_RUNS)/reset_random_$*/image.hex
	cd $(ISA_RUNS)/reset_random_$* && timeout $(ISA_TIMEOUT) $(abspath $(ISA_SIM_DIR))/tb_cpu_isa +seed=$(ISA_SEED) \
	  $$(sed 's/\([a-z_]*=\)/+\1/g' $(abspath $(ISA_TESTS_DIR))/random_$*.args) +signature=$(abspath $<) \
	  +reset_at=$$((1500 + $* * 731 % 3000)) +reset_on_bus=$$(($* % 2)) > $(abspath $@).new 2>&1 || true
	mv $@.new $@

isa-runs: $(addprefix $(ISA_RUNS)/,$(addsuffix .log,$(ISA_RUN_NAMES)))

# A test whose log is missing or lacks its PASS line counts as failed.
cpu-isa: isa-images isa-sim
	rm -rf $(ISA_RUNS)
	$(MAKE) --no-print-directory -j$(ISA_JOBS) -k isa-runs ISA_TESTS_DIR=$(ISA_TESTS_DIR) \
	  ISA_SIM_DIR=$(ISA_SIM_DIR) || true
	@passed=0; failed=0; \
	for name in $(ISA_RUN_NAMES); do \
	  if grep -q "^PASS tb_cpu_isa" $(ISA_RUNS)/$$name.log 2> /dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "cpu-isa: FAIL $$name ($(ISA_RUNS)/$$name.log)"; \
	    grep -m 12 -h "MISMATCH\|FAIL\|ERROR\|core \|iss \|bus " $(ISA_RUNS)/$$name.log 2> /dev/null \
	      | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "cpu-isa: $$passed passed, $$failed failed of $(words $(ISA_RUN_NAMES)) runs, seed $(ISA_SEED)"; \
	test $$failed -eq 0
