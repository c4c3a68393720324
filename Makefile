SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# The system Python, whose NumPy comes from the distribution.
PYTHON ?= /usr/bin/python3
K ?= 3

# FLOW
# Every stage runs in OpenROAD-flow-scripts with the project's config, the
# work area under build/flow and a pinned thread count. K = 4, the overlap
# not chosen, builds in a variant of its own.
WORK_HOME := $(CURDIR)/build/flow
VARIANT := $(if $(filter 3,$(K)),base,k$(K))
RESULTS := $(WORK_HOME)/results/sky130hd/ddc_rx/$(VARIANT)
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) K=$(K) NUM_CORES=$(NUM_CORES)
SRAM_VIEWS := $(WORK_HOME)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: synth floorplan place cts grt route final eco eco-steps ci-place images clock-image model cases test-model test-banks test-formal test-xcheck bench ci-signoff ci-early ci-floorplan ci-scan ci signoff signoff-run signoff-own

$(SRAM_VIEWS): flow/kit/sram_views.py
	$(PYTHON) flow/kit/sram_views.py $(WORK_HOME)/kit

synth: $(SRAM_VIEWS)
	$(ORFS) synth

floorplan: $(SRAM_VIEWS)
	$(ORFS) floorplan

place: $(SRAM_VIEWS)
	$(ORFS) place

cts: $(SRAM_VIEWS)
	$(ORFS) cts

grt: $(SRAM_VIEWS)
	$(ORFS) grt

route: $(SRAM_VIEWS)
	$(ORFS) route

final: $(SRAM_VIEWS)
	$(ORFS) finish

