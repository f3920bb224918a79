HOST_BUILD := $(BUILD)/host
HOST_MAC_RTL := rtl/top/gray_pointer.sv rtl/top/gray_receiver.sv rtl/top/reset_generator.sv rtl/host/mdio_master.sv \
  rtl/host/eth_mac.sv
HOST_MAC_SMOKE_TB := tb/unit/host/tb_eth_mac_smoke.sv

host_hash = $(shell scripts/content_hash.sh $(1))

.PHONY: mac-lint mac-smoke mac-ooc
test: mac-smoke

# LINT
# The warning classes that fail the design's lint fail here too, and the rest are printed.
mac-lint:
	mkdir -p $(HOST_BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module eth_mac $(HOST_MAC_RTL) > $(HOST_BUILD)/lint.txt 2>&1 || true
	@grep -E "^%(Error|Warning)" $(HOST_BUILD)/lint.txt | sed -e 's/:.*//' | sort | uniq -c
	@if grep -q "^%Error" $(HOST_BUILD)/lint.txt; then grep "^%Error" $(HOST_BUILD)/lint.txt; exit 1; fi
	@if grep -E "^%Warning-($(LINT_FATAL))" $(HOST_BUILD)/lint.txt; then echo "mac-lint: FAIL"; exit 1; fi
	@echo "mac-lint: PASS"

# SMOKE TEST
HOST_MAC_SIM := $(HOST_BUILD)/smoke-$(call host_hash,$(HOST_MAC_RTL) $(HOST_MAC_SMOKE_TB))

$(HOST_MAC_SIM)/tb:
	mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_eth_mac_smoke -Mdir $(@D) -o tb \
	  $(HOST_MAC_RTL) $(HOST_MAC_SMOKE_TB) > $(@D)/build.txt

mac-smoke: mac-lint $(HOST_MAC_SIM)/tb
	$(HOST_MAC_SIM)/tb | tee $(HOST_MAC_SIM)/result.txt
	grep -q "^PASS tb_eth_mac_smoke" $(HOST_MAC_SIM)/result.txt

# OUT-OF-CONTEXT TIMING
# As for every unit, a clock is routed about a third above its device frequency: eth_rx_clk and eth_tx_clk
# (125 MHz) at 160 MHz and cpu_clk (60 MHz) at 80 MHz. Crossings are bounded at the device periods.
HOST_SEEDS := 1 2
HOST_MAC_OOC := $(HOST_BUILD)/ooc-mac-$(call host_hash,$(HOST_MAC_RTL) mk/host.mk)
HOST_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static
HOST_PERIODS := --period cpu_clk=16.667 --period eth_rx_clk=8.0 --period eth_tx_clk=8.0

$(HOST_MAC_OOC)/eth_mac.json:
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(HOST_MAC_RTL) --top eth_mac; \
	  synth_ecp5 -nowidelut -top eth_mac -json $@.tmp; stat" > /dev/null
	mv $@.tmp $@

$(HOST_MAC_OOC)/clocks.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("eth_rx_clk", 160)\nctx.addClock("eth_tx_clk", 160)\nctx.addClock("cpu_clk", 80)\n' > $@

$(HOST_MAC_OOC)/seed%.log: $(HOST_MAC_OOC)/eth_mac.json $(HOST_MAC_OOC)/clocks.py
	$(HOST_NEXTPNR) --json $< --pre-pack $(HOST_MAC_OOC)/clocks.py --seed $* --detailed-timing-report \
	  --report $(@D)/report_seed$*.json --log $@.tmp --quiet || true
	mv $@.tmp $@
	python3 scripts/timing_check.py --log $@ --report $(@D)/report_seed$*.json --clocks cpu_clk eth_rx_clk \
	  eth_tx_clk --summary $(@D)/summary_seed$*.txt || true
	python3 scripts/crossing_check.py --report $(@D)/report_seed$*.json $(HOST_PERIODS) \
	  --out $(@D)/crossings_seed$*.txt | tail -3 >> $(@D)/summary_seed$*.txt || true

# Four DP16KD, two for each buffer
mac-ooc: $(foreach seed,$(HOST_SEEDS),$(HOST_MAC_OOC)/seed$(seed).log)
	grep -E "DP16KD|TRELLIS_FF|LUT4|CCU2C" $(HOST_MAC_OOC)/synth.log | tail -4
	test "$$(grep -cE 'DP16KD' $(HOST_MAC_OOC)/synth.log)" -ge 1
	test "$$(awk '/DP16KD/ {n = $$1} END {print n}' $(HOST_MAC_OOC)/synth.log)" = 4
	cat $(foreach seed,$(HOST_SEEDS),$(HOST_MAC_OOC)/summary_seed$(seed).txt)
	! grep -l FAIL $(foreach seed,$(HOST_SEEDS),$(HOST_MAC_OOC)/summary_seed$(seed).txt)
