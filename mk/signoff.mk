# Recife-SME full sign-off from a clean checkout

SIGNOFF_CONFIG_135 = signoff/recife_sme.toml
SIGNOFF_STEPS = signoff-run own-checks clock-lead rc-correlation stage-margins views views-check pin-table-check
SIGNOFF_STEPS_135 = signoff-run-135 xcheck whitener-regression

.PHONY: signoff signoff-lines signoff-steps signoff-run signoff-run-135

# Every stage to GDS and the post-route stage, then two lines of steps side by side on the one
# layout: the 150 MHz grade's sign-off with the project's own checks, and the 135 MHz grade's
# sign-off with the checks of the RTL alone. Each line runs on past a failing step and lists it; each prefixes its output with its grade.
signoff: $(BUILD)
	$(MAKE) gds
	$(MAKE) eco
	$(MAKE) --no-print-directory signoff-lines

# the two lines alone, on the layout as built
signoff-lines:
	@rm -f $(BUILD)/signoff_150.status $(BUILD)/signoff_135.status
	@{ $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS)"; echo $$? > $(BUILD)/signoff_150.status; } 2>&1 \
	  | sed -u 's/^/150: /' & \
	{ $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS_135)"; echo $$? > $(BUILD)/signoff_135.status; } 2>&1 \
	  | sed -u 's/^/135: /' & \
	wait; \
	if [ "$$(cat $(BUILD)/signoff_150.status)" = 0 ] && [ "$$(cat $(BUILD)/signoff_135.status)" = 0 ]; then \
	  echo "signoff: every step passed"; \
	else \
	  echo "signoff: failed, see the lines above that start 150: signoff: failed or 135: signoff: failed"; exit 1; \
	fi

# one line of steps, in order
signoff-steps:
	@failed=""; \
	for step in $(STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The sign-off command on the final layout, every check, both modes: 150 MHz grade. After a change
# that moves the main figures, SIGNOFF_RECORD=--record renews each grade's record.
SIGNOFF_RECORD ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_full

# the same layout against the 135 MHz grade's limits and constraints
signoff-run-135:
	signoff run $(SIGNOFF_CONFIG_135) $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_135
