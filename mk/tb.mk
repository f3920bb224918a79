# Top-level testbench of combiner_core against the model's vectors (doc/verification.rst).
TB_BUILD := $(BUILD)/tb
TB_SOURCES := tb/top/tb_link_pkg.sv tb/top/tb_register_pkg.sv tb/top/link_source.sv tb/top/link_sink.sv \
  tb/top/tb_combiner.sv
TB_LOOP_SOURCES := tb/top/tb_link_pkg.sv tb/top/link_source.sv tb/top/link_sink.sv tb/top/tb_link_loop.sv

# The design is every file of rtl/combiner.f except the device shell, which the testbench replaces.
TB_DESIGN ?= $(filter-out %/combiner_top.sv,$(shell sed -e 's/#.*//' rtl/combiner.f 2>/dev/null))

# Runs are <case>--<vectors>; the vectors come from tests/cases/<vectors>.json.
TB_RUNS ?= smoke--smoke smoke--short_integration smoke--tb_smoke drift--tb_smoke hold--tb_smoke \
  commit_reset--tb_smoke reset_cpu--tb_smoke reset_out--tb_smoke reset_dp--tb_smoke reset_dp_alone--tb_smoke \
  errors--tb_rejoin slip--tb_rejoin stall--tb_rejoin loss--tb_rejoin reset_link--tb_rejoin \
  keys--tb_smoke cpu_key--tb_smoke boot_busy--tb_smoke control_dp--tb_smoke control_out--tb_smoke \
  control_link--tb_rejoin pps--tb_smoke first_pps--tb_smoke reset_dp_read--tb_smoke drop--tb_smoke loss_all--tb_rejoin commit_all--tb_commit \
  swap_reset--tb_smoke swap_hold--tb_swap admit_lost--short_integration
# The second run crosses the end of the first second and the watchdog's expiry, about 1 s of simulated time,
# so it is left out of CI and run by test-top-long.
TB_LONG_RUNS ?= second--tb_smoke
TB_LONG_TIMEOUT ?= 14400
TB_VECTOR_SETS = $(sort $(foreach run,$(TB_RUNS) $(TB_LONG_RUNS) $(SYSTEM_RUNS),$(lastword $(subst --, ,$(run)))))
TB_JOBS ?= 3
TB_TIMEOUT ?= 1500

tb_hash = $(shell scripts/content_hash.sh $(1) | cut -c1-12)
# Taken once when first needed, so that the runs use the binary that was built even while others edit the tree
TB_HASH = $(eval TB_HASH := $(call tb_hash,$(TB_SOURCES) $(TB_DESIGN) rtl/combiner.f mk/tb.mk))$(TB_HASH)
TB_BINARY = $(TB_BUILD)/verilator-$(TB_HASH)/tb_combiner
TB_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
  --top-module tb_combiner

.PHONY: test-top test-top-long tb-build tb-vectors tb-self tb-icarus tb-runs tb-check-inputs
test: test-top

test-top: tb-check-inputs tb-self tb-vectors tb-build
	rm -rf $(TB_BUILD)/runs
	mkdir -p $(TB_BUILD)/runs
	$(MAKE) --no-print-directory -j$(TB_JOBS) -k tb-runs TB_HASH=$(TB_HASH) || true
	tb/top/summary.sh $(TB_BUILD)/runs $(TB_RUNS)

test-top-long: tb-check-inputs tb-vectors tb-build
	rm -rf $(TB_BUILD)/long-runs
	mkdir -p $(TB_BUILD)/long-runs
	$(MAKE) --no-print-directory -j$(TB_JOBS) -k $(addprefix $(TB_BUILD)/long-runs/,$(addsuffix .log,$(TB_LONG_RUNS))) \
	  TB_HASH=$(TB_HASH) TB_TIMEOUT=$(TB_LONG_TIMEOUT) || true
	tb/top/summary.sh $(TB_BUILD)/long-runs $(TB_LONG_RUNS)

