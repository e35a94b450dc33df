# Tool commands
include $(sort $(filter-out tools/tools.mk,$(wildcard tools/*.mk)))
