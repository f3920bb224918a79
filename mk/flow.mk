# Synthesis, placement and routing of the whole device, and out-of-context unit runs.
DESIGN_FILES := $(shell sed -e 's/#.*//' rtl/combiner.f 2>/dev/null)
LPF := constraints/combiner_top.lpf
DEVICE_FLAGS := --85k --package CABGA756 --speed 8
SEED ?= 1
SEEDS ?= 1 2 3 4
FW_HEX ?= $(BUILD)/fw/firmware.hex
FLOW_HASH = $(shell scripts/content_hash.sh rtl/combiner.f $(DESIGN_FILES) $(LPF) mk/flow.mk $(wildcard $(FW_HEX)))
SYN_DIR = $(BUILD)/syn/$(FLOW_HASH)

# Clock periods in ns, for the crossing check
CLOCK_PERIODS := --period dp_clk=8.333 --period out_clk=6.667 --period out_clk_90=6.667 --period cpu_clk=16.667 \
	--period eth_tx_clk=8.0 --period eth_tx_clk_90=8.0 --period eth_rx_clk=8.0 --period 'eth_rxc$$TRELLIS_IO_IN=8.0' \
	$(foreach link,0 1 2 3 4 5,--period link_clk[$(link)]=6.667 --period link_clock_$(link)=6.667)

.PHONY: synth synth-netlist pack pack-netlist pnr pnr-seed pnr-seeds pnr-seeds-run timing

# The image path is a string parameter, which a yosys script passes on with its quotes where -p does not. The CPU's
# stall block keeps its own hierarchy through synthesis, which its out-of-context timing relies on, and so does
# each timing_copy, which would otherwise be merged with its equivalents.
SYNTH_READ = read_slang $(shell yosys-config --datdir)/ecp5/cells_bb.v -f rtl/combiner.f --top combiner_top -G FIRMWARE="$(abspath $(FW_HEX))" --keep-hierarchy

# The CPU memory's initial contents are the firmware image, so the netlist is named after it too and is made in
# a second make once the image exists.
synth: firmware
	$(MAKE) --no-print-directory synth-netlist

synth-netlist: $(SYN_DIR)/combiner_top.json

$(SYN_DIR)/combiner_top.json: rtl/combiner.f $(DESIGN_FILES)
	mkdir -p $(SYN_DIR)
	{ cat COMMIT 2> /dev/null || git rev-parse HEAD; git status --porcelain -- rtl constraints mk/flow.mk 2> /dev/null || true; } \
		> $(SYN_DIR)/source.txt
	test -f $(FW_HEX)
	printf '%s\n' '$(SYNTH_READ)' 'setattr -mod -set keep_hierarchy 1 cpu_hazard* *timing_copy*' \
		'synth_ecp5 -nowidelut -top combiner_top -json $@.tmp' 'stat -width' > $(SYN_DIR)/synth.ys
	yosys -l $(SYN_DIR)/synth.log -s $(SYN_DIR)/synth.ys > /dev/null
	mv $@.tmp $@

# Packing only, which checks every pin, I/O standard and primitive against the device
pack: synth
	$(MAKE) --no-print-directory pack-netlist

pack-netlist: $(SYN_DIR)/combiner_top.json $(LPF)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only --log $(SYN_DIR)/pack.log
	grep -q "Program finished normally" $(SYN_DIR)/pack.log

# Full placement and routing on one seed. A seed still routing after PNR_TIME_LIMIT is stopped and reported as
# failing, with the router's last progress line. Router1 names no congested wire, so the report gives the
# iteration and the arcs left to route, not where they are.
PNR_TIME_LIMIT ?= 150m

pnr: synth
	$(MAKE) --no-print-directory pnr-seed

pnr-seed: $(SYN_DIR)/seed$(SEED)/combiner_top.bit

# A seed's verdict takes its timing check, over every clock that the LPF constrains, and its crossing check.
# Both run on a failed or stopped seed too, so that every seed is reported.
$(SYN_DIR)/seed%/verdict.txt: $(SYN_DIR)/combiner_top.json $(LPF)
	mkdir -p $(@D)
	timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --seed $* --placer static \
		--report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json \
		--textcfg $(@D)/combiner_top.config --log $(@D)/pnr.log; echo $$? > $(@D)/pnr.status
	test ! -f $(@D)/routed.json || \
		python3 scripts/placement_png.py $(@D)/routed.json $(@D)/placement.png > $(@D)/placement_legend.txt
	python3 scripts/timing_check.py --log $(@D)/pnr.log --report $(@D)/report.json --lpf $(LPF) \
		--netlist $(@D)/routed.json --clocks dp_clk out_clk cpu_clk --summary $(@D)/timing.txt > /dev/null || true
	python3 scripts/crossing_check.py --report $(@D)/report.json $(CLOCK_PERIODS) \
		--out $(@D)/crossings.txt > $(@D)/crossing_check.txt || true
	python3 scripts/run_summary.py --limit $(PNR_TIME_LIMIT) --write-verdict $(@D)

# A seed whose verdict is not a pass is never packed. The verdict is kept, or make would delete it as an
# intermediate file once the bitstream is made.
.PRECIOUS: $(SYN_DIR)/seed%/verdict.txt
$(SYN_DIR)/seed%/combiner_top.bit: $(SYN_DIR)/seed%/verdict.txt
	head -n 1 $< | grep -qx PASS || { echo "seed $*: not packed, $$(tail -n +2 $<)"; exit 1; }
	ecppack --compress --bootaddr 0 $(@D)/combiner_top.config $@

# Every seed is reported, one that failed or timed out too. The run fails unless the committed seed and at
# least one other seed pass.
pnr-seeds: synth
	$(MAKE) --no-print-directory pnr-seeds-run

pnr-seeds-run:
	$(MAKE) -k -j4 $(foreach seed,$(SEEDS),$(SYN_DIR)/seed$(seed)/combiner_top.bit) || true
	python3 scripts/run_summary.py --limit $(PNR_TIME_LIMIT) --committed seed$(SEED) \
		$(foreach seed,$(SEEDS),$(SYN_DIR)/seed$(seed))

# Whole-device runs from an export of the committed tree, so that uncommitted work never enters a record
EXPORT = $(abspath $(BUILD))/export/$(shell git rev-parse --short HEAD)

.PHONY: pnr-committed
pnr-committed:
	rm -rf $(EXPORT)
	mkdir -p $(EXPORT)
	git archive HEAD | tar -x -C $(EXPORT)
	git rev-parse HEAD > $(EXPORT)/COMMIT
	$(MAKE) -C $(EXPORT) pnr-seeds BUILD=$(abspath $(BUILD)) SEEDS="$(SEEDS)" SEED=$(SEED)

# Pass or fail of the committed seed
timing: synth
	$(MAKE) --no-print-directory $(SYN_DIR)/seed$(SEED)/verdict.txt
	cat $(SYN_DIR)/seed$(SEED)/timing.txt
	tail -n 3 $(SYN_DIR)/seed$(SEED)/crossing_check.txt
	python3 scripts/run_summary.py --limit $(PNR_TIME_LIMIT) --committed seed$(SEED) $(SYN_DIR)/seed$(SEED)
