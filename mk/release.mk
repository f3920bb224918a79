# Release checks: four-state runs under Icarus, smoke test on the netlist, line coverage.
RELEASE_BUILD := $(BUILD)/release
RELEASE_CORE = $(filter-out %/combiner_top.sv,$(DESIGN_FILES))
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

.PHONY: release-checks four-state netlist-smoke netlist-models coverage release-check-tools

release-checks: four-state netlist-smoke coverage

release-check-tools:
	@for tool in verilator verilator_coverage iverilog vvp yosys yosys-config $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "release: $$tool is missing"; exit 1; }; \
	done
	@for file in $(ECP5_CELLS)/common_sim.vh $(ECP5_CELLS)/ccu2c_sim.vh $(ECP5_CELLS)/cells_bb.v; do \
	  test -f $$file || { echo "release: $$file is missing"; exit 1; }; \
	done

# FOUR-STATE RUN
# The run simulates a copy of the design made by tb/fourstate/icarus_rewrite.py, which rewrites any construct
# that Icarus rejects to an equivalent form. The RTL as written needs none, and both combiner_core and
# combiner_top (on the primitive models of tb/sim_models) must elaborate unmodified. A run that needed a
# rewrite is reported as partial and fails, because the RTL as written was not simulated. FOUR_STATE_ASSUME
# gives initial values to registers that have none (a diagnostic run, partial too). FOUR_STATE_PLANT names a
# fault of the rewrite script to plant, and the run then stops at the first unknown value.
FOUR_STATE_DIR = $(RELEASE_BUILD)/four-state
FOUR_STATE_VECTORS ?= smoke
FOUR_STATE_FRAMES ?= 8
FOUR_STATE_TIMEOUT ?= 7200
FOUR_STATE_PLANT ?=
FOUR_STATE_ASSUME ?=
FOUR_STATE_TB = tb/top/tb_link_pkg.sv tb/top/tb_register_pkg.sv tb/top/link_source.sv tb/fourstate/tb_fourstate.sv

four-state: release-check-tools tb-check-inputs tb-vectors
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	iverilog -g2012 -o $(FOUR_STATE_DIR)/unmodified.vvp -s combiner_core $(RELEASE_CORE) \
	  > $(FOUR_STATE_DIR)/unmodified.log 2>&1; echo $$? > $(FOUR_STATE_DIR)/unmodified.rc
	iverilog -g2012 -o $(FOUR_STATE_DIR)/unmodified-top.vvp -s combiner_top $(DESIGN_FILES) $(SIM_MODELS) \
	  > $(FOUR_STATE_DIR)/unmodified-top.log 2>&1; echo $$? > $(FOUR_STATE_DIR)/unmodified-top.rc
	$(PYTHON) tb/fourstate/icarus_rewrite.py --list rtl/combiner.f --out $(FOUR_STATE_DIR)/design \
	  --report $(FOUR_STATE_DIR)/rewrites.txt $(if $(FOUR_STATE_PLANT),--plant $(FOUR_STATE_PLANT)) \
	  $(foreach name,$(FOUR_STATE_ASSUME),--assume $(name))
	iverilog -g2012 -o $(FOUR_STATE_DIR)/tb_fourstate.vvp -s tb_fourstate $(FOUR_STATE_DIR)/design/rtl/common/fsc_pkg.sv \
	  $(FOUR_STATE_TB) $(addprefix $(FOUR_STATE_DIR)/design/,$(filter-out %/fsc_pkg.sv,$(RELEASE_CORE))) \
	  > $(FOUR_STATE_DIR)/compile.log 2>&1 || { grep -v "sorry: constant selects" $(FOUR_STATE_DIR)/compile.log | head -20; \
	  echo "four-state: FAIL, the rewritten design does not elaborate"; exit 1; }
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_DIR)/tb_fourstate.vvp +vectors=$(TB_BUILD)/vectors/$(FOUR_STATE_VECTORS) \
	  +frames=$(FOUR_STATE_FRAMES) $(if $(FOUR_STATE_PLANT),+stop_at_unknown) > $(FOUR_STATE_DIR)/run.log 2>&1; \
	  echo $$? > $(FOUR_STATE_DIR)/run.rc
	@sed -n '/^signal /,/^FOURSTATE/p' $(FOUR_STATE_DIR)/run.log
	@for side in unmodified unmodified-top; do \
	  echo "Icarus on the $$side design: exit $$(cat $(FOUR_STATE_DIR)/$$side.rc), \
	    $$(grep -c -E 'error|sorry: (unpacked|packed|Array|Subroutine)|assert' $(FOUR_STATE_DIR)/$$side.log) error lines"; \
	done
	@echo "rewrites: $$(wc -l < $(FOUR_STATE_DIR)/rewrites.txt)"; sed 's/^/    /' $(FOUR_STATE_DIR)/rewrites.txt
	@for side in unmodified unmodified-top; do \
	  [ "$$(cat $(FOUR_STATE_DIR)/$$side.rc)" = 0 ] || { \
	    echo "four-state: FAIL, Icarus does not elaborate the RTL as written, see $(FOUR_STATE_DIR)/$$side.log"; exit 1; }; \
	done
	@grep -q "^FOURSTATE PASS" $(FOUR_STATE_DIR)/run.log || { \
	  echo "four-state: FAIL, unknown values or no verdict (exit $$(cat $(FOUR_STATE_DIR)/run.rc)), see $(FOUR_STATE_DIR)/run.log"; \
	  exit 1; }
	@if [ -s $(FOUR_STATE_DIR)/rewrites.txt ]; then \
	  echo "four-state: PARTIAL, no unknown value seen, but only after $$(wc -l < $(FOUR_STATE_DIR)/rewrites.txt) rewrites"; \
	  exit 1; fi
	@echo "four-state: PASS"

