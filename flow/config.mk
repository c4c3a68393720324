FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = ddc_rx
export DESIGN_NICKNAME = ddc_rx
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# DESIGN
K ?= 3
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = K $(K)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/constraints/ddc_rx.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# SRAM VIEWS
# Run-time copies made by flow/kit/sram_views.py: antenna gate area on the
# inputs, and no 0.04 ns pin transition limit.
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export KIT_VIEWS = $(WORK_HOME)/kit
export ADDITIONAL_LEFS = $(KIT_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM).gds

# CORNERS
# The SRAM has a typical view only, so the same copy serves both corners.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export PLATFORM_TCL = $(FLOW_DIR)/strict_sdc.tcl

# SYNTHESIS
# Kept hierarchy puts each unit's name in front of its cells (u_history/...),
# which a later ECO needs, and keeps equal pipeline registers of different
# lanes apart.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 13020

# Skipping Yosys's own generic ABC pass gave both the fewest cells and the
# fastest logic of the trials at K = 4 (43,700 cells against 46,300 stock).
# With that pass, the full-adder map chained the 48-bit accumulators of
# rfft16 into 21 ns ripple paths. ABC_AREA = 1 or an empty adder map met the
# period too, but with 45% to 135% more cells.
export SYNTH_ARGS = -noabc

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl
# Outline fixed from the synthesized area of the frozen RTL (506,740 um2 of
# cells and 2,276,308 um2 of SRAM at 45% of the core less the keep-out, 4:3),
# as flow/outline.tcl measures it.
export CORE_WIDTH = 3027.0
export CORE_HEIGHT = 2270.2
export UTILIZATION = 0.45
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/legal_check.tcl

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The gcell row along the south row's read edges holds the macros' top 0.8 um,
# so the global router sees no vertical capacity in it and leaves about 150
# overflows of at most 4 there. The detailed router is left to resolve them;
# the run record says whether it did.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# No repair on global-route parasitics. In cts-2 the stock step's repair
# buffers overflowed the incremental route (GRT-0232, then GRT-0116), and the
# same repair in the hook stopped at its first parasitics estimate (EST-0104).
# The slew and capacitance misses that global routing shows are left to a
# repair on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl

# SCAN
export SCAN_REPLACE_TCL = $(FLOW_DIR)/scan_replace.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
