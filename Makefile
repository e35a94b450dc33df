# Roller-FQM build
#   make model      model checking of the table protocol (outside CI)
#   make sim        testbench runs on the RTL
#   make synth      synthesis
#   make place      layout through detailed placement
#   make ci         what CI runs
#   make signoff    every stage from a clean checkout to GDS, then the sign-off run

SHELL := /bin/bash
BUILD := build
TOP := roller_fqm
THREADS ?= 6

.PHONY: all
all: synth

# A stage reruns when the content of its inputs changes, not their dates,
# because the build folder outlives a fresh checkout. The stamp is rewritten
# only when the digest of the listed files differs.
# $(call content_stamp,STAMP,FILES)
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
