# Recife-SME full sign-off from a clean checkout

SIGNOFF_STEPS = signoff-run own-checks clock-lead rc-correlation stage-margins xcheck whitener-regression views views-check

.PHONY: signoff signoff-steps signoff-run

# Every stage to GDS and the post-route stage, then two lines of steps side by side: sign-off and the
# project's own checks on release 1.1, and the release 1.2 ECO on that layout with the same checks on
# it. Each line runs on past a failing step and lists it; each prefixes its output with its release.
signoff: $(BUILD)
	$(MAKE) gds
	$(MAKE) eco
	@rm -f $(BUILD)/signoff_1_1.status $(BUILD)/signoff_1_2.status
	@{ $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS)"; echo $$? > $(BUILD)/signoff_1_1.status; } 2>&1 \
	  | sed -u 's/^/1.1: /' & \
	{ $(MAKE) --no-print-directory signoff-steps STEPS="window-build $(WINDOW_STEPS)"; echo $$? > $(BUILD)/signoff_1_2.status; } 2>&1 \
	  | sed -u 's/^/1.2: /' & \
	wait; \
	if [ "$$(cat $(BUILD)/signoff_1_1.status)" = 0 ] && [ "$$(cat $(BUILD)/signoff_1_2.status)" = 0 ]; then \
	  echo "signoff: every step passed"; \
	else \
	  echo "signoff: failed, see the lines above that start 1.1: signoff: failed or 1.2: signoff: failed"; exit 1; \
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

# the sign-off command on the final layout, every check, both modes
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_full