# FOUR-STATE RUN OF THE DEVICE
# combiner_top with the firmware running on the CPU, the behavioural primitive models and the flash model, on the
# RTL as written; the run checks the pins and the CPU, MAC and flash handshakes for unknown values.
FOUR_STATE_TOP_DIR = $(RELEASE_BUILD)/four-state-top
FOUR_STATE_TOP_US ?= 3500
FOUR_STATE_TOP_TB = tb/top/tb_link_pkg.sv tb/top/link_source.sv tb/sim_models/spi_flash.sv tb/fourstate/tb_fourstate_top.sv

.PHONY: four-state-top
release-checks: four-state-top

four-state-top: release-check-tools tb-check-inputs tb-vectors firmware
	rm -rf $(FOUR_STATE_TOP_DIR)
	mkdir -p $(FOUR_STATE_TOP_DIR)
	iverilog -g2012 -DFIRMWARE_HEX='"$(abspath $(FW_HEX))"' -o $(FOUR_STATE_TOP_DIR)/tb.vvp -s tb_fourstate_top \
	  $(DESIGN_FILES) $(SIM_MODELS) $(FOUR_STATE_TOP_TB) > $(FOUR_STATE_TOP_DIR)/compile.log 2>&1 || { \
	  grep -i error $(FOUR_STATE_TOP_DIR)/compile.log | head -20; echo "four-state-top: FAIL, the design does not elaborate"; exit 1; }
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_TOP_DIR)/tb.vvp +vectors=$(abspath $(TB_BUILD))/vectors/$(FOUR_STATE_VECTORS) \
	  +run_us=$(FOUR_STATE_TOP_US) > $(FOUR_STATE_TOP_DIR)/run.log 2>&1; echo $$? > $(FOUR_STATE_TOP_DIR)/run.rc
	@sed -n '/^signal /,/^FOURSTATE/p' $(FOUR_STATE_TOP_DIR)/run.log
	@grep -q "^FOURSTATE PASS" $(FOUR_STATE_TOP_DIR)/run.log || { \
	  echo "four-state-top: FAIL, unknown values or no verdict (exit $$(cat $(FOUR_STATE_TOP_DIR)/run.rc))"; exit 1; }
	@echo "four-state-top: PASS"

# NETLIST SMOKE TEST
NETLIST_HASH = $(shell scripts/content_hash.sh rtl/combiner.f $(RELEASE_CORE) mk/release.mk)
NETLIST_DIR = $(RELEASE_BUILD)/netlist-$(NETLIST_HASH)
NETLIST_TIMEOUT ?= 7200
NETLIST_MODELS := tb/netlist/combiner_core.sv tb/netlist/MULT18X18D.v tb/netlist/DP16KD.v

# The yosys ECP5 simulation library, without cells_sim.v, whose DP16KD is a port list only
NETLIST_CELLS = $(ECP5_CELLS)/common_sim.vh $(ECP5_CELLS)/ccu2c_sim.vh

netlist-smoke: release-check-tools netlist-models tb-check-inputs tb-vectors tb-build $(NETLIST_DIR)/tb_combiner
	rm -rf $(NETLIST_DIR)/runs
	mkdir -p $(NETLIST_DIR)/runs
	timeout $(NETLIST_TIMEOUT) $(NETLIST_DIR)/tb_combiner +case=smoke +vectors=$(TB_BUILD)/vectors/smoke \
	  > $(NETLIST_DIR)/runs/netlist.log 2>&1; echo $$? > $(NETLIST_DIR)/runs/netlist.rc
	timeout $(TB_TIMEOUT) $(TB_BINARY) +case=smoke +vectors=$(TB_BUILD)/vectors/smoke \
	  > $(NETLIST_DIR)/runs/rtl.log 2>&1; echo $$? > $(NETLIST_DIR)/runs/rtl.rc
	@for side in rtl netlist; do \
	  grep -E '^(FAIL|NOTE|SUMMARY)|^[0-9]+ passed, [0-9]+ failed$$' $(NETLIST_DIR)/runs/$$side.log > $(NETLIST_DIR)/runs/$$side.checks; \
	  printf '%-8s exit %s, %s\n' $$side "$$(cat $(NETLIST_DIR)/runs/$$side.rc)" \
	    "$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(NETLIST_DIR)/runs/$$side.log || echo 'no count line')"; \
	  grep '^SUMMARY' $(NETLIST_DIR)/runs/$$side.log | sed 's/^/    /'; \
	done
	@if cmp -s $(NETLIST_DIR)/runs/rtl.checks $(NETLIST_DIR)/runs/netlist.checks; then \
	  echo "netlist and RTL runs report the same checks"; \
	else \
	  echo "netlist and RTL runs differ:"; diff $(NETLIST_DIR)/runs/rtl.checks $(NETLIST_DIR)/runs/netlist.checks | head -20; fi
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(NETLIST_DIR)/runs/netlist.log && [ "$$(cat $(NETLIST_DIR)/runs/netlist.rc)" = 0 ] || \
	  { echo "netlist-smoke: FAIL, the smoke case fails on the netlist"; exit 1; }
	@cmp -s $(NETLIST_DIR)/runs/rtl.checks $(NETLIST_DIR)/runs/netlist.checks || \
	  { echo "netlist-smoke: FAIL, the netlist run differs from the RTL run"; exit 1; }
	@echo "netlist-smoke: PASS"

