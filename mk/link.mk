LINK_BUILD := $(BUILD)/link
LINK_PKG := rtl/common/fsc_pkg.sv
LINK_ENCODER_RTL := rtl/link/encoder_8b10b_lookup.sv rtl/link/encoder_8b10b_polarity.sv rtl/link/encoder_8b10b.sv
LINK_CODE_RTL := rtl/link/code8b10b_pkg.sv $(LINK_ENCODER_RTL) rtl/link/decoder_8b10b.sv
LINK_TIMEBASE_RTL := rtl/link/timebase.sv
LINK_RX_RTL := rtl/common/timing_copy.sv rtl/link/link_pkg.sv rtl/link/code8b10b_pkg.sv rtl/link/decoder_8b10b.sv rtl/link/link_align.sv \
  rtl/link/link_rx.sv
LINK_OUT_RTL := $(LINK_ENCODER_RTL) rtl/link/link_framer.sv rtl/link/output_link.sv
LINK_MODEL_TB := $(LINK_ENCODER_RTL) tb/unit/link/link_transmitter.sv tb/unit/link/delay_model.sv

link_hash = $(shell scripts/content_hash.sh $(1))

VERILATOR_LINK := verilator --binary --timing -j 2 -Wno-lint -Wno-style -Wno-INITIALDLY --no-sched-zero-delay \
  --timescale 1ps/1ps

.PHONY: link-lint link-tables link-test
test: link-test

# LINT
link-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT $(LINK_PKG) $(LINK_TIMEBASE_RTL) --top-module timebase
	verilator --lint-only -Wall $(LINK_CODE_RTL) --top-module encoder_8b10b
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(LINK_CODE_RTL) --top-module decoder_8b10b
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT -Wno-SYNCASYNCNET $(LINK_PKG) $(LINK_RX_RTL) \
	  --top-module link_rx
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT $(LINK_PKG) rtl/link/link_pkg.sv \
	  rtl/link/code8b10b_pkg.sv $(LINK_OUT_RTL) --top-module output_link

# GENERATED TABLES
# The committed package must match its generator, and the generator checks the decoder built on its tables.
LINK_TABLES := $(LINK_BUILD)/tables-$(call link_hash,scripts/gen_8b10b.py)

$(LINK_TABLES)/code8b10b_reference.hex: scripts/gen_8b10b.py
	mkdir -p $(@D)
	$(PYTHON) scripts/gen_8b10b.py --package $(@D)/code8b10b_pkg.sv --reference $@.tmp
	mv $@.tmp $@

link-tables: $(LINK_TABLES)/code8b10b_reference.hex
	diff -u rtl/link/code8b10b_pkg.sv $(LINK_TABLES)/code8b10b_pkg.sv

# UNIT TESTBENCHES
LINK_CODE_SIM := $(LINK_BUILD)/sim-code-$(call link_hash,$(LINK_CODE_RTL) tb/unit/link/tb_code8b10b.sv)
LINK_TIMEBASE_SIM := $(LINK_BUILD)/sim-timebase-$(call link_hash,$(LINK_PKG) $(LINK_TIMEBASE_RTL) tb/unit/link/tb_timebase.sv)
LINK_RX_SOURCES := $(LINK_PKG) $(LINK_TIMEBASE_RTL) $(LINK_RX_RTL) $(LINK_MODEL_TB) tb/unit/link/tb_link_rx.sv
LINK_RX_SIM := $(LINK_BUILD)/sim-rx-$(call link_hash,$(LINK_RX_SOURCES))
LINK_EYE_SOURCES := $(LINK_PKG) $(LINK_RX_RTL) $(LINK_MODEL_TB) tb/unit/link/tb_link_eye.sv
LINK_EYE_SIM := $(LINK_BUILD)/sim-eye-$(call link_hash,$(LINK_EYE_SOURCES))
LINK_OUT_SOURCES := $(LINK_PKG) $(LINK_TIMEBASE_RTL) $(LINK_RX_RTL) $(LINK_OUT_RTL) tb/unit/link/delay_model.sv \
  tb/top/tb_link_pkg.sv tb/unit/link/tb_output_link.sv
LINK_OUT_SIM := $(LINK_BUILD)/sim-out-$(call link_hash,$(LINK_OUT_SOURCES))

$(LINK_CODE_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_LINK) --top-module tb_code8b10b -Mdir $(@D) -o tb $(LINK_CODE_RTL) tb/unit/link/tb_code8b10b.sv

$(LINK_CODE_SIM)/tb.vvp:
	mkdir -p $(@D)
	iverilog -g2012 -o $@ $(LINK_CODE_RTL) tb/unit/link/tb_code8b10b.sv

