CHANNEL_BUILD := $(BUILD)/channel
CHANNEL_PKG := rtl/common/fsc_pkg.sv
CHANNEL_PATH_RTL := rtl/common/timing_copy.sv rtl/dsp/corner_turn.sv rtl/dsp/weight_table.sv rtl/dsp/dsp_multiplier.sv rtl/dsp/combiner_multiplier.sv \
  rtl/dsp/combiner.sv rtl/dsp/combiner_path.sv
CHANNEL_PATH_TB := tb/unit/channel/tb_combiner_path.sv
CHANNEL_SYNTHESIS_RTL := rtl/common/timing_copy.sv rtl/dsp/dsp_multiplier.sv rtl/dsp/fft_sdf.sv \
  rtl/dsp/fft_sdf_stage.sv rtl/dsp/fft_rotate_w4.sv rtl/dsp/fft_rotate_w16.sv rtl/dsp/fft_rotate_w256.sv \
  rtl/dsp/synthesis_fir.sv rtl/dsp/synthesis_bank.sv
CHANNEL_SYNTHESIS_DATA := rtl/common/proto_coef.hex rtl/dsp/fft_twiddle.hex
CHANNEL_SEEDS := 1 2
CHANNEL_FREQ := 160
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

channel_hash = $(shell scripts/content_hash.sh $(1))

VERILATOR_CHANNEL := verilator --binary --timing -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD

.PHONY: channel-lint channel-vectors channel-test channel-test-icarus channel-ooc channel-mutants
test: channel-test

# LINT
channel-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(CHANNEL_PKG) $(CHANNEL_PATH_RTL) --top-module combiner_path
	verilator --lint-only -Wall -Wno-UNUSEDPARAM tb/unit/channel/waivers.vlt $(CHANNEL_PKG) \
	  $(CHANNEL_SYNTHESIS_RTL) --top-module synthesis_bank

# UNIT TESTBENCHES
CHANNEL_PATH_SIM := $(CHANNEL_BUILD)/sim-path-$(call channel_hash,$(CHANNEL_PKG) $(CHANNEL_PATH_RTL) $(CHANNEL_PATH_TB))

$(CHANNEL_PATH_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_CHANNEL) --top-module tb_combiner_path -Mdir $(@D) -o tb $(CHANNEL_PKG) \
	  $(filter-out rtl/dsp/combiner_path.sv,$(CHANNEL_PATH_RTL)) $(CHANNEL_PATH_TB)

CHANNEL_VECTOR_SIM := $(CHANNEL_BUILD)/sim-vectors-$(call channel_hash,$(CHANNEL_PKG) $(CHANNEL_PATH_RTL) \
  tb/unit/channel/tb_combiner_vectors.sv)

$(CHANNEL_VECTOR_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_CHANNEL) --top-module tb_combiner_vectors -Mdir $(@D) -o tb $(CHANNEL_PKG) \
	  $(filter-out rtl/dsp/combiner_path.sv,$(CHANNEL_PATH_RTL)) tb/unit/channel/tb_combiner_vectors.sv

CHANNEL_SHIFTS := 0 5 12 20 25 29 35 38 40

channel-vectors:
	$(PYTHON) -m model.unitvec combiner --out $(CHANNEL_BUILD)/vectors
	$(PYTHON) -m model.unitvec synthesis --out $(CHANNEL_BUILD)/vectors
	for shift in $(CHANNEL_SHIFTS); do \
	  PYTHONPATH=. $(PYTHON) tb/unit/channel/shift_vectors.py --shift $$shift --out $(CHANNEL_BUILD)/vectors-shift$$shift; \
	done

CHANNEL_SYNTHESIS_SIM := $(CHANNEL_BUILD)/sim-synthesis-$(call channel_hash,$(CHANNEL_PKG) $(CHANNEL_SYNTHESIS_RTL) \
  $(CHANNEL_SYNTHESIS_DATA) tb/unit/channel/tb_synthesis_vectors.sv)

$(CHANNEL_SYNTHESIS_SIM)/tb:
	mkdir -p $(@D)
	$(VERILATOR_CHANNEL) --top-module tb_synthesis_vectors -Mdir $(@D) -o tb tb/unit/channel/waivers.vlt \
	  $(CHANNEL_PKG) $(CHANNEL_SYNTHESIS_RTL) tb/unit/channel/tb_synthesis_vectors.sv

channel-test: channel-lint channel-vectors $(CHANNEL_PATH_SIM)/tb $(CHANNEL_VECTOR_SIM)/tb $(CHANNEL_SYNTHESIS_SIM)/tb
	$(CHANNEL_PATH_SIM)/tb +seed=1
	$(CHANNEL_PATH_SIM)/tb +seed=7
	$(CHANNEL_VECTOR_SIM)/tb +vectors=$(CHANNEL_BUILD)/vectors
	$(CHANNEL_SYNTHESIS_SIM)/tb +vectors=$(CHANNEL_BUILD)/vectors
	for shift in $(CHANNEL_SHIFTS); do \
	  $(CHANNEL_SYNTHESIS_SIM)/tb +vectors=$(CHANNEL_BUILD)/vectors-shift$$shift || exit 1; \
	done

# FOUR-STATE RUNS
CHANNEL_ICARUS := $(CHANNEL_BUILD)/icarus