# A check that cannot run fails here, before anything is built.
tb-check-inputs:
	@for tool in verilator iverilog $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "test-top: $$tool is missing"; exit 1; }; \
	done
	@test -n "$(TB_DESIGN)" || { echo "test-top: no design files, rtl/combiner.f is missing or empty"; exit 1; }
	@for file in $(TB_DESIGN); do test -f $$file || { echo "test-top: design file $$file is missing"; exit 1; }; done
	@grep -l "module combiner_core\b" $(TB_DESIGN) > /dev/null || { echo "test-top: no combiner_core in the design"; exit 1; }

# VECTORS
# Each set is written again whenever its scenario, the model or the shared constants change.
tb-vectors:
	@for set in $(TB_VECTOR_SETS); do \
	  test -f tests/cases/$$set.json || { echo "tb-vectors: tests/cases/$$set.json is missing"; exit 1; }; \
	  hash=$$(scripts/content_hash.sh tests/cases/$$set.json model/*.py rtl/common/fsc_pkg.sv rtl/common/proto_coef.hex); \
	  dir=$(TB_BUILD)/vectors/$$set; \
	  if [ "$$(cat $$dir/.hash 2>/dev/null)" != "$$hash" ]; then \
	    rm -rf $$dir; \
	    $(PYTHON) -m model.vectors --case tests/cases/$$set.json --out $$dir || exit 1; \
	    echo $$hash > $$dir/.hash; \
	  fi; \
	  for file in params.txt ant0.hex ant1.hex ant2.hex ant3.hex ant4.hex ant5.hex weights.hex beam.hex xspec.hex stamps.txt; do \
	    test -s $$dir/$$file || { echo "tb-vectors: $$dir/$$file is missing"; exit 1; }; \
	  done; \
	done

# BUILD
tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES) $(TB_DESIGN)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)obj
	$(TB_VERILATOR) --Mdir $(dir $@)obj -o ../tb_combiner $(TB_DESIGN) $(TB_SOURCES) \
	  > $(TB_BUILD)/verilator-$(TB_HASH).log 2>&1 || { tail -40 $(TB_BUILD)/verilator-$(TB_HASH).log; exit 1; }

# Icarus only compiles here; the four-state run uses the same sources.
tb-icarus:
	mkdir -p $(TB_BUILD)/icarus
	iverilog -g2012 -o $(TB_BUILD)/icarus/tb_combiner.vvp -s tb_combiner tb/top/tb_link_pkg.sv $(TB_DESIGN) \
	  $(filter-out tb/top/tb_link_pkg.sv,$(TB_SOURCES))

# RUNS
tb-runs: $(foreach run,$(TB_RUNS),$(TB_BUILD)/runs/$(run).log)

TB_RUN = run=$*; timeout $(TB_TIMEOUT) $(TB_BINARY) +case=$${run%%--*} +vectors=$(TB_BUILD)/vectors/$${run\#\#*--} \
  > $@.part 2>&1; echo $$? > $(basename $@).rc; mv $@.part $@

$(TB_BUILD)/runs/%.log:
	$(TB_RUN)

$(TB_BUILD)/long-runs/%.log:
	$(TB_RUN)

# SELF-TEST
# The link transmitter looped into the decoder, with the 8b/10b and CRC tables checked against the standard.
tb-self:
	mkdir -p $(TB_BUILD)/self
	$(PYTHON) -c "import random; random.seed(3); print(''.join('%04x\n' % random.randrange(65536) for _ in range(1920)), end='')" \
	  > $(TB_BUILD)/self/ant0.hex
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_loop \
	  --Mdir $(TB_BUILD)/self/obj -o ../tb_link_loop $(TB_LOOP_SOURCES) > $(TB_BUILD)/self/build.log 2>&1
	$(TB_BUILD)/self/tb_link_loop +vectors=$(TB_BUILD)/self | tee $(TB_BUILD)/self/run.log | grep "passed,"