$(LINK_TIMEBASE_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_LINK) --top-module tb_timebase -Mdir $(@D) -o tb $(LINK_PKG) $(LINK_TIMEBASE_RTL) tb/unit/link/tb_timebase.sv

$(LINK_RX_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_LINK) --top-module tb_link_rx -Mdir $(@D) -o tb $(LINK_RX_SOURCES)

$(LINK_EYE_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_LINK) --top-module tb_link_eye -Mdir $(@D) -o tb $(LINK_EYE_SOURCES)

$(LINK_OUT_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_LINK) --top-module tb_output_link -Mdir $(@D) -o tb $(LINK_OUT_SOURCES)

# PPS RESTART SWEEP
# Three restarts at each of the 144 dp_clk positions of a superframe, also run alone by link-relock
LINK_RELOCK_SOURCES := $(LINK_PKG) $(LINK_TIMEBASE_RTL) rtl/link/link_pkg.sv rtl/link/code8b10b_pkg.sv $(LINK_OUT_RTL) \
  tb/unit/link/tb_output_relock.sv
LINK_RELOCK_SIM := $(LINK_BUILD)/sim-relock-$(call link_hash,$(LINK_RELOCK_SOURCES))

# Lane skews at both ends of the -5 to +4 bit range, then random ones
link-test: link-lint link-tables $(LINK_CODE_SIM)/tb $(LINK_CODE_SIM)/tb.vvp $(LINK_TIMEBASE_SIM)/tb $(LINK_RX_SIM)/tb \
  $(LINK_EYE_SIM)/tb $(LINK_OUT_SIM)/tb $(LINK_RELOCK_SIM)/tb
	$(LINK_CODE_SIM)/tb +reference=$(LINK_TABLES)/code8b10b_reference.hex
	vvp -n $(LINK_CODE_SIM)/tb.vvp +reference=$(LINK_TABLES)/code8b10b_reference.hex
	$(LINK_TIMEBASE_SIM)/tb
	$(LINK_RX_SIM)/tb +verilator+seed+1 +skew1=-5 +skew2=4
	$(LINK_RX_SIM)/tb +verilator+seed+2 +skew1=4 +skew2=-5
	$(LINK_RX_SIM)/tb +verilator+seed+3
	$(LINK_EYE_SIM)/tb +verilator+seed+1
	$(LINK_EYE_SIM)/tb +verilator+seed+2
	$(LINK_OUT_SIM)/tb
	$(LINK_RELOCK_SIM)/tb

$(LINK_RELOCK_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_LINK) --top-module tb_output_relock -Mdir $(@D) -o tb $(LINK_RELOCK_SOURCES)

.PHONY: link-relock
link-relock: $(LINK_RELOCK_SIM)/tb
	$(LINK_RELOCK_SIM)/tb

# VERILATOR FAULT
# The loop case must pass at -O0 and fail at the default optimization. The target fails once a Verilator
# release no longer shows the fault, so that the record of it is looked at again.
LINK_LOOP_SIM := $(LINK_BUILD)/sim-loop-$(call link_hash,tb/unit/link/tb_verilator_loop.sv)

$(LINK_LOOP_SIM)/default/tb $(LINK_LOOP_SIM)/o0/tb: $(LINK_LOOP_SIM)/%/tb:
	mkdir -p $(@D)
	$(VERILATOR_LINK) $(if $(filter o0,$*),-O0) --top-module tb_verilator_loop -Mdir $(@D) -o tb \
	  tb/unit/link/tb_verilator_loop.sv

.PHONY: link-verilator-fault
link-verilator-fault: $(LINK_LOOP_SIM)/default/tb $(LINK_LOOP_SIM)/o0/tb
	$(LINK_LOOP_SIM)/o0/tb
	$(LINK_LOOP_SIM)/default/tb > $(LINK_LOOP_SIM)/default/run.log || true
	grep -q "count 0, expected 8" $(LINK_LOOP_SIM)/default/run.log
	@echo "link-verilator-fault: Verilator $$(verilator --version | cut -d' ' -f2) still loses the count"

# OUT-OF-CONTEXT TIMING
# nextpnr takes each clock's target from the pre-pack script. A unit is left about a third faster than its clock
# out of context, because the full device takes that back: link_clk and out_clk (150 MHz) at 200 MHz, dp_clk at
# the 160 MHz of every unit's out-of-context run. Paths between the two clocks of a unit are not timed.
LINK_SEEDS := 1 2
LINK_RX_OOC := $(LINK_BUILD)/ooc-rx-$(call link_hash,$(LINK_PKG) $(LINK_RX_RTL) mk/link.mk)
LINK_OUT_OOC := $(LINK_BUILD)/ooc-out-$(call link_hash,$(LINK_PKG) rtl/link/link_pkg.sv rtl/link/code8b10b_pkg.sv \
  $(LINK_OUT_RTL) mk/link.mk)