# STAGE STAMPS
# Each stage of the staged flow runs only when the content of its inputs
# changed (flow/stage.sh): the start database, the flow's scripts,
# constraints and configuration, and the stage's recipe text below. A build
# that stopped goes on from the last stage that ended; the stamp lies beside
# the stage's output.
STAGE_FILES := $(sort $(wildcard flow/*.tcl flow/*.mk flow/*.sh flow/constraints/*.sdc flow/kit/*.py))

# $(call stage,NAME,STAMP,OUTPUT,INPUTS,STALE): make NAME-steps unless
# STAMP matches; STALE are files of an earlier, stopped try, removed first.
# The line holds $(MAKE), so make -n runs it: a dry run must not stamp.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
define stage
	@if [ -n "$(DRY_RUN)" ]; then \
	  echo "$(1): dry run, $(2) neither read nor written"; \
	elif bash flow/stage.sh check $(2) $(1) $(3) $(4) $(STAGE_FILES); then \
	  echo "$(1): up to date, $(2) matches its inputs"; \
	else \
	  bash flow/stage.sh begin $(2) $(1) $(3) $(4) $(STAGE_FILES) && rm -f $(5) && \
	  $(MAKE) $(1)-steps && bash flow/stage.sh end $(2) $(1) $(3) $(4) $(STAGE_FILES); \
	fi
endef

# STAGED FLOW
# Revision A in named stages, in the variant staged with its own
# configuration and hooks (flow/staged/), each stage writing its database:
# placement with spare cells and early repair, the designed clock tree on
# the placed design, global route with repair on its parasitics, one
# detailed route; then, in the variant staged_eco, two post-route stages
# on extracted parasitics (the tree balanced and padded; hold, slew and
# setup), fill, final report and GDS. Each stage runs unless its content
# stamp matches.
STAGED_RESULTS := $(WORK_HOME)/results/sky130hd/ddc_rx/staged
STAGED_ECO_RESULTS := $(WORK_HOME)/results/sky130hd/ddc_rx/staged_eco
STAGED_CORES := 12
STAGED = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/staged/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=staged K=$(K) NUM_CORES=$(STAGED_CORES)
STAGED_ECO = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/staged/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=staged_eco K=$(K) NUM_CORES=$(STAGED_CORES)

# $(call eco_routes,MAKE,RESULTS,NAME,LOG_STEM[,FLAGS]): detailed route
# sessions.
define eco_routes
	for session in 1 2 3 4 5 6; do \
	  rm -f $(2)/$(3)_retry; \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(4)_$$session \
	    ECO_NAME=$(3) $(5) && break; \
	  test -f $(2)/$(3)_retry -a $$session -lt 6 || exit 1; \
	done
endef

STAGED_NAMES := gp place cts grt route eco1 eco2 eco3 eco4 eco5 eco6 finish
STAGED_OUTPUT_gp := $(STAGED_RESULTS)/3_3_place_gp.odb
STAGED_OUTPUT_place := $(STAGED_RESULTS)/3_place.odb
STAGED_OUTPUT_cts := $(STAGED_RESULTS)/4_cts.odb
STAGED_OUTPUT_grt := $(STAGED_RESULTS)/5_1_grt.odb
STAGED_OUTPUT_route := $(STAGED_RESULTS)/5_2_route.odb
STAGED_OUTPUT_eco1 := $(STAGED_ECO_RESULTS)/eco1_end.odb
STAGED_OUTPUT_eco2 := $(STAGED_ECO_RESULTS)/eco2_end.odb
STAGED_OUTPUT_eco3 := $(STAGED_ECO_RESULTS)/eco3_end.odb
STAGED_OUTPUT_eco4 := $(STAGED_ECO_RESULTS)/eco4_end.odb
STAGED_OUTPUT_eco5 := $(STAGED_ECO_RESULTS)/eco5_end.odb
STAGED_OUTPUT_eco6 := $(STAGED_ECO_RESULTS)/eco6_end.odb
STAGED_OUTPUT_finish := $(STAGED_ECO_RESULTS)/6_final.odb
STAGED_START_gp := $(STAGED_RESULTS)/2_floorplan.odb $(STAGED_RESULTS)/2_floorplan.sdc
STAGED_START_place := $(STAGED_RESULTS)/3_3_place_gp.odb
STAGED_START_cts := $(STAGED_RESULTS)/3_place.odb $(STAGED_RESULTS)/3_place.sdc
STAGED_START_grt := $(STAGED_RESULTS)/4_cts.odb $(STAGED_RESULTS)/4_cts.sdc
STAGED_START_route := $(STAGED_RESULTS)/5_1_grt.odb $(STAGED_RESULTS)/5_1_grt.sdc
STAGED_START_eco1 := $(STAGED_RESULTS)/5_2_route.odb $(STAGED_RESULTS)/5_1_grt.sdc
STAGED_START_eco2 := $(STAGED_ECO_RESULTS)/eco1_end.odb $(STAGED_ECO_RESULTS)/eco1_end.sdc
STAGED_START_eco3 := $(STAGED_ECO_RESULTS)/eco2_end.odb $(STAGED_ECO_RESULTS)/eco2_end.sdc
STAGED_START_eco4 := $(STAGED_ECO_RESULTS)/eco3_end.odb $(STAGED_ECO_RESULTS)/eco3_end.sdc
STAGED_START_eco5 := $(STAGED_ECO_RESULTS)/eco4_end.odb $(STAGED_ECO_RESULTS)/eco4_end.sdc
STAGED_START_eco6 := $(STAGED_ECO_RESULTS)/eco5_end.odb $(STAGED_ECO_RESULTS)/eco5_end.sdc
STAGED_START_finish := $(STAGED_ECO_RESULTS)/eco6_end.odb $(STAGED_ECO_RESULTS)/eco6_end.sdc
STAGED_FILES_place := flow/staged/spares.tcl flow/staged/place_repair.tcl
STAGED_FILES_cts := flow/staged/cts.tcl flow/staged/branches.tcl
STAGED_FILES_grt := flow/staged/global_route.tcl flow/staged/pre_global_route.tcl flow/staged/tree_rebalance.tcl \
  flow/staged/drive_repair.tcl
STAGED_FILES_eco1 := flow/staged/tree_pad.tcl flow/staged/clock_slew.tcl
STAGED_FILES_eco2 := flow/staged/eco_round.tcl
STAGED_FILES_eco3 := flow/staged/clock_slew.tcl flow/staged/eco_round.tcl
STAGED_FILES_eco4 := flow/staged/tree_pad.tcl flow/staged/eco_round.tcl
STAGED_FILES_eco5 := flow/staged/tree_tune.tcl
STAGED_FILES_eco6 := flow/staged/tree_tune.tcl

.PHONY: staged staged-synth $(STAGED_NAMES:%=staged-%) $(STAGED_NAMES:%=staged-%-steps)
.NOTPARALLEL: staged
staged: staged-synth $(STAGED_NAMES:%=staged-%)

staged-synth: $(SRAM_VIEWS)
	$(STAGED) synth floorplan

$(STAGED_NAMES:%=staged-%): staged-%:
	$(call stage,staged-$*,$(STAGED_OUTPUT_$*:.odb=.stamp),$(STAGED_OUTPUT_$*),$(STAGED_START_$*) $(STAGED_RESULTS)/1_2_yosys.v flow/staged/config.mk $(STAGED_FILES_$*))

staged-gp-steps:
	$(STAGED) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

staged-place-steps:
	$(STAGED) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

staged-cts-steps:
	$(STAGED) run RUN_SCRIPT=$(CURDIR)/flow/staged/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(STAGED) do-4_cts

staged-grt-steps:
	$(STAGED) run RUN_SCRIPT=$(CURDIR)/flow/staged/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

staged-route-steps:
	$(STAGED) do-5_2_route

# A stopped run's lists of nets that its route sessions gave up, and their
# checkpoints, would be read by the next run's sessions: they are removed
# first.
staged-eco1-steps:
	mkdir -p $(STAGED_ECO_RESULTS)
	rm -f $(STAGED_ECO_RESULTS)/eco1*_taken_up.txt $(STAGED_ECO_RESULTS)/eco1*_retry $(STAGED_ECO_RESULTS)/5_2_eco1*_routed.odb
	cp $(STAGED_RESULTS)/1_2_yosys.v $(STAGED_RESULTS)/1_2_yosys.sdc $(STAGED_ECO_RESULTS)/
	cp $(STAGED_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco1s_start.odb
	cp $(STAGED_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco1s_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco1s_extract \
	  ECO_NAME=eco1s ECO_START=eco1s_start
	rm -f $(STAGED_ECO_RESULTS)/5_2_eco1s_routed.odb
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/clock_slew.tcl RUN_LOG_NAME_STEM=5_6_eco1s_clock \
	  ECO_NAME=eco1s ECO_START=eco1s_start CLOCK_SLEW_SIGNALS=0 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco1s,5_6_eco1s_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco1_start.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco1_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco1_extract \
	  ECO_NAME=eco1 ECO_START=eco1_start
	rm -f $(STAGED_ECO_RESULTS)/5_2_eco1_routed.odb
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_eco1_build \
	  ECO_NAME=eco1 ECO_START=eco1_start CT_REBALANCE=1 CT_TRIM=1 CT_TRIM_MARGIN=0.15 CT_TRIM_PROMOTE=2 \
	  ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco1,5_6_eco1_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco1b_start.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco1b_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco1b_extract \
	  ECO_NAME=eco1b ECO_START=eco1b_start
	rm -f $(STAGED_ECO_RESULTS)/5_2_eco1b_routed.odb
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/tree_pad.tcl RUN_LOG_NAME_STEM=5_6_eco1b_pad \
	  ECO_NAME=eco1b ECO_START=eco1b_start ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco1b,5_6_eco1b_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco1_end.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco1_end.sdc

staged-eco2-steps:
	rm -f $(STAGED_ECO_RESULTS)/eco2*_taken_up.txt $(STAGED_ECO_RESULTS)/eco2*_retry $(STAGED_ECO_RESULTS)/5_2_eco2*_routed.odb
	cp $(STAGED_ECO_RESULTS)/eco1_end.odb $(STAGED_ECO_RESULTS)/eco2_start.odb
	cp $(STAGED_ECO_RESULTS)/eco1_end.sdc $(STAGED_ECO_RESULTS)/eco2_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco2_extract \
	  ECO_NAME=eco2 ECO_START=eco2_start
	rm -f $(STAGED_ECO_RESULTS)/5_2_eco2_routed.odb
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/eco_round.tcl RUN_LOG_NAME_STEM=5_6_eco2_repair \
	  ECO_NAME=eco2 ECO_START=eco2_start ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 \
	  ECO_REPEATER_DRIVERS=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco2,5_6_eco2_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco2_end.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco2_end.sdc

# The last repair stage: clock nets over 0.47 ns (flow/staged/clock_slew.tcl),
# then, on the extraction of that result, the repair stage's rules once more
# for the signal nets that its own edits and route left over the limit. With
# a 0.06 ns margin in place of 0.03 it took 87 cells in run staged-8, and
# sign-off then read up to 0.605 ns behind four of its own buf_2 repeaters.
staged-eco3-steps:
	rm -f $(STAGED_ECO_RESULTS)/eco3*_taken_up.txt $(STAGED_ECO_RESULTS)/eco3*_retry $(STAGED_ECO_RESULTS)/5_2_eco3*_routed.odb
	cp $(STAGED_ECO_RESULTS)/eco2_end.odb $(STAGED_ECO_RESULTS)/eco3_start.odb
	cp $(STAGED_ECO_RESULTS)/eco2_end.sdc $(STAGED_ECO_RESULTS)/eco3_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco3_extract \
	  ECO_NAME=eco3 ECO_START=eco3_start
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/clock_slew.tcl RUN_LOG_NAME_STEM=5_6_eco3_clock \
	  ECO_NAME=eco3 ECO_START=eco3_start ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco3,5_6_eco3_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco3b_start.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco3b_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco3b_extract \
	  ECO_NAME=eco3b ECO_START=eco3b_start
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/eco_round.tcl RUN_LOG_NAME_STEM=5_6_eco3b_repair \
	  ECO_NAME=eco3b ECO_START=eco3b_start ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 \
	  ECO_REPEATER_DRIVERS=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco3b,5_6_eco3b_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco3_end.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco3_end.sdc

# The tree's last pass: the last repair stage's clock buffers come after the
# tree was padded, so its extraction is padded again (flow/staged/tree_pad.tcl:
# padding on the latest pin's path made faster while that pin lies past
# 3.92 ns, then every node padded up to the latest pin less 0.05 ns), and the
# repair stage's rules run once more on the extraction of that result. In
# run staged-10 the last repair stage's clkbuf_16 on the south trunk
# repeater's net (0.576 ns of slew) took 866 south-region pins past 4 ns.
staged-eco4-steps:
	rm -f $(STAGED_ECO_RESULTS)/eco4*_taken_up.txt $(STAGED_ECO_RESULTS)/eco4*_retry $(STAGED_ECO_RESULTS)/5_2_eco4*_routed.odb
	cp $(STAGED_ECO_RESULTS)/eco3_end.odb $(STAGED_ECO_RESULTS)/eco4_start.odb
	cp $(STAGED_ECO_RESULTS)/eco3_end.sdc $(STAGED_ECO_RESULTS)/eco4_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco4_extract \
	  ECO_NAME=eco4 ECO_START=eco4_start
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/tree_pad.tcl RUN_LOG_NAME_STEM=5_6_eco4_pad \
	  ECO_NAME=eco4 ECO_START=eco4_start ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco4,5_6_eco4_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco4b_start.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco4b_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco4b_extract \
	  ECO_NAME=eco4b ECO_START=eco4b_start
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/eco_round.tcl RUN_LOG_NAME_STEM=5_6_eco4b_repair \
	  ECO_NAME=eco4b ECO_START=eco4b_start ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 \
	  ECO_REPEATER_DRIVERS=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco4b,5_6_eco4b_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco4_end.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco4_end.sdc

# The tree's tuning (flow/staged/tree_tune.tcl): masters of tree cells and
# clock gates swapped, and padding cells taken out or pushed down a level,
# on the extraction of the last tree pass's result, so that the clk pins
# lie between 3.685 and 3.975 ns at ss; then the same once more on the
# extraction of that routed result, since the route moves the pins again.
staged-eco5-steps:
	rm -f $(STAGED_ECO_RESULTS)/eco5*_taken_up.txt $(STAGED_ECO_RESULTS)/eco5*_retry $(STAGED_ECO_RESULTS)/5_2_eco5*_routed.odb
	cp $(STAGED_ECO_RESULTS)/eco4_end.odb $(STAGED_ECO_RESULTS)/eco5_start.odb
	cp $(STAGED_ECO_RESULTS)/eco4_end.sdc $(STAGED_ECO_RESULTS)/eco5_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco5_extract \
	  ECO_NAME=eco5 ECO_START=eco5_start
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/tree_tune.tcl RUN_LOG_NAME_STEM=5_6_eco5_tune \
	  ECO_NAME=eco5 ECO_START=eco5_start ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco5,5_6_eco5_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco5b_start.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco5b_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco5b_extract \
	  ECO_NAME=eco5b ECO_START=eco5b_start
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/tree_tune.tcl RUN_LOG_NAME_STEM=5_6_eco5b_tune \
	  ECO_NAME=eco5b ECO_START=eco5b_start ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco5b,5_6_eco5b_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco5_end.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco5_end.sdc

# The tree's last tuning round, in a window narrowed to 3.700 to 3.960 ns.
# The route after a round rewires neighbouring nets while it clears its
# violations, the south trunk nets among them, and that moved the whole
# south region by up to 0.030 ns in run staged-11; the narrower window
# keeps that much margin to 4 ns and to the 0.32 ns skew.
staged-eco6-steps:
	rm -f $(STAGED_ECO_RESULTS)/eco6*_taken_up.txt $(STAGED_ECO_RESULTS)/eco6*_retry $(STAGED_ECO_RESULTS)/5_2_eco6*_routed.odb
	cp $(STAGED_ECO_RESULTS)/eco5_end.odb $(STAGED_ECO_RESULTS)/eco6_start.odb
	cp $(STAGED_ECO_RESULTS)/eco5_end.sdc $(STAGED_ECO_RESULTS)/eco6_start.sdc
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco6_extract \
	  ECO_NAME=eco6 ECO_START=eco6_start
	$(STAGED_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/tree_tune.tcl RUN_LOG_NAME_STEM=5_6_eco6_tune \
	  ECO_NAME=eco6 ECO_START=eco6_start ECO_KEPT_CAPACITY=1 TREE_TUNE_LATEST=3.96 TREE_TUNE_EARLIEST=3.70
	$(call eco_routes,$(STAGED_ECO),$(STAGED_ECO_RESULTS),eco6,5_6_eco6_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(STAGED_ECO_RESULTS)/5_2_route.odb $(STAGED_ECO_RESULTS)/eco6_end.odb
	cp $(STAGED_ECO_RESULTS)/5_1_grt.sdc $(STAGED_ECO_RESULTS)/eco6_end.sdc

staged-finish-steps:
	cp $(STAGED_ECO_RESULTS)/eco6_end.odb $(STAGED_ECO_RESULTS)/5_2_route.odb
	cp $(STAGED_ECO_RESULTS)/eco6_end.sdc $(STAGED_ECO_RESULTS)/5_1_grt.sdc
	$(STAGED_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# STAGE RECORDS
# For each stage of the staged flow up to the repair stage after the route:
# the layout picture, the clk tree picture (from the tree stage on) and the
# worst paths on the parasitics that the stage judged by, or for a
# post-route stage on the extraction of its result that the next stage
# reads (scripts/stage_record.sh), in build/records/staged. The last
# repair stage's result differs from the final layout only by fill, and
# the final layout's paths are sign-off's own reports.
STAGED_RECORDS := $(CURDIR)/build/records/staged
STAGED_RECORD = FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) OUT_DIR=$(STAGED_RECORDS) PYTHON=$(PYTHON) \
  MAKE=$(MAKE) bash scripts/stage_record.sh

.PHONY: staged-records
staged-records:
	mkdir -p $(STAGED_RECORDS)
	$(STAGED_RECORD) place staged 3_place placement - -
	$(STAGED_RECORD) cts staged 4_cts placement - tree
	$(STAGED_RECORD) grt staged 5_1_grt global_route - tree
	$(STAGED_RECORD) route staged 5_2_route spef eco1_start tree 5_1_grt
	$(STAGED_RECORD) eco1 staged_eco eco1_end spef eco2_start tree
	$(STAGED_RECORD) eco2 staged_eco eco2_end spef eco3_start tree

# Synthesis, floorplan and global placement with its checks.
ci-place: $(SRAM_VIEWS)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# LAYOUT IMAGE
# The latest database of the variant, or the ECO's final one, drawn by
# OpenROAD without a display.
STAGES := 2_floorplan 3_3_place_gp 3_place 4_cts 5_route 6_final
images:
	QT_QPA_PLATFORM=offscreen IMAGE=$(WORK_HOME)/ddc_rx_$(VARIANT).png \
	  ODB=$(lastword $(wildcard $(STAGES:%=$(RESULTS)/%.odb) $(FINAL_ODB))) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/image.tcl

# The clk tree of the final layout as flylines from each driver to its
# loads, coloured by level (scripts/clock_tree_image.py).
clock-image:
	mkdir -p build/images
	ODB=$(FINAL_ODB) OUT=build/images/clock_tree.txt \
	  openroad -no_init -no_splash -exit scripts/clock_tree_image.tcl
	$(PYTHON) scripts/clock_tree_image.py build/images/clock_tree.txt build/images/clock_tree.png

# MODEL AND CASES
# The bench's cases are generated files, committed with model/cases.py.
cases:
	$(PYTHON) model/cases.py

test-model:
	$(PYTHON) tests/test_model.py

test-banks:
	BUILD_DIR=build/tests/bank_schedule bash tests/bank_schedule/run.sh

# The carrier stream's control by k-induction (tests/formal).
test-formal:
	bash tests/formal/run.sh build/tests/formal

# Four-state start-up on the RTL; XCHECK_DESIGN=NETLIST.v runs it on a netlist.
XCHECK_DESIGN ?= rtl
test-xcheck:
	BUILD_DIR=build/tests/xcheck bash tests/xcheck/run.sh $(XCHECK_DESIGN)

# SIGN-OFF BY GROUP
# Each group that CI runs writes to a folder of its own, since a run empties it.
SIGNOFF = signoff run signoff/ddc_rx.toml -j $(NUM_CORES)

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci-early:
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early

ci-floorplan:
	ODB=$(RESULTS)/3_place.odb openroad -no_splash -exit scripts/check_floorplan.tcl

ci-scan:
	bash tests/scan/run.sh $(RESULTS)/3_place.odb build/tests/scan

# CI
# Function first, then the flow through placement and the checks on its
# database.
ci: test-model test-banks test-formal test-xcheck ci-signoff place ci-early ci-floorplan ci-scan bench-revb

# SIGN-OFF
# The whole of signoff on the staged flow's final layout, then the
# project's own checks:
# a scan shift through every chain of the final netlist, four-state start-up
# of the final netlist, the floorplan rules on the final layout, and
# clock-pin slew at every corner and mode from signoff's extracted
# parasitics (the SDC's 0.5 ns at ss and ff, signoff's 150 ps at tt).
FINAL_ODB := $(STAGED_ECO_RESULTS)/6_final.odb
SIGNOFF_OUT := build/signoff/ddc_rx
OWN := build/tests/final
# Empty: the whole four-state check, revision A's register sequence included.
# Revision B runs its start-up alone for 20,000 cycles with no strobe: its
# delay setting acts at the next strobe, so revision A's phase that writes
# the largest delay in reset and expects zeros does not apply (on round-4's
# revision B it read 228 nonzero words there).
XCHECK_CYCLES :=
# corner:extraction:clock-pin slew limit:skew limit:insertion limit (ns);
# the plan sets skew and insertion at ss. clk's skew limit is 0.32 ns, inside
# the plan's 0.5 ns goal: the released layout's 0.320 ns figure for the
# missed 0.3 ns aim is one that no later layout may exceed. reg_clk keeps
# the 0.5 ns goal.
CLOCK_SLEW := ss:ss_100C_1v60:0.5:clk=0.32,reg_clk=0.5:4.0 tt:tt_025C_1v80:0.15:: ff:ff_n40C_1v95:0.5::

signoff:
	$(MAKE) staged
	$(MAKE) signoff-run; run=$$?; $(MAKE) signoff-own; own=$$?; test $$run -eq 0 -a $$own -eq 0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, as a new
# layout needs (the record check compares the run's figures with it).
SIGNOFF_FLAGS ?=
signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS)

signoff-own:
	mkdir -p $(OWN)
	bash tests/scan/run.sh $(FINAL_ODB) $(OWN)/scan
	echo "read_db $(FINAL_ODB)" > $(OWN)/netlist.tcl
	echo "write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_2} $(OWN)/final.v" >> $(OWN)/netlist.tcl
	openroad -no_init -no_splash -exit $(OWN)/netlist.tcl > $(OWN)/netlist.log
	FLAT=1 BUILD_DIR=$(OWN)/xcheck bash tests/xcheck/run.sh $(OWN)/final.v $(XCHECK_CYCLES)
	ODB=$(FINAL_ODB) openroad -no_splash -exit scripts/check_floorplan.tcl
	# Every clock report and the settling report run; any miss fails the
	# target at the end.
	failed=0; for mode in func shift; do for item in $(CLOCK_SLEW); do \
	  IFS=: read corner spef limit skew insertion <<< "$$item"; \
	  test -f $(SIGNOFF_OUT)/parasitics/$$spef.spef || { echo "missing $(SIGNOFF_OUT)/parasitics/$$spef.spef"; exit 1; }; \
	  ODB=$(FINAL_ODB) CORNER=$$corner SLEW_LIMIT=$$limit SKEW_LIMIT=$$skew INSERTION_LIMIT=$$insertion \
	    SDC=flow/constraints/$$mode.sdc \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef \
	    openroad -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl \
	    > $(OWN)/clock_$${mode}_$$corner.log && status=0 || status=$$?; \
	  grep -E "clock pins|over|clock_report" $(OWN)/clock_$${mode}_$$corner.log | sed "s/^/$$mode /"; \
	  test $$status -eq 0 || failed=1; \
	done; done; \
	ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  openroad -no_splash -threads $(NUM_CORES) -exit scripts/test_enable_report.tcl \
	  > $(OWN)/test_enables.log && status=0 || status=$$?; \
	grep -E "^(scan_en|test_mode) |test_enable_report" $(OWN)/test_enables.log; \
	test $$status -eq 0 || failed=1; \
	test $$failed -eq 0

# REVISION B RTL
# The frozen RTL is never edited. Revision B is eco/revision_b.patch on a
# copy of it, where REVISION = 1 selects the strobe-loaded read offset and the
# default builds revision A. A patch that needs an offset or fuzz to apply
# stops the build, since it was made against other RTL.
REVB_HOME := $(CURDIR)/build/revb
REVB_RTL := $(REVB_HOME)/rtl
REVB_PATCH ?= eco/revision_b.patch
REVB_VARIANT := $(if $(filter 3,$(K)),revb,revb_k$(K))
REVB_FILES = $(patsubst rtl/%,$(REVB_RTL)/%,$(sort $(wildcard rtl/*.sv)))
REVB_SYNTH = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(REVB_VARIANT) K=$(K) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(REVB_FILES)" VERILOG_TOP_PARAMS="K $(K) REVISION 1"

.PHONY: revb-rtl revb-synth revb-equiv

revb-rtl:
	rm -rf $(REVB_RTL)
	mkdir -p $(REVB_HOME)
	cp -r rtl $(REVB_RTL)
	set -o pipefail; patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REVB_HOME) \
	  < $(REVB_PATCH) | tee $(REVB_HOME)/patch.log
	! grep -iE "offset|fuzz|fail|reject" $(REVB_HOME)/patch.log

revb-synth: revb-rtl $(SRAM_VIEWS)
	$(REVB_SYNTH) synth

# The copy at the default REVISION must prove equal to the frozen RTL. Revision
# B must leave unproven points, which shows that the check sees the change.
revb-equiv: revb-rtl
	mkdir -p $(REVB_HOME)/equiv
	GATE_RTL=$(REVB_RTL) K=$(K) GATE_REVISION=0 \
	  yosys -q -l $(REVB_HOME)/equiv/revision_a.log -c eco/frozen_equiv.tcl > /dev/null 2>&1 \
	  || { grep -E "^ERROR|Of those cells" $(REVB_HOME)/equiv/revision_a.log; false; }
	grep -E "Of those cells|successfully proven" $(REVB_HOME)/equiv/revision_a.log
	! GATE_RTL=$(REVB_RTL) K=$(K) GATE_REVISION=1 \
	  yosys -q -l $(REVB_HOME)/equiv/revision_b.log -c eco/frozen_equiv.tcl > /dev/null 2>&1
	grep -E "Of those cells|unproven .equiv cells in .equiv_status -assert" $(REVB_HOME)/equiv/revision_b.log

# HAND-OFF
# Views of a revision's final layout for the chip team, in
# build/handoff/REVISION, with a manifest of every file. Each corner is
# extracted with the PDK's rules for its RC corner, and its timing model is
# written in a session of its own, since a model written with several corners
# loaded takes the slow corner's clock-to-output into the fast view.
REVISION ?= a
HANDOFF_VARIANT_a := staged_eco
HANDOFF_VARIANT_b := revb_eco
HANDOFF_VARIANT ?= $(HANDOFF_VARIANT_$(REVISION))
HANDOFF_RESULTS = $(WORK_HOME)/results/sky130hd/ddc_rx/$(HANDOFF_VARIANT)
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF := build/handoff/$(REVISION)
HANDOFF_LOG := build/handoff/log/$(REVISION)
HANDOFF_THREADS := 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
VOLTAGE_ss_100C_1v60 := 1.60
VOLTAGE_tt_025C_1v80 := 1.80
VOLTAGE_ff_n40C_1v95 := 1.95
HANDOFF_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
HANDOFF_SRAM_LIB := $(WORK_HOME)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

HANDOFF_MODES := func shift flow
SDC_func := flow/constraints/func.sdc
SDC_shift := flow/constraints/shift.sdc
SDC_flow := flow/constraints/ddc_rx.sdc

HANDOFF_VIEWS := $(HANDOFF)/ddc_rx.gds $(HANDOFF)/ddc_rx.lef $(HANDOFF)/ddc_rx.v $(HANDOFF)/ddc_rx_pg.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/ddc_rx_%.spef) $(HANDOFF_CORNERS:%=$(HANDOFF)/ddc_rx_%.lib) \
  $(HANDOFF_MODES:%=$(HANDOFF)/ddc_rx_%.sdc)

.PHONY: handoff handoff-variant

handoff: handoff-variant $(HANDOFF_VIEWS)
	$(PYTHON) scripts/handoff/check.py --views $(HANDOFF) --odb $(HANDOFF_ODB) --gds $(HANDOFF_GDS) \
	  --logs $(HANDOFF_LOG)/check --sram-lib $(HANDOFF_SRAM_LIB) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner):$(call HANDOFF_CELL_LIB,$(corner))) \
	  $(HANDOFF_MODES:%=--mode %)
	$(PYTHON) scripts/handoff/manifest.py $(HANDOFF)

handoff-variant:
	@test -n "$(HANDOFF_VARIANT)" || { echo "REVISION is a or b, not $(REVISION)"; exit 1; }
	@test -f $(HANDOFF_ODB) || { echo "no final database $(HANDOFF_ODB)"; exit 1; }

$(HANDOFF)/ddc_rx.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@.part && mv $@.part $@

$(HANDOFF)/ddc_rx.lef: $(HANDOFF_ODB) scripts/handoff/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_LOG)
	ODB=$< LEF=$@.part $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl > $(HANDOFF_LOG)/abstract.log 2>&1
	mv $@.part $@

# Both netlists come from one session.
$(HANDOFF)/ddc_rx.v $(HANDOFF)/ddc_rx_pg.v &: $(HANDOFF_ODB) scripts/handoff/netlist.tcl
	mkdir -p $(@D) $(HANDOFF_LOG)
	ODB=$< NETLIST=$(HANDOFF)/ddc_rx.v.part POWERED=$(HANDOFF)/ddc_rx_pg.v.part \
	  $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl > $(HANDOFF_LOG)/netlist.log 2>&1
	mv $(HANDOFF)/ddc_rx.v.part $(HANDOFF)/ddc_rx.v
	mv $(HANDOFF)/ddc_rx_pg.v.part $(HANDOFF)/ddc_rx_pg.v

$(HANDOFF)/ddc_rx_%.spef: $(HANDOFF_ODB) scripts/handoff/parasitics.tcl
	mkdir -p $(@D) $(HANDOFF_LOG)
	test -n "$(RC_$*)"
	ODB=$< CORNER=$* SPEF=$@.part \
	  RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_$*).calibre \
	  $(HANDOFF_OPENROAD) scripts/handoff/parasitics.tcl > $(HANDOFF_LOG)/parasitics_$*.log 2>&1
	mv $@.part $@

# write_timing_model gives the supplies as plain input pins, which
# supply_pins.py turns into pg_pin groups at the corner's voltage.
$(HANDOFF)/ddc_rx_%.lib: $(HANDOFF)/ddc_rx_%.spef $(SRAM_VIEWS) scripts/handoff/timing_model.tcl \
    scripts/handoff/supply_pins.py $(SDC_func) $(SDC_flow)
	mkdir -p $(HANDOFF_LOG)
	test -n "$(VOLTAGE_$*)"
	PROJECT=$(CURDIR) ODB=$(HANDOFF_ODB) CORNER=$* SPEF=$< LIB=$@.part \
	  CELL_LIB=$(call HANDOFF_CELL_LIB,$*) SRAM_LIB=$(HANDOFF_SRAM_LIB) \
	  $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_LOG)/timing_model_$*.log 2>&1
	$(PYTHON) scripts/handoff/supply_pins.py $@.part --power VDD --ground VSS --voltage $(VOLTAGE_$*)
	mv $@.part $@

$(HANDOFF)/ddc_rx_%.sdc: $(HANDOFF_CORNERS:%=$(HANDOFF)/ddc_rx_%.spef) $(SRAM_VIEWS) \
    scripts/handoff/constraints.tcl $(SDC_func) $(SDC_shift) $(SDC_flow)
	mkdir -p $(HANDOFF_LOG)
	test -n "$(SDC_$*)"
	PROJECT=$(CURDIR) ODB=$(HANDOFF_ODB) SDC=$(SDC_$*) OUT=$@.part SRAM_LIB=$(HANDOFF_SRAM_LIB) \
	  CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(corner):$(call HANDOFF_CELL_LIB,$(corner)):$(HANDOFF)/ddc_rx_$(corner).spef)" \
	  $(HANDOFF_OPENROAD) scripts/handoff/constraints.tcl > $(HANDOFF_LOG)/constraints_$*.log 2>&1
	mv $@.part $@

# REVISION B BENCH
# Revision A's bench with eco/revision_b_tb.patch, built by Verilator as
# signoff builds the bench, on the revision B copy of the RTL. It runs the
# revision B cases and every revision A run except fill and fill_dmax. Those
# two write DELAY with no frame strobe after it, so revision B keeps the read
# offset at 16 and the zero words that they expect never come. fill_d16, the
# first half of fill, runs on its own. REVB_BENCH_REVISION=0 builds the same
# bench on the copy's revision A logic, where the revision B cases must fail.
REVB_BENCH := build/tests/revb
REVB_BENCH_REVISION ?= 1
REVB_BENCH_BIN := $(REVB_BENCH)/obj$(REVB_BENCH_REVISION)/ddc_rx_tb
REVB_CASES := revb_midframe revb_strobe_edge revb_reset revb_first_strobe
REVB_RUNS := $(filter-out test=fill test=fill_dmax,$(patsubst +%,%,$(shell cat tb/runs.txt))) \
  test=case,case=fill_d16 $(REVB_CASES:%=test=events,case=%)
REVB_NETLIST := $(WORK_HOME)/results/sky130hd/ddc_rx/$(REVB_VARIANT)/1_2_yosys.v
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CLK_PERIOD_NS := 13.0208

.PHONY: cases-revb bench-revb xcheck-revb

cases-revb:
	$(PYTHON) model/cases.py --revision B

bench-revb: revb-rtl
	rm -rf $(REVB_BENCH)/tb
	mkdir -p $(REVB_BENCH)/tb
	cp tb/ddc_rx_tb.sv $(REVB_BENCH)/tb/
	set -o pipefail; patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REVB_BENCH) \
	  < eco/revision_b_tb.patch | tee $(REVB_BENCH)/tb/patch.log
	! grep -iE "offset|fuzz|fail|reject" $(REVB_BENCH)/tb/patch.log
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= -GREVISION=$(REVB_BENCH_REVISION) --top-module ddc_rx_tb \
	  -Mdir $(dir $(REVB_BENCH_BIN)) -o ddc_rx_tb $(KIT_MODELS) $(REVB_RTL)/*.sv $(REVB_BENCH)/tb/ddc_rx_tb.sv \
	  > $(REVB_BENCH)/build$(REVB_BENCH_REVISION).log 2>&1 \
	  || { tail -20 $(REVB_BENCH)/build$(REVB_BENCH_REVISION).log; false; }
	failed=0; for run in $(REVB_RUNS); do \
	  log=$(REVB_BENCH)/run$(REVB_BENCH_REVISION)_$${run//[=,]/_}.log; \
	  timeout 120 $(REVB_BENCH_BIN) +$${run//,/ +} +period_ns=$(CLK_PERIOD_NS) 2>&1 \
	    | grep -v " Reading \| Writing " > $$log; \
	  verdict=$$(grep -v "^- " $$log | tail -1); \
	  echo "$$run: $$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(REVB_RUNS)) runs failed"; test $$failed -eq 0

# Four-state start-up of revision B's netlist with no frame strobe for 20,000
# cycles (design review case R6). The netlist comes from make revb-synth.
xcheck-revb:
	test -f $(REVB_NETLIST) || { echo "missing $(REVB_NETLIST), run make revb-synth"; false; }
	BUILD_DIR=$(REVB_BENCH)/xcheck bash tests/xcheck/run.sh $(REVB_NETLIST) 20000

# REVISION B ECO
# Revision B's delay shadow is edited into revision A's final routed database
# (REVB_START, the staged flow's by default) in the variant revb_eco. The start is
# extracted at each corner first. The detailed route may take several
# sessions, each of which routes the nets that the one before found in its
# way (flow/eco_route.tcl). A second session cuts the signal nets that the
# ECO left over the slew limit on the extraction of its routed result, by the
# staged flow's repair rules (flow/staged/eco_round.tcl, repeaters only): on
# run staged-8 the registered strobe drove the 13 new load muxes at 0.715 ns
# and the reset buffer the 13 new flops at 0.619 ns at ss. The stock fill,
# final report and GDS steps follow. The variant keeps revision B's synthesized netlist
# beside the layout, which sign-off compares against.
REVB_START ?= $(STAGED_ECO_RESULTS)/6_final
REVB_ECO_RESULTS := $(WORK_HOME)/results/sky130hd/ddc_rx/revb_eco
REVB_ECO = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=revb_eco K=$(K) NUM_CORES=$(NUM_CORES)

.PHONY: eco-revb revb-design

eco-revb:
	test -f $(REVB_START).odb || { echo "missing $(REVB_START).odb"; false; }
	test -f $(REVB_NETLIST) || { echo "missing $(REVB_NETLIST), run make revb-synth"; false; }
	rm -rf $(REVB_ECO_RESULTS)
	mkdir -p $(REVB_ECO_RESULTS)
	cp $(REVB_START).odb $(REVB_ECO_RESULTS)/6_final_reva.odb
	cp $(REVB_START).sdc $(REVB_ECO_RESULTS)/6_final_reva.sdc
	cp $(REVB_NETLIST) $(REVB_NETLIST:.v=.sdc) $(REVB_ECO_RESULTS)/
	$(REVB_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_revb_extract \
	  ECO_NAME=revb ECO_START=6_final_reva
	$(REVB_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=5_4_revb_eco
	for session in 1 2 3 4 5 6; do \
	  rm -f $(REVB_ECO_RESULTS)/revb_retry; \
	  $(REVB_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_revb_route_$$session \
	    ECO_NAME=revb \
	    && break; \
	  test -f $(REVB_ECO_RESULTS)/revb_retry -a $$session -lt 6 || exit 1; \
	done
	cp $(REVB_ECO_RESULTS)/5_2_route.odb $(REVB_ECO_RESULTS)/revb2_start.odb
	cp $(REVB_ECO_RESULTS)/5_1_grt.sdc $(REVB_ECO_RESULTS)/revb2_start.sdc
	$(REVB_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_revb2_extract \
	  ECO_NAME=revb2 ECO_START=revb2_start
	$(REVB_ECO) run RUN_SCRIPT=$(CURDIR)/flow/staged/eco_round.tcl RUN_LOG_NAME_STEM=5_4_revb2_repair \
	  ECO_NAME=revb2 ECO_START=revb2_start ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 \
	  ECO_REPEATER_DRIVERS=1 ECO_HOLD=0 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(REVB_ECO),$(REVB_ECO_RESULTS),revb2,5_4_revb2_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	$(REVB_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The whole of signoff on revision B's layout (the ECO on revision A's final
# database), then the project's own checks on that layout, as for revision A.
REVB_SIGNOFF_OUT := build/signoff/ddc_rx_revb
.PHONY: signoff-revb signoff-revb-run
signoff-revb:
	$(MAKE) revb-synth
	$(MAKE) eco-revb
	$(MAKE) revb-design
	$(MAKE) signoff-revb-run; run=$$?; \
	$(MAKE) signoff-own FINAL_ODB=$(REVB_ECO_RESULTS)/6_final.odb SIGNOFF_OUT=$(REVB_SIGNOFF_OUT) \
	  OWN=build/tests/final_revb XCHECK_CYCLES=20000; own=$$?; test $$run -eq 0 -a $$own -eq 0

signoff-revb-run:
	signoff run signoff/ddc_rx_revb.toml -j $(NUM_CORES) --out $(REVB_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# A design file sets no parameters, so sign-off reads revision B from a copy
# of the patched RTL whose top defaults to REVISION = 1. Its bench is
# revision A's without fill and fill_dmax, as in bench-revb.
REVB_DESIGN := build/revb/signoff

revb-design: revb-rtl
	rm -rf $(REVB_DESIGN)
	mkdir -p $(REVB_DESIGN)
	cp -r $(REVB_RTL) $(REVB_DESIGN)/rtl
	sed -i 's/^\(  parameter int REVISION = \)0 /\11 /' $(REVB_DESIGN)/rtl/ddc_rx.sv
	grep -q "^  parameter int REVISION = 1 " $(REVB_DESIGN)/rtl/ddc_rx.sv
	jq '.files = ["$(REVB_DESIGN)/rtl/*.sv"] | .bench.plusargs -= ["+test=fill", "+test=fill_dmax"]' \
	  design.json > $(REVB_DESIGN)/design.json
