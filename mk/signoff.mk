# Every stage from a clean checkout to GDS, then the sign-off run, the project's own checks and
# the hand-off views
SIGNOFF_VARIANT = route
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run signoff-checks

signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place FLOW_VARIANT=$(SIGNOFF_VARIANT)
	$(MAKE) --no-print-directory finish picture FLOW_VARIANT=$(SIGNOFF_VARIANT)
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory signoff-checks
	$(MAKE) --no-print-directory handoff-variant FLOW_VARIANT=$(SIGNOFF_VARIANT)

signoff-run:
	signoff run signoff/roller_fqm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The checks that the sign-off command does not make: clock trunk, electromigration,
# gate-level scan shift, memory BIST and unknown state on the final netlist, the function of
# release 1.1.1 held (equivalence), and the power of the sign-off run by unit and without traffic.
signoff-checks:
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory scan-sim mbist-sim x-check FLOW_VARIANT=$(SIGNOFF_VARIANT)
	$(MAKE) --no-print-directory equiv-release
	$(MAKE) --no-print-directory power-breakdown power-breakdown-bad
	$(MAKE) --no-print-directory power-idle
