# Project checks beside sign-off
OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OWN_VARIANT ?= $(or $(ECO_VARIANT),final)
OWN_RESULTS ?= $(OWN_ROOT)/build/flow/results/ihp-sg13g2/recife_sme/$(OWN_VARIANT)
OWN_MAIN ?= $(or $(FLOW_VARIANT),base)
OWN_MAIN_RESULTS ?= $(OWN_ROOT)/build/flow/results/ihp-sg13g2/recife_sme/$(OWN_MAIN)
OWN_REPORTS ?= $(OWN_ROOT)/build/flow/reports/ihp-sg13g2/recife_sme/$(OWN_MAIN)
OWN_SIGNOFF ?= $(OWN_ROOT)/build/signoff_full
OWN_OUT ?= $(OWN_ROOT)/build/own_checks
OWN_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# inputs
OWN_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_GDS ?= $(OWN_RESULTS)/6_final.gds
OWN_CTS_ODB ?= $(OWN_MAIN_RESULTS)/4_cts.odb
OWN_CHAINS ?= $(OWN_REPORTS)/3_scan_chains.txt
OWN_DEF ?= $(firstword $(wildcard $(OWN_SIGNOFF)/layout/final.def) $(OWN_RESULTS)/6_final.def)
OWN_CURRENTS ?= $(OWN_SIGNOFF)/ir/VDD.current.csv $(OWN_SIGNOFF)/ir/VSS.current.csv
OWN_IDLE_SPEF ?= $(OWN_SIGNOFF)/parasitics/typ_1p20V_25C.spef

.PHONY: own-checks scan-shift idle-power clock-slew tm2-spacing current-density spare-check
OWN_FAULTS = scan-shift-fault idle-power-fault clock-slew-fault tm2-spacing-fault current-density-fault spare-check-fault
.PHONY: own-checks-faults $(OWN_FAULTS)

# every own check
own-checks: scan-shift idle-power clock-slew tm2-spacing current-density spare-check

# scan shift through every chain of the final netlist
scan-shift: $(OWN_NETLIST) $(OWN_CHAINS)
	$(OWN_ROOT)/scripts/scan_shift.sh $(OWN_NETLIST) --report $(OWN_CHAINS) --out $(OWN_OUT)/scan_shift

# idle against full-load standard-cell power
idle-power: $(OWN_ODB)
	$(OWN_ROOT)/scripts/idle_power.sh $(OWN_ODB) $(if $(wildcard $(OWN_IDLE_SPEF)),--spef $(OWN_IDLE_SPEF)) --out $(OWN_OUT)/idle_power

# clock tree slew at each corner and mode
clock-slew: $(OWN_ODB)
	CLOCK_SLEW_ODB=$(OWN_ODB) CLOCK_SLEW_SPEF=$(OWN_SIGNOFF)/parasitics CLOCK_SLEW_OUT=$(OWN_OUT)/clock_slew \
	  openroad -no_init -no_splash -exit $(OWN_ROOT)/scripts/clock_slew.tcl

# TopMetal2 wide-line spacing on the GDS
tm2-spacing: $(OWN_GDS)
	$(OWN_PYTHON) $(OWN_ROOT)/scripts/tm2_spacing.py $(OWN_GDS)

# grid current density from the sign-off run's currents
current-density: $(OWN_CURRENTS) $(OWN_DEF)
	python3 $(OWN_ROOT)/scripts/current_density.py $(OWN_CURRENTS) --def $(OWN_DEF)

# spare cell groups and revision ties on the final layout
spare-check: $(OWN_ODB)
	SPARE_CHECK_ODB=$(OWN_ODB) openroad -no_init -no_splash -exit $(OWN_ROOT)/scripts/spare_check.tcl

# Each check must fail on its fault case.
own-checks-faults: $(OWN_FAULTS)

# one scan flop held in reset
scan-shift-fault: $(OWN_NETLIST)
	mkdir -p $(OWN_OUT)/scan_shift_fault
	python3 $(OWN_ROOT)/tests/cases/scan_fault.py $(OWN_NETLIST) $(OWN_OUT)/scan_shift_fault/faulty.v
	! $(OWN_ROOT)/scripts/scan_shift.sh $(OWN_OUT)/scan_shift_fault/faulty.v --out $(OWN_OUT)/scan_shift_fault \
	  > $(OWN_OUT)/scan_shift_fault/check.log 2>&1
	grep -q "^SCAN FAIL" $(OWN_OUT)/scan_shift_fault/check.log
	@echo "scan_shift: fault caught"

