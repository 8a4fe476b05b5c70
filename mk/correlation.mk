# Layer RC and stage margin targets

CORRELATION_DIR = $(BUILD)/correlation
CORRELATION_FAULT_DIR = $(BUILD)/correlation_faults
LAYER_RC = $(ROOT)/flow/layer_rc.tcl
ROUTED_ODB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/5_route.odb)
GRT_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb

# Sign-off's own figures of the final layout at its slow corner, for the stage margins. The report
# must have read the final database named here.
CORRELATION_FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
SIGNOFF_DIR ?= $(BUILD)/signoff_full
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
SIGNOFF_CORNER ?= slow_1p08V_125C
SIGNOFF_SPEF ?= $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER).spef
SIGNOFF_SLACK_KEY ?= setup_slack_func_$(SIGNOFF_CORNER)_ns
SIGNOFF_FIGURES = --report $(SIGNOFF_REPORT) --key $(SIGNOFF_SLACK_KEY) --final $(CORRELATION_FINAL_ODB) --root $(ROOT)

# Sign-off's extraction and slack of the routed database before the post-route repair: the netlist
# that the global route estimate leads to.
CORRELATION_ROUTED_ODB ?= $(ECO_FROM)
CORRELATION_SIGNOFF_DIR ?= $(BUILD)/signoff_routed
CORRELATION_SPEF ?= $(CORRELATION_SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER).spef
CORRELATION_FIGURES = --report $(CORRELATION_SIGNOFF_DIR)/report.json --key $(SIGNOFF_SLACK_KEY) \
  --routed $(CORRELATION_ROUTED_ODB) --root $(ROOT)

# Sign-off's main mode, not the flow's own SDC, which leaves scan_en free.
CORRELATION_SDC ?= $(ROOT)/flow/sdc/recife_sme_func.sdc

# Setup margins in ns for synthesis, placement, clock tree and global route, as the flow's
# settings hold them.
config_margin = $(or $(shell sed -n 's/^export RECIFE_SETUP_MARGIN_$(1) *= *//p' $(ROOT)/flow/config.mk),$(error flow/config.mk sets no RECIFE_SETUP_MARGIN_$(1)))
RECIFE_SETUP_MARGIN_SYNTH ?= $(call config_margin,SYNTH)
RECIFE_SETUP_MARGIN_PLACE ?= $(call config_margin,PLACE)
RECIFE_SETUP_MARGIN_CTS ?= $(call config_margin,CTS)
RECIFE_SETUP_MARGIN_GRT ?= $(call config_margin,GRT)
STAGE_MARGINS = $(RECIFE_SETUP_MARGIN_SYNTH) $(RECIFE_SETUP_MARGIN_PLACE) $(RECIFE_SETUP_MARGIN_CTS) $(RECIFE_SETUP_MARGIN_GRT)

# stage databases
STAGE_ODBS = synth:1_synth.odb place:3_place.odb cts:4_cts.odb grt:5_1_grt.odb
STAGE_TARGETS = $(addprefix stage-,synth place cts grt)

# These checks run beside the flow on their own three cores.
CORRELATION_CORES ?= 3
CORRELATION_CPUS ?= 12-14
rc-fit rc-correlation stage-margins $(STAGE_TARGETS) correlation-faults: NUM_CORES = $(CORRELATION_CORES)
rc-fit rc-correlation stage-margins $(STAGE_TARGETS) correlation-faults: FLOW_CPUS = $(CORRELATION_CPUS)

correlation_run = $(ORFS) run LOG_DIR=$(1) RECIFE_RC_DIR=$(1) RECIFE_FUNC_SDC=$(CORRELATION_SDC)
CORRELATION_RUN = $(call correlation_run,$(CORRELATION_DIR))

