FLASH_BUILD := $(BUILD)/flash
FLASH_RTL := rtl/host/flash_controller.sv
FLASH_TB_SOURCES := $(FLASH_RTL) tb/sim_models/spi_flash.sv tb/unit/host/tb_flash.sv

flash_hash = $(shell scripts/content_hash.sh $(1) | cut -c1-12)

.PHONY: flash-lint flash-test flash-ooc flash-image
test: flash-test

# LINT
# Bits 17:4 of the address are decoded outside the controller.
flash-lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL $(FLASH_RTL) --top-module flash_controller

# UNIT TESTBENCH
# Icarus, because the model drives X for tCLQV after each falling CCLK edge and Z while deselected, and the
# testbench reads the board's pull-up on MISO while the part is powered down.
FLASH_SIM := $(FLASH_BUILD)/sim-$(call flash_hash,$(FLASH_TB_SOURCES))

$(FLASH_SIM)/tb_flash.vvp: $(FLASH_TB_SOURCES)
	mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -o $@.tmp $(FLASH_TB_SOURCES)
	mv $@.tmp $@

flash-test: flash-lint $(FLASH_SIM)/tb_flash.vvp
	command -v vvp > /dev/null || { echo "flash-test: vvp is missing"; exit 1; }
	vvp -n $(FLASH_SIM)/tb_flash.vvp +work=$(FLASH_SIM) | tee $(FLASH_SIM)/run.log
	grep -q "^tb_flash: PASS" $(FLASH_SIM)/run.log

# OUT-OF-CONTEXT TIMING
# cpu_clk runs at 60 MHz in the device, and the unit is placed and routed at 80 MHz alone.
FLASH_OOC := $(FLASH_BUILD)/ooc-$(call flash_hash,$(FLASH_RTL) mk/flash.mk)
FLASH_SEEDS := 1 2

$(FLASH_OOC)/flash_controller.json: $(FLASH_RTL)
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(FLASH_RTL) --top flash_controller; \
	  synth_ecp5 -nowidelut -top flash_controller -json $@.tmp; stat" > /dev/null
	mv $@.tmp $@

$(FLASH_OOC)/clocks.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("clk", 80)\n' > $@

$(FLASH_OOC)/seed%.log: $(FLASH_OOC)/flash_controller.json $(FLASH_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --json $< \
	  --pre-pack $(FLASH_OOC)/clocks.py --seed $* --report $(@D)/report_seed$*.json --log $@.tmp --quiet || true
	mv $@.tmp $@
	python3 scripts/timing_check.py --log $@ --report $(@D)/report_seed$*.json --clocks clk \
	  --summary $(@D)/summary_seed$*.txt || true

flash-ooc: $(foreach seed,$(FLASH_SEEDS),$(FLASH_OOC)/seed$(seed).log)
	cat $(foreach seed,$(FLASH_SEEDS),$(FLASH_OOC)/summary_seed$(seed).txt)
	! grep -l FAIL $(foreach seed,$(FLASH_SEEDS),$(FLASH_OOC)/summary_seed$(seed).txt)

# FACTORY IMAGE
# The default bitstream is the committed seed's from the whole-device run, made by the pnr target first. The
# seed's verdict is taken again from its own timing and crossing checks, and a bitstream outside a seed folder
# has none, so it is refused.
FLASH_BITSTREAM ?= $(SYN_DIR)/seed$(SEED)/combiner_top.bit
FLASH_IMAGE_DIR = $(FLASH_BUILD)/image

flash-image:
	$(MAKE) --no-print-directory $(FLASH_BITSTREAM)
	$(PYTHON) scripts/run_summary.py --committed $(dir $(FLASH_BITSTREAM)) $(dir $(FLASH_BITSTREAM))
	mkdir -p $(FLASH_IMAGE_DIR)
	$(PYTHON) scripts/flash_image.py build --bitstream $(FLASH_BITSTREAM) --output $(FLASH_IMAGE_DIR)/factory.bin \
	  --work $(FLASH_IMAGE_DIR)/work