# idle window over the full load
idle-power-fault: $(OWN_ODB)
	! $(OWN_ROOT)/scripts/idle_power.sh $(OWN_ODB) --windows $(OWN_ROOT)/tests/cases/idle_power_fault.figures \
	  --out $(OWN_OUT)/idle_power_fault > $(OWN_OUT)/idle_power_fault.log 2>&1
	grep -q "idle standard-cell power is" $(OWN_OUT)/idle_power_fault.log
	@echo "idle_power: fault caught"

# clock tree of the weakest buffers
clock-slew-fault: $(OWN_CTS_ODB)
	mkdir -p $(OWN_OUT)/clock_slew_fault
	CLOCK_SLEW_ODB_IN=$(OWN_CTS_ODB) CLOCK_SLEW_ODB_OUT=$(OWN_OUT)/clock_slew_fault/weak_tree.odb \
	  openroad -no_init -no_splash -exit $(OWN_ROOT)/tests/cases/clock_slew_fault.tcl
	! env CLOCK_SLEW_ODB=$(OWN_OUT)/clock_slew_fault/weak_tree.odb CLOCK_SLEW_SPEF=$(OWN_OUT)/clock_slew_fault \
	  CLOCK_SLEW_OUT=$(OWN_OUT)/clock_slew_fault openroad -no_init -no_splash -exit $(OWN_ROOT)/scripts/clock_slew.tcl \
	  > $(OWN_OUT)/clock_slew_fault/check.log 2>&1
	grep -q "pins over" $(OWN_OUT)/clock_slew_fault/check.log
	@echo "clock_slew: fault caught"

# one TopMetal2 spacing violation
tm2-spacing-fault:
	mkdir -p $(OWN_OUT)
	$(OWN_PYTHON) $(OWN_ROOT)/tests/cases/tm2_fault.py $(OWN_OUT)/tm2_fault.gds
	! $(OWN_PYTHON) $(OWN_ROOT)/scripts/tm2_spacing.py $(OWN_OUT)/tm2_fault.gds > $(OWN_OUT)/tm2_fault.log 2>&1
	grep -q "FAIL 1 TM2.bR violations" $(OWN_OUT)/tm2_fault.log
	@echo "tm2_spacing: fault caught"

# two grid segments over their limit
current-density-fault:
	mkdir -p $(OWN_OUT)
	! python3 $(OWN_ROOT)/scripts/current_density.py $(OWN_ROOT)/tests/cases/current_density_fault/VDD.current.csv \
	  --def $(OWN_ROOT)/tests/cases/current_density_fault/grid.def > $(OWN_OUT)/current_density_fault.log 2>&1
	grep -q "2 segments over their limit" $(OWN_OUT)/current_density_fault.log
	@echo "current_density: fault caught"

# one spare group removed, and one revision tie cell removed
spare-check-fault: $(OWN_ODB)
	mkdir -p $(OWN_OUT)/spare_check_fault
	for fault in group:groups revision:revision_pairs; do \
	  name=$${fault%%:*}; check=$${fault##*:}; \
	  SPARE_FAULT=$$name SPARE_FAULT_ODB_IN=$(OWN_ODB) SPARE_FAULT_ODB_OUT=$(OWN_OUT)/spare_check_fault/$$name.odb \
	    openroad -no_init -no_splash -exit $(OWN_ROOT)/tests/cases/spare_fault.tcl || exit 1; \
	  ! env SPARE_CHECK_ODB=$(OWN_OUT)/spare_check_fault/$$name.odb openroad -no_init -no_splash -exit \
	    $(OWN_ROOT)/scripts/spare_check.tcl > $(OWN_OUT)/spare_check_fault/$$name.log 2>&1 || exit 1; \
	  grep -q "CHECK $$check: FAIL" $(OWN_OUT)/spare_check_fault/$$name.log || { echo "spare_check: $$name fault missed"; exit 1; }; \
	  echo "spare_check: $$name fault caught by $$check"; \
	done
