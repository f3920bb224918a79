# System testbench: combiner_top with the shipping firmware, the host port, the flash and the digitizer links.
SYSTEM_SOURCES := tb/cpu/cpu_lockstep.sv tb/top/tb_link_pkg.sv tb/top/tb_register_pkg.sv tb/top/link_source.sv tb/top/link_sink.sv \
  tb/system/tb_net_pkg.sv tb/sim_models/spi_flash.sv tb/system/tb_system.sv
SYSTEM_INCLUDES := tb/system/system_resets.svh tb/system/system_reload.svh
SYSTEM_C := tb/system/fit_check.c fw/fit/fit.c fw/fit/fit.h tb/cpu/cpu_lockstep.c tb/cpu/rv32_iss.c tb/cpu/rv32_iss.h
FW_HEX ?= $(BUILD)/fw/firmware.hex
SYSTEM_DESIGN = $(shell sed -e 's/#.*//' rtl/combiner.f 2>/dev/null)
SYSTEM_FILES = $(SYSTEM_DESIGN) $(SIM_MODELS) $(SYSTEM_SOURCES)
SYSTEM_HASH = $(eval SYSTEM_HASH := $(shell scripts/content_hash.sh $(SYSTEM_FILES) $(SYSTEM_INCLUDES) $(SYSTEM_C) $(wildcard $(FW_HEX)) mk/system.mk | cut -c1-12))$(SYSTEM_HASH)
SYSTEM_BUILD = $(BUILD)/system/$(SYSTEM_HASH)
SYSTEM_RUNS ?= short--system
SYSTEM_TIMEOUT ?= 1500

.PHONY: system-sim system-build system-binary system-runs
test: system-sim

# The build folder is named after the firmware image too, so it is taken in a second make once the image exists.
system-build: tb-vectors firmware
	$(MAKE) --no-print-directory system-binary

system-binary: $(SYSTEM_BUILD)/tb_system

$(SYSTEM_BUILD)/tb_system:
	mkdir -p $(SYSTEM_BUILD)/obj
	$(RISCV_PREFIX)nm $(FW_BUILD)/firmware.elf | awk '$$3 ~ /^fit_(measure|update|weights|acquire|poll|restore|restore_done)$$/ \
	  { printf "+%s=%s\n", $$3, $$1 }' > $(SYSTEM_BUILD)/fit_calls.args
	test $$(wc -l < $(SYSTEM_BUILD)/fit_calls.args) = 7
	gcc -std=c99 -O2 -Wall -Wextra -Werror -ffp-contract=off -Ifw/fit -c -o $(SYSTEM_BUILD)/fit_check.o tb/system/fit_check.c
	gcc -std=c99 -O2 -Wall -Wextra -Werror -ffp-contract=off -c -o $(SYSTEM_BUILD)/fit.o fw/fit/fit.c
	ar rcs $(SYSTEM_BUILD)/fit_check.a $(SYSTEM_BUILD)/fit_check.o $(SYSTEM_BUILD)/fit.o
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs --top-module tb_system +incdir+tb/system $(SYSTEM_DEFINES) \
	  -DFIRMWARE_HEX='"$(abspath $(FW_HEX))"' -CFLAGS -I$(abspath tb/cpu) --Mdir $(SYSTEM_BUILD)/obj -o ../tb_system \
	  $(SYSTEM_FILES) tb/cpu/cpu_lockstep.c tb/cpu/rv32_iss.c $(abspath $(SYSTEM_BUILD)/fit_check.a) \
	  > $(SYSTEM_BUILD)/build.log 2>&1 || { tail -40 $(SYSTEM_BUILD)/build.log; exit 1; }

# Every run's log ends in its pass and fail counts; a run that stops early, or gives no count, fails.
system-sim: system-build
	$(MAKE) --no-print-directory system-runs

system-runs:
	@status=0; for run in $(SYSTEM_RUNS); do \
	  log=$(SYSTEM_BUILD)/$$run.log; \
	  timeout $(SYSTEM_TIMEOUT) $(SYSTEM_BUILD)/tb_system +case=$${run%%--*} +vectors=$(TB_BUILD)/vectors/$${run##*--} \
	    $$(cat $(SYSTEM_BUILD)/fit_calls.args) \
	    > $$log 2>&1; rc=$$?; \
	  grep "FAIL" $$log | head -20; \
	  grep "passed, .* failed" $$log; \
	  if [ $$rc -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed$$" $$log; then echo "system-sim: $$run FAIL (exit $$rc)"; status=1; \
	  else echo "system-sim: $$run PASS"; fi; \
	done; exit $$status

# Resets in mid-traffic, host traffic during a fit, and a reload from flash, each a case of its own, built
# into a binary of their own
SYSTEM_CASE_RUNS ?= resets--system reload--system
SYSTEM_DEFINES ?=
SYSTEM_CASES_BUILD = $(BUILD)/system-cases/$(SYSTEM_HASH)

.PHONY: system-cases
system-cases: tb-vectors firmware
	$(MAKE) --no-print-directory system-binary SYSTEM_BUILD=$(SYSTEM_CASES_BUILD) SYSTEM_DEFINES=-DSYSTEM_CASES
	$(MAKE) --no-print-directory system-runs SYSTEM_RUNS="$(SYSTEM_CASE_RUNS)" SYSTEM_BUILD=$(SYSTEM_CASES_BUILD)
