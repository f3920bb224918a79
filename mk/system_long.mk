# Long system runs at the specification's integrations, outside CI (doc/system_verification.rst).
SYSTEM_LONG_SOURCES := tb/cpu/cpu_lockstep.sv tb/top/tb_link_pkg.sv tb/top/tb_register_pkg.sv tb/system/tb_net_pkg.sv \
  tb/sim_models/spi_flash.sv tb/system/long/long_link.sv tb/system/long/tb_system_long.sv
SYSTEM_LONG_C := tb/system/long/sky.c tb/system/fit_check.c fw/fit/fit.c fw/fit/fit.h tb/cpu/cpu_lockstep.c \
  tb/cpu/rv32_iss.c tb/cpu/rv32_iss.h
# The PLL model of tb/system/long gives the shared model's edges under Verilator, which that one does not.
SYSTEM_LONG_MODELS = $(filter-out %/EHXPLLL.sv,$(SIM_MODELS)) tb/system/long/pll.sv
SYSTEM_LONG_FILES = $(SYSTEM_DESIGN) $(SYSTEM_LONG_MODELS) $(SYSTEM_LONG_SOURCES)
SYSTEM_LONG_OPTIMIZE ?= -MAKEFLAGS 'OPT_FAST=-O2 OPT_GLOBAL=-O2'
SYSTEM_LONG_HASH = $(eval SYSTEM_LONG_HASH := $(shell echo '$(SYSTEM_LONG_OPTIMIZE)' | scripts/content_hash.sh \
  $(SYSTEM_LONG_FILES) $(SYSTEM_LONG_C) $(wildcard $(FW_HEX)) mk/system_long.mk - | cut -c1-12))$(SYSTEM_LONG_HASH)
SYSTEM_LONG_BUILD = $(BUILD)/system_long/$(SYSTEM_LONG_HASH)
SYSTEM_LONG_CASES ?= acquire rejoin
SYSTEM_LONG_TIMEOUT ?= 36000

.PHONY: system-long system-long-build system-long-binary $(addprefix system-long-,$(SYSTEM_LONG_CASES))

system-long-build: firmware
	$(MAKE) --no-print-directory system-long-binary

system-long-binary: $(SYSTEM_LONG_BUILD)/tb_system_long

$(SYSTEM_LONG_BUILD)/tb_system_long:
	mkdir -p $(SYSTEM_LONG_BUILD)/obj
	$(RISCV_PREFIX)nm $(FW_BUILD)/firmware.elf | awk '$$3 ~ /^fit_(measure|update|weights|acquire|poll|restore|restore_done)$$/ \
	  { printf "+%s=%s\n", $$3, $$1 }' > $(SYSTEM_LONG_BUILD)/fit_calls.args
	test $$(wc -l < $(SYSTEM_LONG_BUILD)/fit_calls.args) = 7
	gcc -std=c99 -O2 -Wall -Wextra -Werror -ffp-contract=off -Ifw/fit -c -o $(SYSTEM_LONG_BUILD)/fit_check.o tb/system/fit_check.c
	gcc -std=c99 -O2 -Wall -Wextra -Werror -ffp-contract=off -c -o $(SYSTEM_LONG_BUILD)/fit.o fw/fit/fit.c
	gcc -std=c99 -O2 -Wall -Wextra -Werror -c -o $(SYSTEM_LONG_BUILD)/sky.o tb/system/long/sky.c
	ar rcs $(SYSTEM_LONG_BUILD)/fit_check.a $(SYSTEM_LONG_BUILD)/fit_check.o $(SYSTEM_LONG_BUILD)/fit.o \
	  $(SYSTEM_LONG_BUILD)/sky.o
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs --top-module tb_system_long \
	  $(SYSTEM_LONG_OPTIMIZE) -DFIRMWARE_HEX='"$(abspath $(FW_HEX))"' -CFLAGS -I$(abspath tb/cpu) -LDFLAGS -lm \
	  --Mdir $(SYSTEM_LONG_BUILD)/obj -o ../tb_system_long \
	  $(SYSTEM_LONG_FILES) tb/cpu/cpu_lockstep.c tb/cpu/rv32_iss.c $(abspath $(SYSTEM_LONG_BUILD)/fit_check.a) \
	  > $(SYSTEM_LONG_BUILD)/build.log 2>&1 || { tail -40 $(SYSTEM_LONG_BUILD)/build.log; exit 1; }

# Each case is one command. Its log ends in the pass and fail counts, and a run that stops early or gives no
# count fails.
system-long: system-long-build
	$(MAKE) --no-print-directory -j2 -k $(addprefix system-long-,$(SYSTEM_LONG_CASES))

$(addprefix system-long-,$(SYSTEM_LONG_CASES)): system-long-%: system-long-build
	@run=$*; log=$(SYSTEM_LONG_BUILD)/$$run.log; \
	test -f tests/cases/system_long/$$run.json || { echo "system-long: tests/cases/system_long/$$run.json is missing"; exit 1; }; \
	arguments=$$($(PYTHON) -c 'import json, sys; c = json.load(open(sys.argv[1])); \
	  print(" ".join(["+%s=%s" % (k, c[k]) for k in c if k not in ("description", "geometric", "phase")] + \
	    ["+geometric%d=%s" % (a, v) for a, v in enumerate(c["geometric"])] + \
	    ["+phase%d=%s" % (a, v) for a, v in enumerate(c["phase"])]))' tests/cases/system_long/$$run.json) || exit 1; \
	echo "system-long: $$run running, log in $$log"; \
	timeout $(SYSTEM_LONG_TIMEOUT) $(SYSTEM_LONG_BUILD)/tb_system_long $$arguments $$(cat $(SYSTEM_LONG_BUILD)/fit_calls.args) \
	  > $$log 2>&1; rc=$$?; \
	grep "FAIL" $$log | head -20; \
	grep "passed, .* failed" $$log; \
	if [ $$rc -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed$$" $$log; then echo "system-long: $$run FAIL (exit $$rc)"; exit 1; fi; \
	echo "system-long: $$run PASS"
