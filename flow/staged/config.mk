# The staged flow: synthesis, floorplan and grid as in the base flow, whose
# settings it reads, and its own placement, clock tree and routing stages.
include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../config.mk
STAGED_DIR := $(FLOW_DIR)/staged
