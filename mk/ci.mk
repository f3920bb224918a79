# Lint and the continuous-integration entry that the README names.
LINT_FILES = $(filter-out %/combiner_top.sv,$(DESIGN_FILES))
# Warning classes that fail the lint; the rest are printed
LINT_FATAL := MULTIDRIVEN|LATCH|COMBDLY|PINMISSING|IMPLICIT|BLKANDNBLK|UNDRIVEN|WIDTHTRUNC|CASEINCOMPLETE|SELRANGE

.PHONY: lint ci

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal --top-module combiner_core $(LINT_FILES) > $(BUILD)/lint/lint.txt 2>&1 || true
	@grep -E "^%(Error|Warning)" $(BUILD)/lint/lint.txt | sed -e 's/:.*//' | sort | uniq -c
	@if grep -q "^%Error" $(BUILD)/lint/lint.txt; then grep "^%Error" $(BUILD)/lint/lint.txt | head -20; echo "lint: FAIL"; exit 1; fi
	@if grep -E "^%Warning-($(LINT_FATAL))" $(BUILD)/lint/lint.txt; then echo "lint: FAIL"; exit 1; fi
	@grep -q "^- V e r i l a t i o n" $(BUILD)/lint/lint.txt || grep -q "Exiting due to" $(BUILD)/lint/lint.txt || \
	  test -s $(BUILD)/lint/lint.txt || { echo "lint: no output from verilator"; exit 1; }
	@echo "lint: PASS"

JOBS ?= 4

ci:
	$(MAKE) lint cpu-lint mac-lint
	$(MAKE) -j$(JOBS) -k test synth mutation-ci
	$(MAKE) pack

# Planted faults of tests/mutations.tsv, each in its own copy of the tree
.PHONY: mutation-ci
mutation-ci:
	$(PYTHON) scripts/mutation.py run --workdir $(abspath $(BUILD))/mutants --jobs 4

# Unit tests of the flow's own check scripts
.PHONY: scripts-test
test: scripts-test
scripts-test:
	$(PYTHON) -m pytest -q tests/scripts