channel-test-icarus: channel-vectors
	mkdir -p $(CHANNEL_ICARUS)
	iverilog -g2012 -o $(CHANNEL_ICARUS)/path.vvp $(CHANNEL_PKG) $(filter-out rtl/dsp/combiner_path.sv,$(CHANNEL_PATH_RTL)) \
	  $(CHANNEL_PATH_TB)
	iverilog -g2012 -o $(CHANNEL_ICARUS)/vectors.vvp $(CHANNEL_PKG) \
	  $(filter-out rtl/dsp/combiner_path.sv,$(CHANNEL_PATH_RTL)) tb/unit/channel/tb_combiner_vectors.sv
	iverilog -g2012 -o $(CHANNEL_ICARUS)/synthesis.vvp $(CHANNEL_PKG) $(CHANNEL_SYNTHESIS_RTL) \
	  tb/unit/channel/tb_synthesis_vectors.sv
	vvp -n $(CHANNEL_ICARUS)/path.vvp +seed=1 > $(CHANNEL_ICARUS)/path.txt; tail -3 $(CHANNEL_ICARUS)/path.txt
	vvp -n $(CHANNEL_ICARUS)/vectors.vvp +vectors=$(CHANNEL_BUILD)/vectors > $(CHANNEL_ICARUS)/vectors.txt; \
	  tail -2 $(CHANNEL_ICARUS)/vectors.txt
	vvp -n $(CHANNEL_ICARUS)/synthesis.vvp +vectors=$(CHANNEL_BUILD)/vectors > $(CHANNEL_ICARUS)/synthesis.txt; \
	  tail -2 $(CHANNEL_ICARUS)/synthesis.txt
	grep -q "^PASS" $(CHANNEL_ICARUS)/path.txt
	grep -q "^PASS" $(CHANNEL_ICARUS)/vectors.txt
	grep -q "^PASS" $(CHANNEL_ICARUS)/synthesis.txt

# PLANTED FAULTS
channel-mutants: channel-vectors
	tb/unit/channel/run_mutants.sh $(CHANNEL_BUILD)/mutants $(abspath $(CHANNEL_BUILD)/vectors)

# OUT-OF-CONTEXT TIMING
CHANNEL_PATH_OOC := $(CHANNEL_BUILD)/ooc-path-$(call channel_hash,$(CHANNEL_PKG) $(CHANNEL_PATH_RTL) mk/channel.mk)

$(CHANNEL_PATH_OOC)/combiner_path.json:
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang -v $(YOSYS_CELLS) $(CHANNEL_PKG) $(CHANNEL_PATH_RTL) --top combiner_path; \
	  synth_ecp5 -nowidelut -top combiner_path -json $@"

$(CHANNEL_PATH_OOC)/seed%.log: $(CHANNEL_PATH_OOC)/combiner_path.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --out-of-context --freq $(CHANNEL_FREQ) \
	  --placer static --seed $* --report $(@D)/report_seed$*.json --detailed-timing-report --log $@ --quiet || true
	python3 scripts/timing_check.py --log $@ --report $(@D)/report_seed$*.json --clocks dp_clk cpu_clk \
	  --summary $(@D)/summary_seed$*.txt || true
	python3 scripts/crossing_check.py --report $(@D)/report_seed$*.json --period dp_clk=8.333 \
	  --period cpu_clk=16.667 --out $(@D)/crossings_seed$*.txt > $(@D)/crossing_check_seed$*.txt || \
	  echo "FAIL crossing check" >> $(@D)/summary_seed$*.txt
	cat $(@D)/crossing_check_seed$*.txt >> $(@D)/summary_seed$*.txt

CHANNEL_SYNTHESIS_OOC := $(CHANNEL_BUILD)/ooc-synthesis-$(call channel_hash,$(CHANNEL_PKG) $(CHANNEL_SYNTHESIS_RTL) \
  $(CHANNEL_SYNTHESIS_DATA) mk/channel.mk)

$(CHANNEL_SYNTHESIS_OOC)/synthesis_bank.json:
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang -v $(YOSYS_CELLS) $(CHANNEL_PKG) $(CHANNEL_SYNTHESIS_RTL) \
	  --top synthesis_bank; synth_ecp5 -nowidelut -top synthesis_bank -json $@"

$(CHANNEL_SYNTHESIS_OOC)/seed%.log: $(CHANNEL_SYNTHESIS_OOC)/synthesis_bank.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --out-of-context --freq $(CHANNEL_FREQ) \
	  --placer static --seed $* --report $(@D)/report_seed$*.json --detailed-timing-report --log $@ --quiet || true
	python3 scripts/timing_check.py --log $@ --report $(@D)/report_seed$*.json --clocks dp_clk \
	  --summary $(@D)/summary_seed$*.txt || true

CHANNEL_OOC_RUNS := $(foreach seed,$(CHANNEL_SEEDS),$(CHANNEL_PATH_OOC)/seed$(seed).log \
  $(CHANNEL_SYNTHESIS_OOC)/seed$(seed).log)

CHANNEL_OOC_SUMMARIES := $(subst /seed,/summary_seed,$(CHANNEL_OOC_RUNS:.log=.txt))

channel-ooc: $(CHANNEL_OOC_RUNS)
	for summary in $(CHANNEL_OOC_SUMMARIES); do echo "== $$summary"; cat $$summary; done
	! grep -l FAIL $(CHANNEL_OOC_SUMMARIES)
