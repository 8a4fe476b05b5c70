# Release 1.2: window code 3 as a functional ECO on the release 1.1 layout

WINDOW_DIR = build/window_eco
WINDOW_TREE ?= $(WINDOW_DIR)/tree
WINDOW_PATCHES = $(addprefix eco/,$(shell cat $(ROOT)/eco/series))

.PHONY: window-tree window-synth window-eco window-build

# copy the frozen sources, apply the patches in order, regenerate the cases from the patched model
window-tree:
	rm -rf $(WINDOW_TREE)
	mkdir -p $(WINDOW_TREE)
	cp -r rtl tb tests model design.json $(WINDOW_TREE)/
	for patch in $(WINDOW_PATCHES); do \
	  echo "window-tree: $$patch"; \
	  patch -p1 -s -d $(WINDOW_TREE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(WINDOW_TREE) && python3 model/gen_cases.py
	python3 eco/tree_design.py $(WINDOW_TREE)

# the patched RTL's synthesis, by the flow's own synthesis step, for equivalence
WINDOW_SYNTH_VARIANT = window_synth
window-synth: platform
	test -f $(WINDOW_TREE)/design.json || $(MAKE) window-tree
	$(ORFS) synth FLOW_VARIANT=$(WINDOW_SYNTH_VARIANT) \
	  VERILOG_FILES="$$(python3 -c 'import json,sys; print(" ".join("$(ROOT)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(WINDOW_TREE)/design.json)"

# The ECO script on release 1.1's signed-off database, into a variant of its own, then the
# flow's final report and GDS of that variant.
WINDOW_VARIANT = window_eco
WINDOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/recife_sme/$(WINDOW_VARIANT)
WINDOW_FROM ?= $(ECO_RESULTS)/6_final.odb
WINDOW_CHAINS ?= $(FLOW_WORK)/reports/ihp-sg13g2/recife_sme/$(FLOW_VARIANT)/3_scan_chains.txt
window-eco: platform
	$(ORFS) run FLOW_VARIANT=$(WINDOW_VARIANT) RUN_SCRIPT=$(ROOT)/eco/window_eco.tcl RUN_LOG_NAME_STEM=6_0_window_eco \
	  RECIFE_ODB=$(WINDOW_FROM) RECIFE_CHAINS=$(WINDOW_CHAINS) RECIFE_EXTRACT_TCL=$(ROOT)/flow/scripts/extract.tcl \
	  RECIFE_RCX_RULES=$(RCX_RULES)
	$(ORFS) do-6_report FLOW_VARIANT=$(WINDOW_VARIANT)
	cp $(WINDOW_RESULTS)/6_1_fill.sdc $(WINDOW_RESULTS)/6_final.sdc
	$(ORFS) do-gds FLOW_VARIANT=$(WINDOW_VARIANT)

# the patched copy, its synthesis and the ECO layout
window-build:
	$(MAKE) window-tree
	$(MAKE) window-synth
	$(MAKE) window-eco

# ECO sign-off and the project's own checks on the ECO layout, into folders of their own
WINDOW_CONFIG = signoff/recife_sme_eco.toml
WINDOW_SIGNOFF = $(BUILD)/signoff_window
WINDOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/recife_sme/$(WINDOW_VARIANT)
WINDOW_VIEWS = $(BUILD)/views_window
WINDOW_ON_LAYOUT = FINAL_ODB=$(WINDOW_RESULTS)/6_final.odb LEAD_SPEF=$(WINDOW_SIGNOFF)/parasitics
WINDOW_STEPS = window-signoff-run window-own-checks window-clock-lead window-xcheck window-views window-views-check

.PHONY: window-signoff $(WINDOW_STEPS) window-ci window-unit window-faults

window-signoff:
	+@$(call run_each,window-signoff,$(WINDOW_STEPS))

window-signoff-run:
	signoff run $(WINDOW_CONFIG) -j $(SIGNOFF_CORES) --out $(WINDOW_SIGNOFF)

window-own-checks:
	$(MAKE) own-checks OWN_VARIANT=$(WINDOW_VARIANT) OWN_SIGNOFF=$(WINDOW_SIGNOFF) \
	  OWN_OUT=$(BUILD)/own_checks_window OWN_CHAINS=$(WINDOW_REPORTS)/3_scan_chains.txt

window-clock-lead:
	$(MAKE) clock-lead $(WINDOW_ON_LAYOUT) FLOW_VARIANT=$(WINDOW_VARIANT)

window-xcheck:
	XCHECK_OUT=$(BUILD)/xcheck_window bash scripts/xcheck.sh $(WINDOW_TREE)/rtl

window-views:
	$(MAKE) views $(WINDOW_ON_LAYOUT) VIEWS=$(WINDOW_VIEWS) VIEWS_PARASITICS=$(WINDOW_SIGNOFF)/parasitics

window-views-check:
	$(MAKE) views-check $(WINDOW_ON_LAYOUT) VIEWS=$(WINDOW_VIEWS)

# the fault cases that read a layout or its views, on the ECO's
window-faults:
	$(MAKE) own-checks-faults OWN_VARIANT=$(WINDOW_VARIANT) OWN_OUT=$(BUILD)/own_checks_window
	$(MAKE) clock-balance-fault $(WINDOW_ON_LAYOUT) FLOW_VARIANT=$(WINDOW_VARIANT) \
	  BALANCE_FAULT_DIR=$(BUILD)/clock_balance_fault_window
	$(MAKE) views-check-faults $(WINDOW_ON_LAYOUT) VIEWS=$(WINDOW_VIEWS)

# what CI runs of the ECO
window-ci: window-tree
	signoff run $(WINDOW_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_window_ci

# the patched unit benches in the copy, each runner from the copy's root
window-unit:
	test -f $(WINDOW_TREE)/design.json || $(MAKE) window-tree
	@mkdir -p $(WINDOW_DIR)/unit
	@count=0; \
	for runner in $(WINDOW_TREE)/tests/unit/*.sh; do \
	  [ "$$(basename $$runner)" = common.sh ] && continue; \
	  count=$$((count + 1)); \
	  echo "window-unit: $$runner"; \
	  bash $$runner > $(WINDOW_DIR)/unit/$$(basename $$runner .sh).log 2>&1 || \
	    { tail -20 $(WINDOW_DIR)/unit/$$(basename $$runner .sh).log; echo "window-unit: $$runner FAILED"; exit 1; }; \
	done; \
	[ $$count -eq 12 ] || { echo "window-unit: $$count runners found, expected 12"; exit 1; }
	@echo "window-unit: all passed"
