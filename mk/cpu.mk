# Lint, smoke test, clocks per instruction on the fit and out-of-context timing of the CPU subsystem.
CPU_BUILD := $(BUILD)/cpu
CPU_RTL := rtl/cpu/cpu_memory.sv rtl/cpu/cpu_hazard.sv rtl/cpu/cpu_core.sv rtl/cpu/cpu_subsystem.sv
CPU_TB := tb/cpu/tb_cpu_smoke.sv
cpu_hash = $(shell cat $(1) | sha1sum | cut -c1-12)
CPU_SIM_HASH = $(call cpu_hash,$(CPU_RTL) $(CPU_TB) mk/cpu.mk)
CPU_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cpu_smoke
CPU_GCC = $(RISCV_PREFIX)gcc -mabi=ilp32 -mno-relax -nostartfiles -Wl,--no-warn-rwx-segments
CPU_FIT_CASE ?= tracking, centred band of 64 channels
CPU_CYCLE_LIMIT := 324000

.PHONY: cpu-lint cpu-smoke cpu-program cpu-fit cpu-ooc
test: cpu-smoke

cpu-lint:
	mkdir -p $(CPU_BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal --top-module cpu_subsystem $(CPU_RTL) > $(CPU_BUILD)/lint/lint.txt 2>&1 || true
	@grep -E "^%(Error|Warning)" $(CPU_BUILD)/lint/lint.txt | sed -e 's/:.*//' | sort | uniq -c
	@if grep -q "^%Error" $(CPU_BUILD)/lint/lint.txt; then grep "^%Error" $(CPU_BUILD)/lint/lint.txt | head -20; \
	  echo "cpu-lint: FAIL"; exit 1; fi
	@if grep -E "^%Warning-($(LINT_FATAL))" $(CPU_BUILD)/lint/lint.txt; then echo "cpu-lint: FAIL"; exit 1; fi
	@echo "cpu-lint: PASS"

cpu-smoke: cpu-program cpu-fit

# The fit harness and the smoke program are linked for a 64 KB memory with the stack at its end.
$(CPU_BUILD)/harness.ld: tests/fit/harness.ld
	mkdir -p $(CPU_BUILD)
	sed -e 's/LENGTH = 256K/LENGTH = 64K/' $< > $@
	grep -q "LENGTH = 64K" $@

# SMOKE PROGRAM
# Run on the 64 KB memory and on the 48 KB one, which is built from block RAMs of two depths.
CPU_PROGRAM_SIZES := 65536 49152

cpu-program: $(CPU_BUILD)/harness.ld
	$(CPU_GCC) -march=rv32im_zifencei -nostdlib -T $(CPU_BUILD)/harness.ld -o $(CPU_BUILD)/smoke.elf \
		tests/cases/cpu/smoke.S
	mkdir -p $(CPU_BUILD)/sim-$(CPU_SIM_HASH)
	set -e; for size in $(CPU_PROGRAM_SIZES); do \
	  $(PYTHON) tb/cpu/cpu_image.py program --elf $(CPU_BUILD)/smoke.elf --memory-bytes $$size \
	    --out $(CPU_BUILD)/smoke-$$size.hex; \
	  test -x $(CPU_BUILD)/sim-$(CPU_SIM_HASH)/program-$$size/Vtb_cpu_smoke || $(CPU_VERILATOR) \
	    -GIMAGE='"$(abspath $(CPU_BUILD))/smoke-'$$size'.hex"' -GMEMORY_BYTES=$$size \
	    -Mdir $(CPU_BUILD)/sim-$(CPU_SIM_HASH)/program-$$size $(CPU_RTL) $(CPU_TB) \
	    > $(CPU_BUILD)/sim-$(CPU_SIM_HASH)/program-$$size.log 2>&1; \
	  $(CPU_BUILD)/sim-$(CPU_SIM_HASH)/program-$$size/Vtb_cpu_smoke +mode=smoke \
	    +trace=$(CPU_BUILD)/smoke_trace-$$size.txt | tee $(CPU_BUILD)/smoke-$$size.log; \
	  grep -q "^PASS tb_cpu_smoke" $(CPU_BUILD)/smoke-$$size.log; \
	done

# FIT UPDATE
# The harness memory with the case's inputs placed, run to its EBREAK, then its results, retired
# addresses and cycles checked against the instruction-set simulator and the specification's limit.
# The fit is compiled here with the flags of fit.mk rather than through fit-rv32, which the fit tests run
# at the same time in a parallel make.
cpu-fit: $(CPU_BUILD)/harness.ld fit-lib
	$(CPU_GCC) -march=rv32im $(FIT_CFLAGS) --specs=picolibc.specs -T $(CPU_BUILD)/harness.ld -I fw/fit \
		-o $(CPU_BUILD)/harness.elf tests/fit/harness.c fw/fit/fit.c -lgcc
	$(PYTHON) tb/cpu/cpu_image.py make --elf $(CPU_BUILD)/harness.elf --case "$(CPU_FIT_CASE)" --out $(CPU_BUILD)/fit
	mkdir -p $(CPU_BUILD)/sim-$(CPU_SIM_HASH)
	test -x $(CPU_BUILD)/sim-$(CPU_SIM_HASH)/fit/Vtb_cpu_smoke || $(CPU_VERILATOR) \
		-GIMAGE='"$(abspath $(CPU_BUILD))/fit/image.hex"' -Mdir $(CPU_BUILD)/sim-$(CPU_SIM_HASH)/fit \
		$(CPU_RTL) $(CPU_TB) > $(CPU_BUILD)/sim-$(CPU_SIM_HASH)/fit.log 2>&1
	$(CPU_BUILD)/sim-$(CPU_SIM_HASH)/fit/Vtb_cpu_smoke +mode=fit +dump=$(CPU_BUILD)/fit/dump.hex \
		+trace=$(CPU_BUILD)/fit/rtl_trace.txt | tee $(CPU_BUILD)/fit/run.log
	$(PYTHON) tb/cpu/cpu_image.py check --expected $(CPU_BUILD)/fit/expected.json --dump $(CPU_BUILD)/fit/dump.hex \
		--log $(CPU_BUILD)/fit/run.log --trace $(CPU_BUILD)/fit/rtl_trace.txt --limit $(CPU_CYCLE_LIMIT)
	grep -q "^PASS tb_cpu_smoke" $(CPU_BUILD)/fit/run.log

# OUT OF CONTEXT
# Synthesis of the subsystem (64 KB unless CPU_MEMORY_BYTES says otherwise) and placement at 80 MHz,
# seeds side by side, outside CI.
CPU_SEEDS ?= 1 2 3
CPU_MEMORY_BYTES ?= 65536
CPU_OOC_FREQUENCY := 80
CPU_OOC_FLAGS := --85k --package CABGA756 --speed 8 --out-of-context --freq $(CPU_OOC_FREQUENCY) --placer static
CPU_OOC = $(CPU_BUILD)/ooc-$(CPU_MEMORY_BYTES)-$(call cpu_hash,$(CPU_RTL) mk/cpu.mk)

cpu-ooc:
	mkdir -p $(CPU_OOC)
	test -f $(CPU_OOC)/cpu.json || yosys -l $(CPU_OOC)/synth.log -p "read_slang $(CPU_RTL) --top cpu_subsystem \
		-G MEMORY_BYTES=$(CPU_MEMORY_BYTES) --keep-hierarchy; setattr -mod -set keep_hierarchy 1 cpu_hazard*; \
		synth_ecp5 -nowidelut -top cpu_subsystem -json $(CPU_OOC)/cpu.json.tmp; stat -width" > /dev/null
	test -f $(CPU_OOC)/cpu.json || mv $(CPU_OOC)/cpu.json.tmp $(CPU_OOC)/cpu.json
	for seed in $(CPU_SEEDS); do \
	  nextpnr-ecp5 $(CPU_OOC_FLAGS) --json $(CPU_OOC)/cpu.json --seed $$seed --report $(CPU_OOC)/report$$seed.json \
	    --log $(CPU_OOC)/pnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tb/unit/analysis/ooc_summary.py --target $(CPU_OOC_FREQUENCY) --paths \
		$(foreach seed,$(CPU_SEEDS),$(CPU_OOC)/pnr$(seed).log)
