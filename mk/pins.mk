# Pin and bank plan, and the device shell's own synthesis and placement checks.
TRELLIS_DB ?= /usr/local/share/trellis/database
PINPLAN := $(PYTHON) scripts/pinplan.py --database $(TRELLIS_DB)
PINS_DIR := $(BUILD)/top/pins

.PHONY: pins pins-check

pins:
	$(PINPLAN) --lpf constraints/combiner_top.lpf --rst doc/pinout.rst

# Planted faults, each with the message that must refuse it
PIN_FAULTS := \
	'link_clk_p[0]=U6|needs PCLKT6_0' \
	'beam_data_p[0]=U6|has no OUTPUT_LVDS' \
	'aux_clk_p=AB31|not the true side of a pair' \
	'link_data_p[3]=R4|already used' \
	'link_data_p[3]=T4|shares the PIC' \
	'link_data_p[9]=H6|is in bank 7' \
	'eth_rxd[0]=F10|needs bank 1' \
	'ref_clk_p=AD1|needs LRC_GPLL0T_IN' \
	'flash_mosi=AJ3|needs MOSI' \
	'pps=Z99|not bonded'

test: pins-check
pins-check:
	mkdir -p $(PINS_DIR)
	$(PINPLAN) --lpf $(PINS_DIR)/combiner_top.lpf --rst $(PINS_DIR)/pinout.rst
	diff -u constraints/combiner_top.lpf $(PINS_DIR)/combiner_top.lpf
	diff -u doc/pinout.rst $(PINS_DIR)/pinout.rst
	@for fault in $(PIN_FAULTS); do \
		override=$${fault%%|*}; message=$${fault#*|}; \
		if $(PINPLAN) --override "$$override" > $(PINS_DIR)/fault.log 2>&1; then \
			echo "pins-check: FAIL, $$override was accepted"; exit 1; fi; \
		if ! grep -q "ERROR.*$$message" $(PINS_DIR)/fault.log; then \
			echo "pins-check: FAIL, $$override refused without '$$message'"; cat $(PINS_DIR)/fault.log; exit 1; fi; \
		echo "pins-check: $$override refused ($$message)"; \
	done
	@echo "pins-check: PASS"

# SHELL CHECK
# combiner_top is synthesized and placed around the stand-in core, which is never listed in rtl/combiner.f.
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SHELL_FILES := rtl/common/fsc_pkg.sv rtl/top/reset_generator.sv rtl/top/clock_monitor.sv rtl/top/gray_pointer.sv \
	rtl/top/gray_receiver.sv rtl/top/register_block.sv rtl/cpu/cpu_hazard.sv rtl/cpu/cpu_core.sv \
	rtl/cpu/cpu_memory.sv rtl/cpu/cpu_subsystem.sv rtl/host/mdio_master.sv rtl/host/eth_mac.sv \
	rtl/host/flash_controller.sv rtl/top/combiner_top.sv rtl/top/combiner_core_stub.sv
SHELL_HASH := $(shell scripts/content_hash.sh $(SHELL_FILES) constraints/combiner_top.lpf mk/pins.mk)
SHELL_DIR := $(BUILD)/top/shell-$(SHELL_HASH)

.PHONY: shell-synth shell-pnr shell-check

shell-synth: $(SHELL_DIR)/combiner_top.json

$(SHELL_DIR)/combiner_top.json: $(SHELL_FILES)
	mkdir -p $(SHELL_DIR)
	yosys -q -l $(SHELL_DIR)/synth.log -p "read_slang $(YOSYS_CELLS) $(SHELL_FILES) --top combiner_top; \
		synth_ecp5 -nowidelut -top combiner_top -json $@.tmp; tee -o $(SHELL_DIR)/stat.txt stat"
	mv $@.tmp $@

# Every pin, I/O standard, PLL, IDDR, ODDR and DELAYF must place, and nextpnr must warn of nothing.
shell-pnr: $(SHELL_DIR)/pnr.log

$(SHELL_DIR)/pnr.log: $(SHELL_DIR)/combiner_top.json constraints/combiner_top.lpf
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf constraints/combiner_top.lpf \
		--placer static --report $(SHELL_DIR)/report.json --detailed-timing-report \
		--textcfg $(SHELL_DIR)/combiner_top.config \
		--log $@.tmp > /dev/null
	! grep -i "warning" $@.tmp
	mv $@.tmp $@

# Clock nets as nextpnr names them in this build
SHELL_PERIODS := --period dp_clk=8.333 --period out_clk=6.667 --period out_clk_90=6.667 --period cpu_clk=16.667 \
	--period eth_tx_clk=8.0 --period eth_tx_clk_90=8.0 --period 'eth_rxc$$TRELLIS_IO_IN=8.0' \
	$(foreach link,0 1 2 3 4 5,--period 'link_clk[$(link)]=6.667')

shell-check: pins-check shell-pnr
	$(PINPLAN) --netlist $(SHELL_DIR)/combiner_top.json
	grep "Max frequency" $(SHELL_DIR)/pnr.log | tail -14
	set -o pipefail; $(PYTHON) scripts/crossing_check.py --report $(SHELL_DIR)/report.json $(SHELL_PERIODS) \
		--out $(SHELL_DIR)/crossings.txt | tail -25

# Behavioural models of the ECP5 primitives, for the simulations of combiner_top
SIM_MODELS := tb/sim_models/EHXPLLL.sv tb/sim_models/IDDRX1F.sv tb/sim_models/ODDRX1F.sv tb/sim_models/DELAYF.sv tb/sim_models/DELAYG.sv \
	tb/sim_models/USRMCLK.sv