# A miss (exit 1) of a check with a row in tb/pending is open, not failed. An input error (exit 2)
# fails with or without a row, and a check that passes fails while its row stands.
judge_pending = status=$$?; \
  if grep -q '^$(1)[[:space:]]' $(ROOT)/tb/pending; then \
    if [ $$status -eq 1 ]; then echo "$(1): OPEN, listed in tb/pending"; exit 0; fi; \
    if [ $$status -eq 0 ]; then echo "$(1): passed, but tb/pending still lists it"; exit 1; fi; \
  fi; exit $$status

.PHONY: rc-fit signoff-routed rc-correlation stage-margins $(STAGE_TARGETS) correlation-faults

# Fit the layer RC to the nominal extraction of the routed block, made as sign-off makes it.
# setRC.tcl then scales the capacitance for each corner, as sign-off scales its extraction.
rc-fit:
	$(CORRELATION_RUN) RUN_SCRIPT=$(ROOT)/scripts/fit_layer_rc.tcl RUN_LOG_NAME_STEM=rc_fit_probe \
	  RECIFE_FIT_STEP=probe RECIFE_GRT_ODB=$(GRT_ODB)
	rm -f $(CORRELATION_DIR)/routed.spef
	$(CORRELATION_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/extract.tcl RUN_LOG_NAME_STEM=rc_fit_extract \
	  RECIFE_EXTRACT_ODB=$(ROUTED_ODB) RECIFE_EXTRACT_SPEF=$(CORRELATION_DIR)/routed.spef RECIFE_RCX_RULES=$(RCX_RULES)
	$(CORRELATION_RUN) RUN_SCRIPT=$(ROOT)/scripts/fit_layer_rc.tcl RUN_LOG_NAME_STEM=rc_fit \
	  RECIFE_FIT_STEP=fit RECIFE_ODB=$(ROUTED_ODB) RECIFE_GRT_ODB=$(GRT_ODB) RECIFE_RCX_RULES=$(RCX_RULES) \
	  RECIFE_LAYER_RC=$(LAYER_RC)

# Each stage's slack as the flow estimates it at the slow scene; make -j3 runs the stages side
# by side. The global route stage also writes its SPEF.
$(STAGE_TARGETS): stage-%:
	$(CORRELATION_RUN) RUN_SCRIPT=$(ROOT)/scripts/stage_margins.tcl RUN_LOG_NAME_STEM=stage_$* RECIFE_STAGE=$* \
	  RECIFE_STAGE_ODB=$(FLOW_RESULTS)/$(patsubst $*:%,%,$(filter $*:%,$(STAGE_ODBS))) \
	  RECIFE_MARGIN=$(RECIFE_SETUP_MARGIN_$(shell echo $* | tr a-z A-Z))

# Sign-off's timing of the routed database alone. Its slack may miss, since the post-route repair
# comes after it, so the verdict FAIL (exit 1) is taken and the figures are read; exit 2 is an
# unreadable configuration.
signoff-routed:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only parasitics,slack -j $(SIGNOFF_CORES) \
	  --out $(CORRELATION_SIGNOFF_DIR) || [ $$? -eq 1 ]

# global route estimate against sign-off's extraction of the routed database
rc-correlation: stage-grt signoff-routed
	python3 scripts/rc_correlation.py --estimate $(CORRELATION_DIR)/stage_grt.txt --spef $(CORRELATION_SPEF) \
	  $(CORRELATION_FIGURES) --out $(CORRELATION_DIR)/correlation.txt; $(call judge_pending,rc_correlation)

# each stage's slack after its margin against sign-off
stage-margins: $(STAGE_TARGETS)
	python3 scripts/stage_margins.py --dir $(CORRELATION_DIR) $(SIGNOFF_FIGURES) --margins $(STAGE_MARGINS); \
	  $(call judge_pending,stage_margins)

# Each check must fail on its fault case. The capacitance fault estimates the global route with
# the stock RC at twice its capacitance in place of setRC.tcl. The repaired-database fault names the
# post-route repair's database beside the routed database's report, and the unextracted fault marks
# that report's parasitics check failed. The stage margins faults read the stage records of this
# run's own stage targets.
correlation-faults: $(STAGE_TARGETS)
	rm -rf $(CORRELATION_FAULT_DIR)
	mkdir -p $(CORRELATION_FAULT_DIR)
	! python3 scripts/fit_layer_rc.py --extracted tests/cases/rc_fault_no_units.txt \
	  --probes $(foreach layer,1 2 3 4 5,$(CORRELATION_DIR)/probe_Metal$(layer).spef) \
	  --placement $(CORRELATION_DIR)/placement_probe.spef --clock-nets $(CORRELATION_DIR)/clock_nets.txt \
	  --stock $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --source fault --out $(CORRELATION_FAULT_DIR)/layer_rc.tcl \
	  > $(CORRELATION_FAULT_DIR)/fit.log 2>&1
	grep "FAIL .*no \*C_UNIT or \*R_UNIT" $(CORRELATION_FAULT_DIR)/fit.log
	! $(call correlation_run,$(CORRELATION_FAULT_DIR)) RUN_SCRIPT=$(ROOT)/scripts/fit_layer_rc.tcl RUN_LOG_NAME_STEM=rc_fit_unrouted \
	  RECIFE_FIT_STEP=fit RECIFE_ODB=$(GRT_ODB) RECIFE_GRT_ODB=$(GRT_ODB) RECIFE_RCX_RULES=$(RCX_RULES) \
	  RECIFE_LAYER_RC=$(CORRELATION_FAULT_DIR)/layer_rc.tcl > $(CORRELATION_FAULT_DIR)/fit_unrouted.log 2>&1
	grep "FAIL .* has no detailed routes" $(CORRELATION_FAULT_DIR)/fit_unrouted.log
	! $(call correlation_run,$(CORRELATION_FAULT_DIR)) RUN_SCRIPT=$(ROOT)/scripts/stage_margins.tcl RUN_LOG_NAME_STEM=stage_unclocked \
	  RECIFE_FUNC_SDC=$(ROOT)/tests/cases/stage_unclocked.sdc RECIFE_STAGE=place \
	  RECIFE_STAGE_ODB=$(FLOW_RESULTS)/3_place.odb > $(CORRELATION_FAULT_DIR)/stage.log 2>&1
	grep "FAIL unparsed" $(CORRELATION_FAULT_DIR)/stage.log
	$(call correlation_run,$(CORRELATION_FAULT_DIR)) RUN_SCRIPT=$(ROOT)/scripts/stage_margins.tcl RUN_LOG_NAME_STEM=stage_grt \
	  RECIFE_SET_RC=$(ROOT)/tests/cases/rc_fault_layer_rc.tcl RECIFE_STAGE=grt RECIFE_STAGE_ODB=$(GRT_ODB) \
	  > $(CORRELATION_FAULT_DIR)/stage_grt.log 2>&1
	! python3 scripts/rc_correlation.py --estimate $(CORRELATION_FAULT_DIR)/stage_grt.txt --spef $(CORRELATION_SPEF) \
	  $(CORRELATION_FIGURES) --out $(CORRELATION_FAULT_DIR)/correlation.txt > $(CORRELATION_FAULT_DIR)/correlation.log 2>&1
	grep "CHECK wire_cap: FAIL" $(CORRELATION_FAULT_DIR)/correlation.log
	! python3 scripts/rc_correlation.py --estimate $(CORRELATION_FAULT_DIR)/stage_grt.txt \
	  --spef tests/cases/rc_fault_no_units.txt $(CORRELATION_FIGURES) --out $(CORRELATION_FAULT_DIR)/correlation_units.txt \
	  > $(CORRELATION_FAULT_DIR)/correlation_units.log 2>&1
	grep "FAIL .*no \*C_UNIT ahead of the nets" $(CORRELATION_FAULT_DIR)/correlation_units.log
	! python3 scripts/rc_correlation.py --estimate $(CORRELATION_FAULT_DIR)/stage_grt.txt --spef $(CORRELATION_SPEF) \
	  $(CORRELATION_FIGURES) --key setup_slack_func_missing_ns --out $(CORRELATION_FAULT_DIR)/correlation_key.txt \
	  > $(CORRELATION_FAULT_DIR)/correlation_key.log 2>&1
	grep "FAIL .* has no figure setup_slack_func_missing_ns" $(CORRELATION_FAULT_DIR)/correlation_key.log
	! python3 scripts/rc_correlation.py --estimate $(CORRELATION_DIR)/stage_grt.txt --spef $(CORRELATION_SPEF) \
	  $(CORRELATION_FIGURES) --routed $(CORRELATION_FINAL_ODB) --out $(CORRELATION_FAULT_DIR)/correlation_repaired.txt \
	  > $(CORRELATION_FAULT_DIR)/correlation_repaired.log 2>&1
	grep "FAIL .* did not read $(CORRELATION_FINAL_ODB)" $(CORRELATION_FAULT_DIR)/correlation_repaired.log
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['checks']['parasitics']['status'] = 'fail'; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(CORRELATION_SIGNOFF_DIR)/report.json $(CORRELATION_FAULT_DIR)/report_unextracted.json
	! python3 scripts/rc_correlation.py --estimate $(CORRELATION_DIR)/stage_grt.txt --spef $(CORRELATION_SPEF) \
	  $(CORRELATION_FIGURES) --report $(CORRELATION_FAULT_DIR)/report_unextracted.json \
	  --out $(CORRELATION_FAULT_DIR)/correlation_unextracted.txt > $(CORRELATION_FAULT_DIR)/correlation_unextracted.log 2>&1
	grep "FAIL .*parasitics check is fail" $(CORRELATION_FAULT_DIR)/correlation_unextracted.log
	! python3 scripts/stage_margins.py --dir $(CORRELATION_DIR) $(SIGNOFF_FIGURES) \
	  --margins $$(grep -v '^#' tests/cases/stage_margins_fault.txt) > $(CORRELATION_FAULT_DIR)/margins.log 2>&1
	grep "CHECK margin_.*: FAIL" $(CORRELATION_FAULT_DIR)/margins.log
	! python3 scripts/stage_margins.py --dir $(CORRELATION_DIR) $(SIGNOFF_FIGURES) --final $(GRT_ODB) \
	  --margins $(STAGE_MARGINS) > $(CORRELATION_FAULT_DIR)/margins_final.log 2>&1
	grep "FAIL .* did not read $(GRT_ODB)" $(CORRELATION_FAULT_DIR)/margins_final.log
	@echo "correlation-faults: every fault caught"

# Net-by-net global route against sign-off's extraction at the slow corner, whose SPEF is the
# nominal extraction with its capacitance unit scaled by 1.12.
NET_CORRELATION_DIR ?= $(BUILD)/net_correlation/slow
NET_FAULT_DIR = $(BUILD)/net_correlation/fault
NET_ROUTED_ODB ?= $(CORRELATION_ROUTED_ODB)
NET_SPEF ?= $(CORRELATION_SPEF)
NET_CAP_SCALE ?= 1.12
NET_PATHS ?= 200
net_correlation_run = $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/net_correlation.tcl LOG_DIR=$(1) RECIFE_NET_DIR=$(1) \
  RECIFE_PATH_COUNT=$(NET_PATHS) RECIFE_SRAM_BAND_UM=20 RECIFE_UNMATCHED_LIMIT_PCT=1
net-correlation net-correlation-fault: NUM_CORES = $(CORRELATION_CORES)
net-correlation net-correlation-fault: FLOW_CPUS = $(CORRELATION_CPUS)

.PHONY: net-correlation net-correlation-fault

# worst paths net by net
net-correlation:
	$(call net_correlation_run,$(NET_CORRELATION_DIR)) RUN_LOG_NAME_STEM=net_extracted RECIFE_NET_STEP=extracted \
	  RECIFE_FUNC_SDC=$(CORRELATION_SDC) RECIFE_ROUTED_ODB=$(NET_ROUTED_ODB) RECIFE_SPEF=$(NET_SPEF)
	$(call net_correlation_run,$(NET_CORRELATION_DIR)) RUN_LOG_NAME_STEM=net_estimate RECIFE_NET_STEP=estimate \
	  RECIFE_FUNC_SDC=$(CORRELATION_SDC) RECIFE_GRT_ODB=$(GRT_ODB) RECIFE_LAYER_RC=$(LAYER_RC) RECIFE_CAP_SCALE=$(NET_CAP_SCALE)

# The renamed-nets case starts from the paths of a passing run.
$(NET_CORRELATION_DIR)/extracted_paths.txt $(NET_CORRELATION_DIR)/routed_nets.txt:
	$(MAKE) net-correlation

# The net check must fail without its SPEF, without a clock and on renamed nets. The renamed
# copy keeps the original's time, so that only the names differ.
net-correlation-fault: $(NET_CORRELATION_DIR)/extracted_paths.txt $(NET_CORRELATION_DIR)/routed_nets.txt
	rm -rf $(NET_FAULT_DIR)
	mkdir -p $(NET_FAULT_DIR)
	! $(call net_correlation_run,$(NET_FAULT_DIR)/spef) RUN_LOG_NAME_STEM=net_extracted RECIFE_NET_STEP=extracted \
	  RECIFE_FUNC_SDC=$(CORRELATION_SDC) RECIFE_ROUTED_ODB=$(NET_ROUTED_ODB) RECIFE_SPEF=$(NET_FAULT_DIR)/missing.spef \
	  > $(NET_FAULT_DIR)/spef.log 2>&1
	grep "FAIL .*missing.spef not found" $(NET_FAULT_DIR)/spef.log
	! $(call net_correlation_run,$(NET_FAULT_DIR)/unclocked) RUN_LOG_NAME_STEM=net_extracted RECIFE_NET_STEP=extracted \
	  RECIFE_FUNC_SDC=$(ROOT)/tests/cases/stage_unclocked.sdc RECIFE_ROUTED_ODB=$(NET_ROUTED_ODB) RECIFE_SPEF=$(NET_SPEF) \
	  > $(NET_FAULT_DIR)/unclocked.log 2>&1
	grep "FAIL no setup paths" $(NET_FAULT_DIR)/unclocked.log
	mkdir -p $(NET_FAULT_DIR)/renamed
	cp $(NET_CORRELATION_DIR)/extracted_paths.txt $(NET_CORRELATION_DIR)/routed_nets.txt $(NET_FAULT_DIR)/renamed/
	RECIFE_ODB_IN=$(GRT_ODB) RECIFE_ODB_OUT=$(NET_FAULT_DIR)/renamed.odb RECIFE_PATHS=$(NET_FAULT_DIR)/renamed/extracted_paths.txt \
	  taskset -c $(CORRELATION_CPUS) openroad -no_init -no_splash -threads 1 -exit tests/cases/net_correlation_fault.tcl
	touch -r $(GRT_ODB) $(NET_FAULT_DIR)/renamed.odb
	! $(call net_correlation_run,$(NET_FAULT_DIR)/renamed) RUN_LOG_NAME_STEM=net_estimate RECIFE_NET_STEP=estimate \
	  RECIFE_FUNC_SDC=$(CORRELATION_SDC) RECIFE_GRT_ODB=$(NET_FAULT_DIR)/renamed.odb RECIFE_LAYER_RC=$(LAYER_RC) \
	  RECIFE_CAP_SCALE=$(NET_CAP_SCALE) > $(NET_FAULT_DIR)/renamed.log 2>&1
	grep "FAIL .*path nets are not in" $(NET_FAULT_DIR)/renamed.log
	@echo "net-correlation-fault: every fault caught"
