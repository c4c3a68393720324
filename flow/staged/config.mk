# The staged flow: synthesis, floorplan and grid as in the base flow, whose
# settings it reads, and its own placement, clock tree and routing stages.
include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../config.mk
STAGED_DIR := $(FLOW_DIR)/staged

# PLACEMENT
# Spare cells join after global placement, before the first repair.
export PRE_RESIZE_TCL = $(STAGED_DIR)/spares.tcl