# The primitive models written here, against plain products and a plain memory
netlist-models:
	mkdir -p $(RELEASE_BUILD)/models
	@for model in mult18x18d dp16kd; do \
	  cell=$$(echo $$model | tr a-z A-Z); \
	  iverilog -g2012 -o $(RELEASE_BUILD)/models/tb_$$model.vvp -s tb_$$model tb/netlist/$$cell.v tb/netlist/tb_$$model.sv \
	    || exit 1; \
	  vvp -n $(RELEASE_BUILD)/models/tb_$$model.vvp > $(RELEASE_BUILD)/models/$$model.log 2>&1; \
	  printf '%-12s %s\n' $$cell "$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RELEASE_BUILD)/models/$$model.log)"; \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $(RELEASE_BUILD)/models/$$model.log || \
	    { tail -8 $(RELEASE_BUILD)/models/$$model.log; echo "netlist-models: FAIL"; exit 1; }; \
	done

$(NETLIST_DIR)/combiner_core_netlist.v: rtl/combiner.f $(RELEASE_CORE)
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(ECP5_CELLS)/cells_bb.v $(RELEASE_CORE) \
	  --top combiner_core; synth_ecp5 -nowidelut -top combiner_core; stat; \
	  rename combiner_core combiner_core_netlist; write_verilog -noattr $@.tmp" > /dev/null
	mv $@.tmp $@

# Every mapped primitive needs a simulation model with behaviour (an always block or an assignment), from
# the yosys library or from tb/netlist.
$(NETLIST_DIR)/primitives.txt: $(NETLIST_DIR)/combiner_core_netlist.v $(NETLIST_MODELS)
	grep -oE '^  [A-Z][A-Z0-9_]+ ' $< | sort | uniq -c > $@.tmp
	@missing=0; while read count cell; do \
	  if cat $(NETLIST_CELLS) $(NETLIST_MODELS) | awk -v cell=$$cell '$$1 == "module" && $$2 ~ "^" cell "([ (]|$$)" { inside = 1 } \
	      inside && /(^|[^a-z_])(always|assign)[^a-z_]/ { found = 1 } inside && /endmodule/ { inside = 0 } \
	      END { exit !found }'; then \
	    echo "  $$cell $$count"; else echo "  $$cell $$count has no simulation model with behaviour"; missing=1; fi; \
	done < $@.tmp; [ $$missing = 0 ] || exit 1
	mv $@.tmp $@

