# Recife-SME verification targets

SIGNOFF_CONFIG = signoff/recife_sme_150.toml
SIGNOFF_CORES ?= 7
UNIT_RUNNERS = $(filter-out tests/unit/common.sh,$(sort $(wildcard tests/unit/*.sh)))

.PHONY: cases cases-check model-check unit unit-faults xcheck whitener-regression bench signoff-ci early ci ci-sources ci-flow ci-placed ci-placed-checks faults

# test cases from the reference model
cases:
	python3 model/gen_cases.py

# cases on disk against the model
cases-check:
	python3 model/gen_cases.py --check

# reference model self-check
model-check:
	python3 model/check_model.py

# unit benches, each with its own build folder
unit:
	@for runner in $(UNIT_RUNNERS); do \
	  echo "unit: $$runner"; \
	  bash $$runner > $(BUILD)/$$(basename $$runner .sh).unit.log 2>&1 || { tail -20 $(BUILD)/$$(basename $$runner .sh).unit.log; echo "unit: $$runner FAILED"; exit 1; }; \
	done
	@echo "unit: all passed"

# Each runner's fault option makes one expected value wrong. The runner must fail, and the bench
# must report that value.
UNIT_FAULT_TARGETS = $(addprefix unit-fault-,moment moment_stream periodogram corner_turn front_end sample_in whitener window \
  window_backpressure)
UNIT_FAULT_OPTION = --inject-error
unit-fault-moment unit-fault-moment_stream unit-fault-periodogram unit-fault-window_backpressure: \
  UNIT_FAULT_OPTION = --wrong-expectation
unit-fault-moment: UNIT_FAULT_REPORT = ^FAIL cycle [0-9]+: gate 3 word [0-9a-f]+, expected
unit-fault-moment_stream: UNIT_FAULT_REPORT = ^FAIL cycle [0-9]+: word [0-9a-f]+, expected
unit-fault-periodogram: UNIT_FAULT_REPORT = ^FAIL cycle [0-9]+: gate 0 bin [0-9]+ power [0-9a-f]+, expected
unit-fault-corner_turn: UNIT_FAULT_REPORT = ^ERROR cycle [0-9]+: gate 0 position [01]: data
unit-fault-front_end: UNIT_FAULT_REPORT = ^ERROR cycle [0-9]+: dwell [0-9]+ position 100:
unit-fault-sample_in: UNIT_FAULT_REPORT = ^ERROR cycle [0-9]+: sample [0-9a-f]+ index [0-9]+, expected
unit-fault-whitener: UNIT_FAULT_REPORT = ^ERROR cycle [0-9]+: index 38 data [0-9a-f]+, expected dwell 0 index 38
unit-fault-window: UNIT_FAULT_REPORT = ^ERROR cycle [0-9]+: data [0-9a-f]+ first 0 sub 1, expected
unit-fault-window_backpressure: UNIT_FAULT_REPORT = ^FAIL cycle [0-9]+: word 10 code 3 data [0-9a-f]+, expected
UNIT_FAULT_DIR = $(BUILD)/unit_faults
.PHONY: $(UNIT_FAULT_TARGETS)

$(UNIT_FAULT_TARGETS): unit-fault-%: $(BUILD)
	@mkdir -p $(UNIT_FAULT_DIR)
	@echo "unit-fault $*: tests/unit/$*.sh $(UNIT_FAULT_OPTION)"
	@if bash tests/unit/$*.sh $(UNIT_FAULT_OPTION) > $(UNIT_FAULT_DIR)/$*.log 2>&1; then \
	  echo "unit-fault $*: MISSED, the runner passed (see $(UNIT_FAULT_DIR)/$*.log)"; exit 1; \
	fi
	@grep -m 1 -E '$(UNIT_FAULT_REPORT)' $(UNIT_FAULT_DIR)/$*.log || \
	  { echo "unit-fault $*: MISSED, the runner failed without reporting the wrong value (see $(UNIT_FAULT_DIR)/$*.log)"; exit 1; }
	@echo "unit-fault $*: caught"

# every runner's fault, one by one
unit-faults:
	+@$(call run_each,unit-faults,$(UNIT_FAULT_TARGETS))

# four-state reset check in Icarus
xcheck:
	bash scripts/xcheck.sh

# every legal whitener multiplier count
whitener-regression:
	bash scripts/whitener_regression.sh

# the block testbench as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

# what CI asks of sign-off on every landing
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci
	signoff run $(SIGNOFF_CONFIG_135) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci_135

# constraints and taps on the placed database, for both grades
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early
	signoff run $(SIGNOFF_CONFIG_135) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early_135

# The source checks and the flow's checks share no file, so CI runs the two lines side by side. Each
# line's output is shown when the line ends.
ci: $(BUILD)
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-sources ci-flow

ci-sources:
	$(MAKE) cases-check
	$(MAKE) model-check
	$(MAKE) xcheck
	$(MAKE) unit
	$(MAKE) unit-faults
	$(MAKE) signoff-ci

# The flow line: the CI checks' faults read the globally placed database while placement goes on,
# and the early sign-off runs beside the floorplan and spare checks of the placed database.
ci-flow:
	$(MAKE) flow-ci
	$(MAKE) --no-print-directory -j 2 --output-sync=target flow-ci-faults ci-placed

ci-placed:
	$(MAKE) place
	$(MAKE) --no-print-directory -j 2 --output-sync=target early ci-placed-checks

ci-placed-checks:
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-faults
	$(MAKE) spare-check OWN_ODB=$(PLACED_ODB)
	$(MAKE) spare-check-fault OWN_ODB=$(PLACED_ODB)

# Every fault target. The six own-check faults run one by one, so that each is listed if it fails.
FAULT_TARGETS = flow-ci-faults check-floorplan-faults $(OWN_FAULTS) clock-balance-fault correlation-faults \
  net-correlation-fault cell-breakdown-fault views-check-faults pin-table-fault unit-faults

faults:
	+@$(call run_each,faults,$(FAULT_TARGETS))

# Run each target in turn, go on past a failure, and list the failed ones at the end. The recipes
# that call it start with +, so that make -n shows the commands of every target.
run_each = failed=""; \
  for target in $(2); do \
    echo "$(1): $$target"; \
    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
  done; \
  if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
  echo "$(1): every target passed"

# build folder
$(BUILD):
	mkdir -p $(BUILD)