LINK_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static

$(LINK_RX_OOC)/link_rx.json:
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(LINK_PKG) $(LINK_RX_RTL) --top link_rx; \
	  synth_ecp5 -nowidelut -top link_rx -json $@.tmp; stat" > /dev/null
	mv $@.tmp $@

$(LINK_OUT_OOC)/output_link.json:
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(LINK_PKG) rtl/link/link_pkg.sv rtl/link/code8b10b_pkg.sv \
	  $(LINK_OUT_RTL) --top output_link; synth_ecp5 -nowidelut -top output_link -json $@.tmp; stat" > /dev/null
	mv $@.tmp $@

LINK_TIMEBASE_OOC := $(LINK_BUILD)/ooc-timebase-$(call link_hash,$(LINK_PKG) $(LINK_TIMEBASE_RTL) mk/link.mk)

$(LINK_TIMEBASE_OOC)/timebase.json:
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(LINK_PKG) $(LINK_TIMEBASE_RTL) --top timebase; \
	  synth_ecp5 -nowidelut -top timebase -json $@.tmp; stat" > /dev/null
	mv $@.tmp $@

$(LINK_TIMEBASE_OOC)/seed%.log: $(LINK_TIMEBASE_OOC)/timebase.json
	$(LINK_NEXTPNR) --json $< --freq 160 --seed $* --report $(@D)/report_seed$*.json --log $@.tmp --quiet || true
	mv $@.tmp $@
	python3 scripts/timing_check.py --log $@ --report $(@D)/report_seed$*.json --clocks dp_clk \
	  --summary $(@D)/summary_seed$*.txt || true

$(LINK_RX_OOC)/clocks.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("link_clk", 200)\nctx.addClock("dp_clk", 160)\n' > $@

$(LINK_OUT_OOC)/clocks.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("out_clk", 200)\nctx.addClock("dp_clk", 160)\n' > $@

# Crossing bounds use the clocks' own periods
LINK_PERIODS := --period dp_clk=8.333 --period link_clk=6.667 --period out_clk=6.667

$(LINK_RX_OOC)/seed%.log: $(LINK_RX_OOC)/link_rx.json $(LINK_RX_OOC)/clocks.py
	$(LINK_NEXTPNR) --json $< --pre-pack $(LINK_RX_OOC)/clocks.py --seed $* --detailed-timing-report \
	  --report $(@D)/report_seed$*.json --log $@.tmp --quiet || true
	mv $@.tmp $@
	python3 scripts/timing_check.py --log $@ --report $(@D)/report_seed$*.json --clocks dp_clk link_clk \
	  --summary $(@D)/summary_seed$*.txt || true
	python3 scripts/crossing_check.py --report $(@D)/report_seed$*.json $(LINK_PERIODS) \
	  --out $(@D)/crossings_seed$*.txt | tail -3 >> $(@D)/summary_seed$*.txt || true

$(LINK_OUT_OOC)/seed%.log: $(LINK_OUT_OOC)/output_link.json $(LINK_OUT_OOC)/clocks.py
	$(LINK_NEXTPNR) --json $< --pre-pack $(LINK_OUT_OOC)/clocks.py --seed $* --detailed-timing-report \
	  --report $(@D)/report_seed$*.json --log $@.tmp --quiet || true
	mv $@.tmp $@
	python3 scripts/timing_check.py --log $@ --report $(@D)/report_seed$*.json --clocks dp_clk out_clk \
	  --summary $(@D)/summary_seed$*.txt || true
	python3 scripts/crossing_check.py --report $(@D)/report_seed$*.json $(LINK_PERIODS) \
	  --out $(@D)/crossings_seed$*.txt | tail -3 >> $(@D)/summary_seed$*.txt || true

.PHONY: link-ooc
LINK_OOC_DIRS = $(LINK_RX_OOC) $(LINK_OUT_OOC) $(LINK_TIMEBASE_OOC)

link-ooc: $(foreach seed,$(LINK_SEEDS),$(foreach dir,$(LINK_OOC_DIRS),$(dir)/seed$(seed).log))
	cat $(foreach seed,$(LINK_SEEDS),$(foreach dir,$(LINK_OOC_DIRS),$(dir)/summary_seed$(seed).txt))
	! grep -l FAIL $(foreach seed,$(LINK_SEEDS),$(foreach dir,$(LINK_OOC_DIRS),$(dir)/summary_seed$(seed).txt))
