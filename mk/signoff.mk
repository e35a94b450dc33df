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
# gate-level scan shift, memory BIST and unknown state on the final netlist, the final netlist
# proved equal to the RTL (equivalence), and the power of the sign-off run by unit and without traffic.
# A check that fails stops the run, unless signoff/pending lists its key (the first word of a
# row without a colon): that miss is printed and the rest goes on, and the run ends OPEN.
OWN_PENDING = $(shell awk '$$1 !~ /:/ && NF { print $$1 }' signoff/pending)

# $(1) make target, $(2) its key in signoff/pending
define own_check
	$(MAKE) --no-print-directory $(1) || { \
	  case " $(OWN_PENDING) " in *" $(2) "*) echo "OPEN $(2): failed and listed in signoff/pending";; *) exit 1;; esac; }
endef

signoff-checks:
	$(call own_check,check-clock-trunk,clock_trunk)
	$(call own_check,check-em,em)
	$(MAKE) --no-print-directory scan-sim mbist-sim x-check FLOW_VARIANT=$(SIGNOFF_VARIANT)
	$(call own_check,equiv-release,equiv_release)
	$(MAKE) --no-print-directory power-breakdown power-breakdown-bad
	$(MAKE) --no-print-directory power-idle
