# Recife-SME hand-off views

VIEWS ?= $(BUILD)/views
FINAL_GDS ?= $(patsubst %.odb,%.gds,$(FINAL_ODB))
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_THREADS ?= 2
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEWS_PLATFORM ?= $(BUILD)/platform/ihp-sg13g2

# A sign-off run's parasitics, used only if that run read FINAL_ODB; else the views extract their own.
VIEWS_PARASITICS ?= $(BUILD)/signoff_full/parasitics

VIEWS_SESSION = VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(ROOT)/flow/scripts/views.tcl
VIEWS_CHECK = $(VIEWS_PYTHON) $(ROOT)/scripts/check_views.py --odb $(FINAL_ODB) --platform $(VIEWS_PLATFORM) \
  --threads $(VIEWS_THREADS)

.PHONY: views views-check views-check-faults

# Three sessions at most run at once: the models, one corner each, then the constraints of each mode
# and the abstract with the netlists.
views: $(FINAL_ODB) $(FINAL_GDS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	VIEWS_STEP=parasitics $(VIEWS_SESSION) > $(VIEWS)/logs/parasitics.log 2>&1 || { tail -20 $(VIEWS)/logs/parasitics.log; exit 1; }
	@grep "^views: parasitics" $(VIEWS)/logs/parasitics.log
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: model at $$corner"; \
	  VIEWS_STEP=model VIEWS_CORNER=$$corner $(VIEWS_SESSION) > $(VIEWS)/logs/model_$$corner.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	failed=0; for session in $$sessions; do wait $$session || failed=1; done; \
	for corner in $(VIEWS_CORNERS); do \
	  grep -q "^views: wrote" $(VIEWS)/logs/model_$$corner.log || { tail -20 $(VIEWS)/logs/model_$$corner.log; failed=1; }; \
	done; \
	exit $$failed
	@for mode in func func_135 shift; do \
	  echo "views: constraints of $$mode"; \
	  VIEWS_STEP=constraints VIEWS_MODE=$$mode $(VIEWS_SESSION) > $(VIEWS)/logs/constraints_$$mode.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	echo "views: abstract and netlists"; \
	VIEWS_STEP=abstract $(VIEWS_SESSION) > $(VIEWS)/logs/abstract.log 2>&1 & \
	sessions="$$sessions $$!"; \
	failed=0; for session in $$sessions; do wait $$session || failed=1; done; \
	for log in constraints_func constraints_func_135 constraints_shift abstract; do \
	  grep -q "^views: wrote" $(VIEWS)/logs/$$log.log || { tail -20 $(VIEWS)/logs/$$log.log; failed=1; }; \
	done; \
	exit $$failed
	cp $(FINAL_GDS) $(VIEWS)/recife_sme.gds
	@echo "views: written to $(VIEWS) from $(FINAL_ODB)"

# each view against the database it came from
views-check:
	$(VIEWS_CHECK) --views $(VIEWS) --work $(VIEWS)/check

# Each fault damages a copy of one view, and the check of that view must fail on the item named.
VIEWS_FAULTS = lef_size:lef:size lef_pin:lef:pins lef_layer:lef:pin_layers liberty_setup:liberty:slow_1p08V_125C \
  gds_fill:gds:fill netlist_instance:netlist:instances spef_corner:spef:files sdc_helper:sdc:self_contained
VIEWS_FAULT_DIR ?= $(VIEWS)_faults

views-check-faults:
	@mkdir -p $(VIEWS_FAULT_DIR)
	@for fault in $(VIEWS_FAULTS); do \
	  name=$$(echo $$fault | cut -d: -f1); section=$$(echo $$fault | cut -d: -f2); item=$$(echo $$fault | cut -d: -f3); \
	  echo "fault $$name: damaging a copy of $(VIEWS)"; \
	  $(VIEWS_PYTHON) $(ROOT)/tests/cases/views_fault.py $$name $(VIEWS) $(VIEWS_FAULT_DIR)/$$name || exit 1; \
	  if $(VIEWS_CHECK) --views $(VIEWS_FAULT_DIR)/$$name --work $(VIEWS_FAULT_DIR)/$$name/check --only $$section \
	    > $(VIEWS_FAULT_DIR)/$$name.log 2>&1; then \
	    echo "fault $$name: MISSED, the check passed (see $(VIEWS_FAULT_DIR)/$$name.log)"; exit 1; \
	  fi; \
	  grep "FAIL $$section $$item" $(VIEWS_FAULT_DIR)/$$name.log || \
	    { echo "fault $$name: MISSED by $$section $$item (see $(VIEWS_FAULT_DIR)/$$name.log)"; exit 1; }; \
	  echo "fault $$name: caught by $$section $$item"; \
	done
	@echo "views-check: every fault caught"

# Outline, pins and pin order of the abstract against release 1.2's, whose table comes from release
# 1.2's abstract: make pin-table PIN_TABLE_LEF=<that LEF> writes it again.
PIN_TABLE = $(ROOT)/tests/cases/pins_release_1_2.csv
PIN_TABLE_LEF ?= $(VIEWS)/recife_sme.lef
PIN_TABLE_FAULT_DIR = $(BUILD)/pin_table_fault

.PHONY: pin-table pin-table-check pin-table-fault

pin-table:
	python3 $(ROOT)/scripts/pin_table.py write $(PIN_TABLE_LEF) --out $(PIN_TABLE) \
	  --source "release 1.2's LEF abstract (make window-views at 00cd8a8, ECO layout)"

pin-table-check: $(VIEWS)/recife_sme.lef
	python3 $(ROOT)/scripts/pin_table.py check $(VIEWS)/recife_sme.lef --table $(PIN_TABLE)

# one pin moved by 4 um along the north edge must fail the check
pin-table-fault: $(VIEWS)/recife_sme.lef
	mkdir -p $(PIN_TABLE_FAULT_DIR)
	python3 $(ROOT)/tests/cases/pin_table_fault.py $(VIEWS)/recife_sme.lef $(PIN_TABLE_FAULT_DIR)/moved.lef
	! python3 $(ROOT)/scripts/pin_table.py check $(PIN_TABLE_FAULT_DIR)/moved.lef --table $(PIN_TABLE) \
	  > $(PIN_TABLE_FAULT_DIR)/check.log 2>&1
	grep "CHECK shapes: FAIL" $(PIN_TABLE_FAULT_DIR)/check.log
	@echo "pin_table: fault caught"
