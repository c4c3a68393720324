# The staged flow: synthesis, floorplan and grid as in the base flow, whose
# settings it reads, and its own placement, clock tree and routing stages.
include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../config.mk
STAGED_DIR := $(FLOW_DIR)/staged

# PLACEMENT
# Spare cells join after global placement, before the first repair.
export PRE_RESIZE_TCL = $(STAGED_DIR)/spares.tcl
# The classes that the post-route rounds of release 1.1 repaired, here where
# they arise: SRAM read-data drivers, repeaters across the macro rows,
# drivers for constant-held and wide-fanout nets.
export POST_RESIZE_TCL = $(STAGED_DIR)/place_repair.tcl
# Its repeaters across the macro rows crowded the gaps at global route
# (flow/staged/place_repair.tcl, CROSSING NETS); long nets are repaired on
# global-route parasitics instead.
export PLACE_REPAIR_CROSSING = 0

# ROUTING
# The base flow's layer adjustments, and the tree's rebalance on global-route
# parasitics (flow/staged/tree_rebalance.tcl), which the global-route stage
# calls between its repairs.
export PRE_GLOBAL_ROUTE_TCL = $(STAGED_DIR)/pre_global_route.tcl