$(NETLIST_DIR)/tb_combiner: $(NETLIST_DIR)/primitives.txt $(wildcard tb/top/*.sv)
	rm -rf $(@D)/obj
	$(TB_VERILATOR) -DNETLIST -I$(ECP5_CELLS) --Mdir $(@D)/obj -o ../tb_combiner rtl/common/fsc_pkg.sv $(TB_SOURCES) \
	  $(NETLIST_MODELS) $(NETLIST_CELLS) $(@D)/combiner_core_netlist.v \
	  > $(@D)/verilator.log 2>&1 || { tail -40 $(@D)/verilator.log; exit 1; }

# LINE COVERAGE
# Every run of the top testbench is run with line coverage and the results are merged. The generated main
# is changed so that $$fatal ends the run normally, because a failing run must still write its coverage.
# A line counts as covered when its count in the lcov output is nonzero. One block through it is enough, so an
# arm never taken on a line that also holds a taken one does not show in the line figure.
# Taken once when first needed, so that the runs find the binary that was built even while others edit the tree
COVERAGE_HASH = $(eval COVERAGE_HASH := $(shell scripts/content_hash.sh $(RELEASE_CORE) $(wildcard tb/top/*.sv) \
  mk/tb.mk mk/release.mk))$(COVERAGE_HASH)
COVERAGE_DIR = $(RELEASE_BUILD)/coverage-$(COVERAGE_HASH)
COVERAGE_TARGET ?= 90
COVERAGE_JOBS ?= 3
# The long runs of test-top-long can be added here; they take about as long as the long run itself.
COVERAGE_RUNS ?= $(TB_RUNS)

coverage: release-check-tools tb-check-inputs tb-vectors $(COVERAGE_DIR)/tb_combiner
	rm -rf $(COVERAGE_DIR)/runs
	mkdir -p $(COVERAGE_DIR)/runs
	printf '%s\n' $(COVERAGE_RUNS) | xargs -P $(COVERAGE_JOBS) -I RUN sh -c 'run=RUN; \
	  timeout $(if $(filter $(TB_LONG_RUNS),$(COVERAGE_RUNS)),$(TB_LONG_TIMEOUT),$(TB_TIMEOUT)) $(COVERAGE_DIR)/tb_combiner +case=$${run%%--*} +vectors=$(TB_BUILD)/vectors/$${run##*--} \
	  +verilator+coverage+file+$(COVERAGE_DIR)/runs/$$run.dat > $(COVERAGE_DIR)/runs/$$run.log 2>&1; \
	  echo $$? > $(COVERAGE_DIR)/runs/$$run.rc'
	-tb/top/summary.sh $(COVERAGE_DIR)/runs $(COVERAGE_RUNS)
	@for run in $(COVERAGE_RUNS); do \
	  test -s $(COVERAGE_DIR)/runs/$$run.dat || { echo "coverage: FAIL, $$run wrote no coverage"; exit 1; }; \
	done
	verilator_coverage -write $(COVERAGE_DIR)/merged.dat $(addprefix $(COVERAGE_DIR)/runs/,$(addsuffix .dat,$(COVERAGE_RUNS)))
	verilator_coverage -write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat > /dev/null
	@awk -F'[:,]' '/^SF:/ { file = $$2; files[file] = 1 } \
	  /^DA:/ { key = file SUBSEP $$2; if (!(key in low) || $$3 + 0 < low[key]) low[key] = $$3 + 0 } \
	  /^BRF:/ { branches[file] += $$2 } /^BRH:/ { taken[file] += $$2 } \
	  END { for (key in low) { split(key, part, SUBSEP); found[part[1]]++; if (low[key] > 0) hit[part[1]]++ } \
	        for (file in files) if (found[file] > 0) \
	          printf "%s %d %d %d %d\n", file, hit[file], found[file], taken[file], branches[file] }' \
	  $(COVERAGE_DIR)/merged.info | sort > $(COVERAGE_DIR)/lines.txt
	@test -s $(COVERAGE_DIR)/lines.txt || { echo "coverage: FAIL, no line in $(COVERAGE_DIR)/merged.info"; exit 1; }
	@modules=combiner_core; todo=combiner_core; \
	names=$$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $(RELEASE_CORE)); \
	while [ -n "$$todo" ]; do \
	  next=; for module in $$todo; do \
	    file=$$(grep -lE "^module $$module\b" $(RELEASE_CORE)); \
	    for name in $$names; do \
	      case " $$modules " in *" $$name "*) continue;; esac; \
	      if grep -qE "^\s*$$name\s+(#|[a-z_])" $$file; then modules="$$modules $$name"; next="$$next $$name"; fi; \
	    done; \
	  done; todo=$$next; \
	done; echo $$modules > $(COVERAGE_DIR)/hierarchy.txt
	@printf '%-36s %8s %8s %8s %10s\n' file covered lines percent branches | tee $(COVERAGE_DIR)/table.txt
	@for file in $(DESIGN_FILES); do \
	  row=$$(grep "^$$file " $(COVERAGE_DIR)/lines.txt || true); \
	  if [ -z "$$row" ]; then \
	    note="outside combiner_core"; \
	    for module in $$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $$file); do \
	      grep -qw $$module $(COVERAGE_DIR)/hierarchy.txt && note="instances and assignments only, no coverage point"; \
	    done; \
	    grep -qE '^module\b' $$file || note="package"; \
	    printf '%-36s %8s %8s %8s %10s  %s\n' $$file - - - - "$$note"; continue; fi; \
	  set -- $$row; \
	  awk -v name=$$1 -v hit=$$2 -v found=$$3 -v taken=$$4 -v branches=$$5 \
	    'BEGIN { printf "%-36s %8d %8d %7.1f%% %10s\n", name, hit, found, 100 * hit / found, taken "/" branches }'; \
	done | tee -a $(COVERAGE_DIR)/table.txt
	@awk '$$1 ~ /^rtl\// { hit += $$2; found += $$3; taken += $$4; branches += $$5 } END { \
	  printf "%-36s %8d %8d %7.1f%% %10s\n", "total", hit, found, found ? 100 * hit / found : 0, taken "/" branches }' \
	  $(COVERAGE_DIR)/lines.txt | tee -a $(COVERAGE_DIR)/table.txt
	@awk '$$1 ~ /^rtl\// { hit += $$2; found += $$3 } END { exit (found > 0 && 100 * hit / found >= $(COVERAGE_TARGET)) ? 0 : 1 }' \
	  $(COVERAGE_DIR)/lines.txt || { echo "coverage: FAIL, below the $(COVERAGE_TARGET)% target"; exit 1; }
	@echo "coverage: PASS, at least $(COVERAGE_TARGET)% of the core's lines"

$(COVERAGE_DIR)/tb_combiner: $(RELEASE_CORE) $(wildcard tb/top/*.sv)
	rm -rf $(@D)/obj
	mkdir -p $(@D)
	$(subst --binary,--main --exe --timing,$(TB_VERILATOR)) --coverage-line --Mdir $(@D)/obj -o ../tb_combiner \
	  rtl/common/fsc_pkg.sv $(TB_SOURCES) $(RELEASE_CORE) > $(@D)/verilator.log 2>&1 || { tail -40 $(@D)/verilator.log; exit 1; }
	sed -i -e 's|^\( *\)contextp->commandArgs(argc, argv);|&\n\1contextp->fatalOnError(false);|' \
	  -e 's|^\( *\)return 0;|\1return contextp->gotError() ? 1 : 0;|' $(@D)/obj/Vtb_combiner__main.cpp
	@grep -q 'fatalOnError(false)' $(@D)/obj/Vtb_combiner__main.cpp && grep -q 'gotError() ? 1 : 0' $(@D)/obj/Vtb_combiner__main.cpp || \
	  { echo "coverage: the generated main no longer has the expected lines"; exit 1; }
	$(MAKE) -s -C $(@D)/obj -j $(COVERAGE_JOBS) -f Vtb_combiner.mk > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# LINE COVERAGE OF THE SHELL, CPU AND HOST PORT
# The unit testbenches of the CPU, the MAC and the flash controller, the directed tests below and the
# system testbench are built again with line coverage, each run writes its own file, and the files are merged
# and counted as for the core. Every file of rtl/combiner.f outside combiner_core is counted.
COVERAGE_HOST_RTL = $(filter rtl/cpu/% rtl/host/% %/combiner_top.sv %/reset_generator.sv %/clock_monitor.sv \
  %/gray_pointer.sv %/gray_receiver.sv,$(DESIGN_FILES))
COVERAGE_HOST_HASH = $(eval COVERAGE_HOST_HASH := $(shell scripts/content_hash.sh $(DESIGN_FILES) $(SIM_MODELS) \
  $(ISA_TB_SOURCES) $(MAC_TEST_TB) $(FLASH_TB_SOURCES) $(SYSTEM_SOURCES) $(SYSTEM_INCLUDES) $(SYSTEM_C) $(wildcard tb/unit/top/*.sv) $(COVERAGE_DIRECTED_SOURCES) \
  mk/release.mk | cut -c1-12))$(COVERAGE_HOST_HASH)
COVERAGE_HOST_DIR = $(RELEASE_BUILD)/coverage-host-$(COVERAGE_HOST_HASH)
COVERAGE_VERILATOR := verilator --main --exe --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style

# Verilates $(2) as top $(1) into $(COVERAGE_HOST_DIR)/$(1) with the options and sources $(3), and changes the
# generated main so that $$fatal ends the run normally and the run still writes its coverage.
define coverage_host_build
	rm -rf $(COVERAGE_HOST_DIR)/$(1)
	mkdir -p $(COVERAGE_HOST_DIR)/$(1)
	$(COVERAGE_VERILATOR) --top-module $(2) --Mdir $(COVERAGE_HOST_DIR)/$(1)/obj -o ../$(2) $(3) \
	  > $(COVERAGE_HOST_DIR)/$(1)/verilator.log 2>&1 || { tail -40 $(COVERAGE_HOST_DIR)/$(1)/verilator.log; exit 1; }
	sed -i -e 's|^\( *\)contextp->commandArgs(argc, argv);|&\n\1contextp->fatalOnError(false);|' \
	  -e 's|^\( *\)return 0;|\1return contextp->gotError() ? 1 : 0;|' $(COVERAGE_HOST_DIR)/$(1)/obj/V$(2)__main.cpp
	grep -q 'fatalOnError(false)' $(COVERAGE_HOST_DIR)/$(1)/obj/V$(2)__main.cpp
	$(MAKE) -s -C $(COVERAGE_HOST_DIR)/$(1)/obj -j $(COVERAGE_JOBS) -f V$(2).mk > $(COVERAGE_HOST_DIR)/$(1)/build.log 2>&1 \
	  || { tail -40 $(COVERAGE_HOST_DIR)/$(1)/build.log; exit 1; }
endef

.PHONY: coverage-host coverage-host-isa coverage-host-mac coverage-host-flash coverage-host-system \
  coverage-host-system-runs coverage-host-directed coverage-host-report watchdog-long

# CPU
# The lock-step runs of cpu-isa, on the images that isa-images builds. Each run writes coverage.dat in its folder.
coverage-host-isa: release-check-tools isa-images
	$(call coverage_host_build,isa,tb_cpu_isa,--timescale 1ns/1ps -GMEMORY_BYTES=$(ISA_MEMORY_BYTES) \
	  -CFLAGS -I$(CURDIR)/tb/cpu $(ISA_RTL) tb/cpu/cpu_lockstep.sv tb/cpu/tb_cpu_isa.sv $(CURDIR)/tb/cpu/cpu_lockstep.c \
	  $(CURDIR)/tb/cpu/rv32_iss.c)
	$(MAKE) --no-print-directory -j$(COVERAGE_JOBS) -k -o $(COVERAGE_HOST_DIR)/isa/tb_cpu_isa isa-runs \
	  ISA_TESTS_DIR=$(ISA_TESTS_DIR) ISA_SIM_DIR=$(COVERAGE_HOST_DIR)/isa > $(COVERAGE_HOST_DIR)/isa/runs.log 2>&1 || true
	mkdir -p $(COVERAGE_HOST_DIR)/runs
	@for name in $(ISA_RUN_NAMES); do \
	  run=$(COVERAGE_HOST_DIR)/isa/runs-seed$(ISA_SEED)/$$name; \
	  grep -q "^PASS tb_cpu_isa" $$run.log 2> /dev/null && echo 0 > $(COVERAGE_HOST_DIR)/runs/isa-$$name.rc \
	    || echo 1 > $(COVERAGE_HOST_DIR)/runs/isa-$$name.rc; \
	  cp $$run.log $(COVERAGE_HOST_DIR)/runs/isa-$$name.log 2> /dev/null || true; \
	  cp $$run/coverage.dat $(COVERAGE_HOST_DIR)/runs/isa-$$name.dat 2> /dev/null || true; \
	done

# MAC
# The two runs of mac-test, with the same arguments.
coverage-host-mac: release-check-tools
	$(call coverage_host_build,mac,tb_eth_mac,--no-sched-zero-delay -Wno-TIMESCALEMOD -Itb/unit/host $(MAC_TEST_RTL) \
	  tb/unit/host/mdio_phy.sv tb/unit/host/tb_eth_mac.sv)
	mkdir -p $(COVERAGE_HOST_DIR)/runs
	-$(COVERAGE_HOST_DIR)/mac/tb_eth_mac +verilator+seed+1 +verilator+coverage+file+$(COVERAGE_HOST_DIR)/runs/mac-1.dat \
	  > $(COVERAGE_HOST_DIR)/runs/mac-1.log 2>&1; echo $$? > $(COVERAGE_HOST_DIR)/runs/mac-1.rc
	-$(COVERAGE_HOST_DIR)/mac/tb_eth_mac +verilator+seed+2 +rx_half=4002 +mdio_delay=290000 +access_gap=0 +skip_poll \
	  +verilator+coverage+file+$(COVERAGE_HOST_DIR)/runs/mac-2.dat > $(COVERAGE_HOST_DIR)/runs/mac-2.log 2>&1; \
	  echo $$? > $(COVERAGE_HOST_DIR)/runs/mac-2.rc
	@for run in 1 2; do grep -q "^PASS tb_eth_mac" $(COVERAGE_HOST_DIR)/runs/mac-$$run.log || echo 1 > $(COVERAGE_HOST_DIR)/runs/mac-$$run.rc; done

# FLASH CONTROLLER
# flash-test runs under Icarus, which has no coverage, so the same testbench runs here under Verilator.
coverage-host-flash: release-check-tools
	$(call coverage_host_build,flash,tb_flash,-Wno-TIMESCALEMOD $(FLASH_TB_SOURCES))
	mkdir -p $(COVERAGE_HOST_DIR)/runs $(COVERAGE_HOST_DIR)/flash/work
	-$(COVERAGE_HOST_DIR)/flash/tb_flash +work=$(COVERAGE_HOST_DIR)/flash/work \
	  +verilator+coverage+file+$(COVERAGE_HOST_DIR)/runs/flash.dat > $(COVERAGE_HOST_DIR)/runs/flash.log 2>&1; \
	  echo $$? > $(COVERAGE_HOST_DIR)/runs/flash.rc
	@grep -q "^tb_flash: PASS" $(COVERAGE_HOST_DIR)/runs/flash.log || echo 1 > $(COVERAGE_HOST_DIR)/runs/flash.rc

# SYSTEM TESTBENCH
# The sources and runs of system-sim, built here with coverage, which makes a run about half as slow again.
COVERAGE_SYSTEM_TIMEOUT ?= 3600

coverage-host-system: release-check-tools tb-vectors firmware
	$(MAKE) --no-print-directory coverage-host-system-runs

coverage-host-system-runs:
	mkdir -p $(COVERAGE_HOST_DIR)/system-c
	$(RISCV_PREFIX)nm $(FW_BUILD)/firmware.elf | awk '$$3 ~ /^fit_(measure|update|weights|acquire|poll|restore|restore_done)$$/ \
	  { printf "+%s=%s\n", $$3, $$1 }' > $(COVERAGE_HOST_DIR)/system-c/fit_calls.args
	test $$(wc -l < $(COVERAGE_HOST_DIR)/system-c/fit_calls.args) = 7
	gcc -std=c99 -O2 -Wall -Wextra -Werror -ffp-contract=off -Ifw/fit -c -o $(COVERAGE_HOST_DIR)/system-c/fit_check.o \
	  tb/system/fit_check.c
	gcc -std=c99 -O2 -Wall -Wextra -Werror -ffp-contract=off -c -o $(COVERAGE_HOST_DIR)/system-c/fit.o fw/fit/fit.c
	ar rcs $(COVERAGE_HOST_DIR)/system-c/fit_check.a $(COVERAGE_HOST_DIR)/system-c/fit_check.o \
	  $(COVERAGE_HOST_DIR)/system-c/fit.o
	$(call coverage_host_build,system,tb_system,--timescale 1ns/1fs -DFIRMWARE_HEX='"$(abspath $(FW_HEX))"' \
	  -CFLAGS -I$(abspath tb/cpu) +incdir+tb/system $(SYSTEM_FILES) tb/cpu/cpu_lockstep.c tb/cpu/rv32_iss.c \
	  $(abspath $(COVERAGE_HOST_DIR)/system-c/fit_check.a))
	mkdir -p $(COVERAGE_HOST_DIR)/runs
	@for run in $(SYSTEM_RUNS); do \
	  timeout $(COVERAGE_SYSTEM_TIMEOUT) $(COVERAGE_HOST_DIR)/system/tb_system +case=$${run%%--*} \
	    +vectors=$(TB_BUILD)/vectors/$${run##*--} $$(cat $(COVERAGE_HOST_DIR)/system-c/fit_calls.args) \
	    +verilator+coverage+file+$(COVERAGE_HOST_DIR)/runs/system-$$run.dat > $(COVERAGE_HOST_DIR)/runs/system-$$run.log 2>&1; \
	  rc=$$?; grep -q "^[0-9]* passed, 0 failed$$" $(COVERAGE_HOST_DIR)/runs/system-$$run.log || rc=1; \
	  echo $$rc > $(COVERAGE_HOST_DIR)/runs/system-$$run.rc; \
	done

# DIRECTED TESTS
# Each test prints PASS <top> when every check passed. The watchdog runs in register_block with the shell's CPU
# reset generator, and its count is shortened to COVERAGE_WATCHDOG_CYCLES here, because the simulator takes
# about 20 minutes for the four periods of the full count, which watchdog-long runs.
COVERAGE_WATCHDOG_CYCLES ?= 600000
WATCHDOG_SOURCES := rtl/common/fsc_pkg.sv rtl/top/reset_generator.sv rtl/top/register_block.sv tb/unit/top/tb_watchdog.sv
CPU_FAULTS_SOURCES := $(CPU_RTL) tb/cpu/tb_cpu_faults.sv
MAC_ERRORS_SOURCES := $(MAC_TEST_RTL) tb/unit/host/tb_eth_mac_errors.sv
TOP_DECODE_SOURCES = $(DESIGN_FILES) $(SIM_MODELS) tb/sim_models/spi_flash.sv tb/unit/top/tb_top_decode.sv
COVERAGE_DIRECTED_SOURCES = $(WATCHDOG_SOURCES) $(CPU_FAULTS_SOURCES) $(MAC_ERRORS_SOURCES) $(TOP_DECODE_SOURCES)
COVERAGE_DIRECTED = watchdog cpu_faults eth_mac_errors top_decode

# Runs test $(1) built as top $(2) with the arguments $(3)
define coverage_host_run
	-$(COVERAGE_HOST_DIR)/$(1)/$(2) $(3) +verilator+coverage+file+$(COVERAGE_HOST_DIR)/runs/directed-$(1).dat \
	  > $(COVERAGE_HOST_DIR)/runs/directed-$(1).log 2>&1; echo $$? > $(COVERAGE_HOST_DIR)/runs/directed-$(1).rc
	@grep -q "^PASS $(2)" $(COVERAGE_HOST_DIR)/runs/directed-$(1).log || echo 1 > $(COVERAGE_HOST_DIR)/runs/directed-$(1).rc
endef

coverage-host-directed: release-check-tools
	mkdir -p $(COVERAGE_HOST_DIR)/runs
	$(call coverage_host_build,watchdog,tb_watchdog,--timescale 1ns/1ps -GWATCHDOG_CYCLES=$(COVERAGE_WATCHDOG_CYCLES) \
	  $(WATCHDOG_SOURCES))
	$(call coverage_host_run,watchdog,tb_watchdog,)
	$(call coverage_host_build,cpu_faults,tb_cpu_faults,$(CPU_FAULTS_SOURCES))
	$(call coverage_host_run,cpu_faults,tb_cpu_faults,)
	$(call coverage_host_build,eth_mac_errors,tb_eth_mac_errors,--no-sched-zero-delay -Wno-TIMESCALEMOD \
	  $(MAC_ERRORS_SOURCES))
	$(call coverage_host_run,eth_mac_errors,tb_eth_mac_errors,)
	$(call coverage_host_build,top_decode,tb_top_decode,--timescale 1ns/1ps $(TOP_DECODE_SOURCES))
	$(call coverage_host_run,top_decode,tb_top_decode,)

WATCHDOG_LONG_DIR = $(RELEASE_BUILD)/watchdog-long

watchdog-long: release-check-tools
	rm -rf $(WATCHDOG_LONG_DIR)
	mkdir -p $(WATCHDOG_LONG_DIR)
	verilator --binary --timing -j $(COVERAGE_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tb_watchdog --Mdir $(WATCHDOG_LONG_DIR)/obj -o ../tb_watchdog $(WATCHDOG_SOURCES) \
	  > $(WATCHDOG_LONG_DIR)/verilator.log 2>&1 || { tail -40 $(WATCHDOG_LONG_DIR)/verilator.log; exit 1; }
	$(WATCHDOG_LONG_DIR)/tb_watchdog | tee $(WATCHDOG_LONG_DIR)/run.log
	grep -q "^PASS tb_watchdog" $(WATCHDOG_LONG_DIR)/run.log

# REPORT
# A run that failed or wrote no coverage fails the target unless COVERAGE_HOST_MISSES lists it, and a listed run
# that passes fails it too, so the list is kept current. The figure counts lines as the core's does.
# Under Verilator the MISO pull-up of tb_flash reads as 0, so its power-down check fails (units/flash.rst).
COVERAGE_HOST_MISSES ?= flash
COVERAGE_HOST_RUNS = $(addprefix isa-,$(ISA_RUN_NAMES)) mac-1 mac-2 flash $(addprefix directed-,$(COVERAGE_DIRECTED)) \
  $(addprefix system-,$(SYSTEM_RUNS))

coverage-host: coverage-host-isa coverage-host-mac coverage-host-flash coverage-host-directed coverage-host-system
	$(MAKE) --no-print-directory coverage-host-report

coverage-host-report:
	@status=0; passed=0; failed=0; for run in $(COVERAGE_HOST_RUNS); do \
	  rc=$$(cat $(COVERAGE_HOST_DIR)/runs/$$run.rc 2> /dev/null || echo missing); \
	  test -s $(COVERAGE_HOST_DIR)/runs/$$run.dat || rc="$$rc, no coverage"; \
	  case " $(COVERAGE_HOST_MISSES) " in *" $$run "*) listed=1;; *) listed=0;; esac; \
	  if [ "$$rc" = 0 ]; then passed=$$((passed + 1)); \
	    [ $$listed = 0 ] || { echo "coverage-host: $$run passes but is listed in COVERAGE_HOST_MISSES"; status=1; }; \
	  else failed=$$((failed + 1)); echo "coverage-host: $$run FAIL ($$rc)$$([ $$listed = 1 ] && echo ', known miss')"; \
	    [ $$listed = 1 ] || status=1; fi; \
	done; echo "coverage-host: $$passed runs passed, $$failed failed"; \
	[ $$status = 0 ] || { echo "coverage-host: FAIL, a run failed"; exit 1; }
	verilator_coverage -write $(COVERAGE_HOST_DIR)/merged.dat \
	  $(wildcard $(addprefix $(COVERAGE_HOST_DIR)/runs/,$(addsuffix .dat,$(COVERAGE_HOST_RUNS))))
	verilator_coverage -write-info $(COVERAGE_HOST_DIR)/merged.info $(COVERAGE_HOST_DIR)/merged.dat
	rm -rf $(COVERAGE_HOST_DIR)/annotated
	verilator_coverage --annotate $(COVERAGE_HOST_DIR)/annotated --annotate-min 1 $(COVERAGE_HOST_DIR)/merged.dat > /dev/null
	@$(call coverage_table,$(COVERAGE_HOST_DIR),$(COVERAGE_HOST_RTL))
	@awk '{ hit += $$2; found += $$3 } END { exit (found > 0 && 100 * hit / found >= $(COVERAGE_TARGET)) ? 0 : 1 }' \
	  $(COVERAGE_HOST_DIR)/counted.txt || { echo "coverage-host: FAIL, below the $(COVERAGE_TARGET)% target"; exit 1; }
	@echo "coverage-host: PASS, at least $(COVERAGE_TARGET)% of the lines outside the core"

# Per-file lines of the files $(2) from $(1)/merged.info into $(1)/table.txt, and the counted rows into
# $(1)/counted.txt. Branches are left out, because the builds merged here place different branch points on a line.
define coverage_table
awk -F'[:,]' '/^SF:/ { file = $$2 } /^DA:/ { found[file]++; if ($$3 > 0) hit[file]++ } \
  END { for (file in found) printf "%s %d %d\n", file, hit[file], found[file] }' $(1)/merged.info | sort > $(1)/lines.txt; \
test -s $(1)/lines.txt || { echo "coverage: FAIL, no line in $(1)/merged.info"; exit 1; }; \
rm -f $(1)/counted.txt; \
printf '%-36s %8s %8s %8s\n' file covered lines percent | tee $(1)/table.txt; \
for file in $(2); do \
  row=$$(grep "^$$file " $(1)/lines.txt || true); \
  if [ -z "$$row" ]; then printf '%-36s %8s %8s %8s  %s\n' $$file - - - "no coverage point"; continue; fi; \
  echo "$$row" >> $(1)/counted.txt; set -- $$row; \
  awk -v name=$$1 -v hit=$$2 -v found=$$3 'BEGIN { printf "%-36s %8d %8d %7.1f%%\n", name, hit, found, 100 * hit / found }'; \
done | tee -a $(1)/table.txt; \
test -s $(1)/counted.txt || { echo "coverage: FAIL, none of the files has a coverage point"; exit 1; }; \
awk '{ hit += $$2; found += $$3 } END { printf "%-36s %8d %8d %7.1f%%\n", "total", hit, found, 100 * hit / found }' \
  $(1)/counted.txt | tee -a $(1)/table.txt
endef

# WHOLE RTL
# The core's runs and the runs above merged, every file of rtl/combiner.f counted.
COVERAGE_RTL_DIR = $(RELEASE_BUILD)/coverage-rtl

.PHONY: coverage-rtl coverage-rtl-report
release-checks: coverage-rtl

coverage-rtl: coverage coverage-host
	$(MAKE) --no-print-directory coverage-rtl-report

coverage-rtl-report:
	@test -s $(COVERAGE_DIR)/merged.dat || { echo "coverage-rtl: FAIL, no merged core coverage, run make coverage"; exit 1; }
	@test -s $(COVERAGE_HOST_DIR)/merged.dat || { echo "coverage-rtl: FAIL, no merged coverage-host data"; exit 1; }
	rm -rf $(COVERAGE_RTL_DIR)
	mkdir -p $(COVERAGE_RTL_DIR)
	verilator_coverage -write $(COVERAGE_RTL_DIR)/merged.dat $(COVERAGE_DIR)/merged.dat $(COVERAGE_HOST_DIR)/merged.dat
	verilator_coverage -write-info $(COVERAGE_RTL_DIR)/merged.info $(COVERAGE_RTL_DIR)/merged.dat
	verilator_coverage --annotate $(COVERAGE_RTL_DIR)/annotated --annotate-min 1 $(COVERAGE_RTL_DIR)/merged.dat > /dev/null
	@$(call coverage_table,$(COVERAGE_RTL_DIR),$(DESIGN_FILES))
	@awk '{ hit += $$2; found += $$3 } END { exit (found > 0 && 100 * hit / found >= $(COVERAGE_TARGET)) ? 0 : 1 }' \
	  $(COVERAGE_RTL_DIR)/counted.txt || { echo "coverage-rtl: FAIL, below the $(COVERAGE_TARGET)% target"; exit 1; }
	@echo "coverage-rtl: PASS, at least $(COVERAGE_TARGET)% of the RTL's lines"
