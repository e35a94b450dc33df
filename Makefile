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
THREADS ?= 8

.PHONY: all
all: synth

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
