# Recife-SME build
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD = $(ROOT)/build

# Flow settings. The flow repeats a layout exactly only at the same thread count, so the defaults
# are the seven threads that release 1.0 was built with. The flow's own make runs one job at a time,
# also under make -j, since its stages are not written for parallel jobs.
NUM_CORES ?= 7
FLOW_CPUS ?= 0-6
FLOW_VARIANT ?= base
FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/recife_sme/$(FLOW_VARIANT)
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=$(FLOW_VARIANT)

# databases the checks read
PLACED_ODB ?= $(FLOW_RESULTS)/3_5_place_dp.odb
GLOBAL_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
POWER_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
# The signed-off database: the post-route repair variant. The variant is set here, since rules
# below expand FINAL_ODB in their prerequisites as make reads them.
ECO_VARIANT ?= final
FINAL_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/recife_sme/$(ECO_VARIANT)/6_final.odb

.PHONY: platform synth floorplan place cts route gds eco clock-report clock-lead clock-balance-fault buffer-need power-sources flow-ci flow-ci-faults check-floorplan check-floorplan-faults timing-place layout-image layout-image-routed clean-flow

# run-time platform
platform:
	python3 scripts/make_platform.py --out $(BUILD)/platform/ihp-sg13g2

# flow stages
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

cts: platform
	$(ORFS) cts

route: platform
	$(ORFS) route

gds: platform
	$(ORFS) finish

# skew, insertion and macro lead at each corner, one session each
clock-report:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    RECIFE_ODB=$(CLOCK_ODB) RECIFE_CORNER=$$corner || exit 1; \
	done

# The same on the signed-off layout, with sign-off's parasitics of each corner, plus the branch
# balance of clk. Both corners run before the target fails, so that each prints its figures.
LEAD_ODB ?= $(FINAL_ODB)
LEAD_SPEF ?= $(BUILD)/signoff_full/parasitics
clock-lead:
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_lead_slow \
	  RECIFE_ODB=$(LEAD_ODB) RECIFE_CORNER=slow RECIFE_PARASITICS=spef RECIFE_SPEF=$(LEAD_SPEF)/slow_1p08V_125C.spef || status=1; \
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_lead_fast \
	  RECIFE_ODB=$(LEAD_ODB) RECIFE_CORNER=fast RECIFE_PARASITICS=spef RECIFE_SPEF=$(LEAD_SPEF)/fast_1p32V_m40C.spef || status=1; \
	exit $$status

# Repair buffers binned by sign-off's setup slack through them, at the slow corner
buffer-need:
	mkdir -p $(BUILD)/buffer_need
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/buffer_need.tcl RUN_LOG_NAME_STEM=buffer_need \
	  RECIFE_ODB=$(LEAD_ODB) RECIFE_SPEF=$(LEAD_SPEF)/slow_1p08V_125C.spef RECIFE_OUT=$(BUILD)/buffer_need/bins.txt \
	  RECIFE_SDC=$(ROOT)/flow/sdc/recife_sme_func.sdc

# The balance check must fail on an unbalanced tree. The layout is by default the signed-off one with
# every clock tree buffer swapped for sg13g2_buf_1 (the clock slew fault case), timed at the slow
# corner with sign-off's parasitics, which still fit since no net changes.
BALANCE_FAULT_DIR = $(BUILD)/clock_balance_fault
BALANCE_FAULT_ODB ?= $(BALANCE_FAULT_DIR)/weak_tree.odb
BALANCE_FAULT_SPEF ?= $(LEAD_SPEF)/slow_1p08V_125C.spef
$(BALANCE_FAULT_DIR)/weak_tree.odb: $(LEAD_ODB)
	mkdir -p $(BALANCE_FAULT_DIR)
	CLOCK_SLEW_ODB_IN=$(LEAD_ODB) CLOCK_SLEW_ODB_OUT=$@ \
	  taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -threads 1 -exit tests/cases/clock_slew_fault.tcl

clock-balance-fault: $(BALANCE_FAULT_ODB)
	mkdir -p $(BALANCE_FAULT_DIR)
	! $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_balance_fault \
	  RECIFE_ODB=$(BALANCE_FAULT_ODB) RECIFE_CORNER=slow RECIFE_PARASITICS=spef RECIFE_SPEF=$(BALANCE_FAULT_SPEF) \
	  > $(BALANCE_FAULT_DIR)/check.log 2>&1
	grep "CHECK branch_balance: FAIL" $(BALANCE_FAULT_DIR)/check.log
	@echo "clock_balance: fault caught"

# CI: through global placement, then the flow's own checks
flow-ci: platform
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks RECIFE_ODB=$(GLOBAL_ODB)

# each CI check must fail on its fault case
flow-ci-faults: platform
	flow/scripts/ci_faults.sh $(GLOBAL_ODB) $(BUILD)/ci_faults $(ORFS)

# floorplan checks on the placed database
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan RECIFE_ODB=$(PLACED_ODB)

# the floorplan check must fail on a damaged copy of the placed database
check-floorplan-faults:
	mkdir -p $(BUILD)/floorplan_faults
	RECIFE_ODB_IN=$(PLACED_ODB) RECIFE_ODB_OUT=$(BUILD)/floorplan_faults/damaged.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_fault.tcl
	! $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_faults \
	  RECIFE_ODB=$(BUILD)/floorplan_faults/damaged.odb > $(BUILD)/floorplan_faults/check.log 2>&1
	grep "CHECK" $(BUILD)/floorplan_faults/check.log
	for check in macro_fft_delay32 ports chains keepouts read_registers; do \
	  grep -q "CHECK $$check: FAIL" $(BUILD)/floorplan_faults/check.log || { echo "fault missed by $$check"; exit 1; }; \
	done
	@echo "check_floorplan: every fault caught"

# placed timing by unit and of the SRAM paths at the slow corner
timing-place:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/unit_timing.tcl RUN_LOG_NAME_STEM=unit_timing RECIFE_ODB=$(PLACED_ODB)

# small picture of the placed design
layout-image:
	RECIFE_ODB=$(PLACED_ODB) RECIFE_IMAGE=$(BUILD)/layout_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/layout_image.tcl

# small picture of the routed design, with the upper signal layers
layout-image-routed:
	RECIFE_ODB=$(FINAL_ODB) RECIFE_IMAGE=$(BUILD)/layout_routed.png RECIFE_LAYERS="Metal5 TopMetal1" RECIFE_PIXELS=480 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/scripts/layout_image.tcl

# IR feed points in the sign-off configuration, from the grid's TopMetal1 pins
power-sources:
	RECIFE_ODB=$(POWER_ODB) RECIFE_TOML=signoff/recife_sme.common.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Post-route repair on extracted parasitics, into a variant of its own that sign-off reads
ECO_FROM ?= $(FLOW_RESULTS)/6_final.odb
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/recife_sme/$(ECO_VARIANT)
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
eco: platform
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(ROOT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  RECIFE_ODB=$(ECO_FROM) RECIFE_RCX_RULES=$(RCX_RULES)
	$(ORFS) do-6_report FLOW_VARIANT=$(ECO_VARIANT)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) do-gds FLOW_VARIANT=$(ECO_VARIANT)

# any ORFS target or step, as orfs-TARGET
orfs-%: platform
	$(ORFS) $*

# remove the flow's products
clean-flow:
	rm -rf $(FLOW_WORK)

# verification, own checks and correlation targets
include $(sort $(wildcard $(ROOT)/mk/*.mk))
