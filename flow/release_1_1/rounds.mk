# ECO AND POST-ROUTE ROUNDS OF RELEASE 1.1
# The Makefile section that built release 1.1's layout from the base flow's
# detailed route: the ECO and 22 post-route rounds. It is kept as it stood,
# with eco_repair.tcl, eco_names.tcl and eco_chains.tcl beside it, and runs at
# commit d5d1faf, where it is part of the Makefile and these scripts lie in
# flow/. The current layout is built by the staged flow instead.

# ECO
# Repair on the routed database of the base variant, in a variant of its own,
# then the stock fill, final report and GDS steps on it.
ECO_RESULTS := $(WORK_HOME)/results/sky130hd/ddc_rx/eco
ECO = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco K=$(K) NUM_CORES=$(NUM_CORES)

eco: final
	$(call stage,eco,$(ECO_RESULTS)/eco.stamp,$(ECO_RESULTS)/6_final.odb,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc)

eco-steps:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_base.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_base.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl RUN_LOG_NAME_STEM=5_5_names
	$(ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# POST-ROUTE REPAIR ROUNDS
# Repair rounds on the ECO's final layout, in the variant round. Each
# extracts its start at every corner (flow/eco_extract.tcl), edits and
# repairs on those parasitics with unchanged cells locked, routes globally
# the nets whose pins changed or moved (flow/eco_round.tcl), then routes in
# detail with antenna rounds (flow/eco_route.tcl), over as many sessions as
# the router needs:
#   clocks  splits the clock nets over the slew limit, and nothing else;
#   repair  on the clock round's extraction: the edits that eco-1's sign-off
#           called for, SRAM input buffers, port registers, repair; every
#           net is routed again, globally and in detail (its 9,446 changed
#           nets routed globally round the others' kept routes overflowed,
#           over the macros too, and the detailed route then left 18 shorts
#           with the macros);
#   clocks2 the clock nets that the repair round's route left over the limit,
#           the root net too, as a whole;
#   chains  the scan links checked, and a split chain mended;
#   clocks3 the clock nets still over the limit, cut along their routed
#           wires (flow/eco_repeaters.tcl), and the reg_clk port's net
#           buffered at the pin;
#   fixup   on the third clock round's extraction: signal nets over a slew
#           or capacitance limit cut along their routed wires, SRAM outputs
#           near their capacitance limit buffered at the macro edge, and
#           hold repaired; only the changed nets are routed again, globally
#           at the layers' full capacity (ECO_KEPT_CAPACITY);
#   fixup2  the same on the fixup round's extraction, the drivers of cut
#           nets at their largest size, and setup repaired in func first;
#   clocks4 the clock nets still over the limit, cut every 400 um;
#   fixup3  the same as fixup2 with a 0.03 ns slew margin, three passes, and
#           each a222oi_1 over the limit split in two cells;
#   fixup4  the same as fixup3, and port registers off the mean clock moved
#           to a clock leaf near it (flow/eco_scan_ends.tcl).
# runs/round_4.rst records the last six rounds.
# Earlier rounds that split clock nets and repaired in one session signed
# off worse than eco-1 (runs/round_1.rst, runs/round_2.rst); these are
# run round-3 (runs/round_3.rst). The stock fill, final report and GDS
# steps follow.
# ROUND_VARIANT names another variant for a replay of one round.
ROUND_VARIANT ?= round
ROUND_RESULTS := $(WORK_HOME)/results/sky130hd/ddc_rx/$(ROUND_VARIANT)
# The rounds run on 12 threads, a count of their own, pinned so that they
# repeat exactly.
ROUND_CORES := 12
ROUND = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ROUND_VARIANT) K=$(K) NUM_CORES=$(ROUND_CORES)


# $(call repair_round,NAME,FLAGS[,ROUTE_FLAGS]): one round on
# NAME_start.odb, with the flags that flow/eco_round.tcl and
# flow/eco_route.tcl read.
define repair_round
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_$(1)_extract \
	  ECO_NAME=$(1) ECO_START=$(1)_start
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_6_$(1)_repair \
	  ECO_NAME=$(1) ECO_START=$(1)_start $(2)
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),$(1),5_6_$(1)_route,$(3))
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/$(1)_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/$(1)_end.sdc
endef

.PHONY: round round-steps round-clocks round-repair round-clocks2 round-chains round-clocks3 round-fixup round-fixup2 round-clocks4 round-fixup3 round-fixup4 round-tree round-treebal round-treebal2 round-treebal3 round-fixup5 round-treegates round-fixup6 round-treetrim round-treepad round-fixup7 round-treeunpad round-fixup8 round-finish
round: eco
	mkdir -p $(ROUND_RESULTS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc $(ROUND_RESULTS)/
	$(MAKE) round-steps

# Each round starts from the one before it; the first from the ECO's final
# layout. A round runs unless its stamp matches (STAGE STAMPS above); a
# route of a stopped try that the route sessions would resume from is
# removed first.
ROUND_NAMES := clocks repair clocks2 chains clocks3 fixup fixup2 clocks4 fixup3 fixup4 tree treebal treebal2 treebal3 fixup5 treegates fixup6 treetrim treepad fixup7 treeunpad fixup8
ROUND_PREV := $(ECO_RESULTS)/6_final $(patsubst %,$(ROUND_RESULTS)/%_end,$(filter-out $(lastword $(ROUND_NAMES)),$(ROUND_NAMES)))
$(foreach pair,$(join $(ROUND_NAMES:%=ROUND_START_%=),$(ROUND_PREV)),$(eval $(pair)))

$(ROUND_NAMES:%=round-%): round-%:
	$(call stage,round-$*,$(ROUND_RESULTS)/$*.stamp,$(ROUND_RESULTS)/$*_end.odb,$(ROUND_START_$*).odb $(ROUND_START_$*).sdc $(ROUND_RESULTS)/1_2_yosys.v $(ROUND_RESULTS)/1_2_yosys.sdc,$(ROUND_RESULTS)/5_2_$*_routed.odb $(ROUND_RESULTS)/$*_retry $(ROUND_RESULTS)/$*_taken_up.txt)

.PHONY: $(ROUND_NAMES:%=round-%-steps)
.NOTPARALLEL: round-steps
round-steps: round-clocks round-repair round-clocks2 round-chains round-clocks3 round-fixup round-fixup2 round-clocks4 round-fixup3 round-fixup4 round-tree round-treebal round-treebal2 round-treebal3 round-fixup5 round-treegates round-fixup6 round-treetrim round-treepad round-fixup7 round-treeunpad round-fixup8 round-finish

round-clocks-steps:
	cp $(ECO_RESULTS)/6_final.odb $(ROUND_RESULTS)/clocks_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ROUND_RESULTS)/clocks_start.sdc
	$(call repair_round,clocks,ECO_CLOCK=1 ECO_PORTS=0 ECO_REPAIR=0)

round-repair-steps:
	cp $(ROUND_RESULTS)/clocks_end.odb $(ROUND_RESULTS)/repair_start.odb
	cp $(ROUND_RESULTS)/clocks_end.sdc $(ROUND_RESULTS)/repair_start.sdc
	$(call repair_round,repair,ECO_EDITS=1 ECO_SRAM_INPUTS=1 ECO_FULL=1,ECO_DIODES_GROW=1)

round-clocks2-steps:
	cp $(ROUND_RESULTS)/repair_end.odb $(ROUND_RESULTS)/clocks2_start.odb
	cp $(ROUND_RESULTS)/repair_end.sdc $(ROUND_RESULTS)/clocks2_start.sdc
	$(call repair_round,clocks2,ECO_CLOCK=1 ECO_CLOCK_WHOLE=1 ECO_PORTS=0 ECO_REPAIR=0,ECO_DIODES_GROW=1)

# The scan links checked and a chain that the repair round's chain-start
# swap split mended (flow/eco_chains.tcl), with an incremental route.
round-chains-steps:
	cp $(ROUND_RESULTS)/clocks2_end.odb $(ROUND_RESULTS)/chains_start.odb
	cp $(ROUND_RESULTS)/clocks2_end.sdc $(ROUND_RESULTS)/chains_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_chains.tcl RUN_LOG_NAME_STEM=5_6_chains_mend \
	  ECO_NAME=chains ECO_START=chains_start
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),chains,5_6_chains_route,ECO_DIODES_GROW=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/chains_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/chains_end.sdc

round-clocks3-steps:
	cp $(ROUND_RESULTS)/chains_end.odb $(ROUND_RESULTS)/clocks3_start.odb
	cp $(ROUND_RESULTS)/chains_end.sdc $(ROUND_RESULTS)/clocks3_start.sdc
	$(call repair_round,clocks3,ECO_CLOCK=1 ECO_CLOCK_ROUTED=1 ECO_PORTS=0 ECO_REPAIR=0,ECO_DIODES_GROW=1)

round-fixup-steps:
	cp $(ROUND_RESULTS)/clocks3_end.odb $(ROUND_RESULTS)/fixup_start.odb
	cp $(ROUND_RESULTS)/clocks3_end.sdc $(ROUND_RESULTS)/fixup_start.sdc
	$(call repair_round,fixup,ECO_REPEATERS=1 ECO_HOLD=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

round-fixup2-steps:
	cp $(ROUND_RESULTS)/fixup_end.odb $(ROUND_RESULTS)/fixup2_start.odb
	cp $(ROUND_RESULTS)/fixup_end.sdc $(ROUND_RESULTS)/fixup2_start.sdc
	$(call repair_round,fixup2,ECO_REPEATERS=1 ECO_REPEATER_DRIVERS=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

round-clocks4-steps:
	cp $(ROUND_RESULTS)/fixup2_end.odb $(ROUND_RESULTS)/clocks4_start.odb
	cp $(ROUND_RESULTS)/fixup2_end.sdc $(ROUND_RESULTS)/clocks4_start.sdc
	$(call repair_round,clocks4,ECO_CLOCK=1 ECO_CLOCK_ROUTED=1 ECO_CLOCK_SPAN=400 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

round-fixup3-steps:
	cp $(ROUND_RESULTS)/clocks4_end.odb $(ROUND_RESULTS)/fixup3_start.odb
	cp $(ROUND_RESULTS)/clocks4_end.sdc $(ROUND_RESULTS)/fixup3_start.sdc
	$(call repair_round,fixup3,ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 ECO_REPEATER_DRIVERS=1 ECO_SPLIT_WEAK=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

round-fixup4-steps:
	cp $(ROUND_RESULTS)/fixup3_end.odb $(ROUND_RESULTS)/fixup4_start.odb
	cp $(ROUND_RESULTS)/fixup3_end.sdc $(ROUND_RESULTS)/fixup4_start.sdc
	$(call repair_round,fixup4,ECO_PORTS=1 ECO_PORT_DEPTH=12 ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 ECO_REPEATER_DRIVERS=1 ECO_SPLIT_WEAK=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

# The designed clock tree (flow/clock_tree.tcl) in place of the tree below
# the root buffer, with the changed nets routed as in the other rounds.
round-tree-steps:
	cp $(ROUND_RESULTS)/fixup4_end.odb $(ROUND_RESULTS)/tree_start.odb
	cp $(ROUND_RESULTS)/fixup4_end.sdc $(ROUND_RESULTS)/tree_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_tree_extract \
	  ECO_NAME=tree ECO_START=tree_start
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_tree_build \
	  ECO_NAME=tree ECO_START=tree_start CT_SRAM_PIN_LEAVES=0 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),tree,5_6_tree_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/tree_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/tree_end.sdc

# The routed tree padded again on its own extraction (CT_REBALANCE).
round-treebal-steps:
	cp $(ROUND_RESULTS)/tree_end.odb $(ROUND_RESULTS)/treebal_start.odb
	cp $(ROUND_RESULTS)/tree_end.sdc $(ROUND_RESULTS)/treebal_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_treebal_extract \
	  ECO_NAME=treebal ECO_START=treebal_start
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_treebal_build \
	  ECO_NAME=treebal ECO_START=treebal_start CT_SRAM_PIN_LEAVES=0 CT_REBALANCE=1 CT_QUANTILE=1.0 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),treebal,5_6_treebal_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/treebal_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/treebal_end.sdc

# Padding alone on the balanced tree's extraction: in round-treebal the
# session timed the split buffers' and the gates' buffers' nets without
# their wires, and the extraction after it read 0.72 ns of skew at ss
# where the session had read 0.33.
round-treebal2-steps:
	cp $(ROUND_RESULTS)/treebal_end.odb $(ROUND_RESULTS)/treebal2_start.odb
	cp $(ROUND_RESULTS)/treebal_end.sdc $(ROUND_RESULTS)/treebal2_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_treebal2_extract \
	  ECO_NAME=treebal2 ECO_START=treebal2_start
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_treebal2_build \
	  ECO_NAME=treebal2 ECO_START=treebal2_start CT_SRAM_PIN_LEAVES=0 CT_REBALANCE=1 CT_QUANTILE=1.0 \
	  CT_SPLIT_SLEW=1000 CT_GATE_SLEW=1000 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),treebal2,5_6_treebal2_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/treebal2_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/treebal2_end.sdc

# Padding alone again, with each SRAM clock pin timed on its own: in the
# two sessions before, an SRAM's clk0 and clk1 were one leaf, timed at the
# later pin, and bank 0's clk0 stayed 0.25 ns before every register.
round-treebal3-steps:
	cp $(ROUND_RESULTS)/treebal2_end.odb $(ROUND_RESULTS)/treebal3_start.odb
	cp $(ROUND_RESULTS)/treebal2_end.sdc $(ROUND_RESULTS)/treebal3_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_treebal3_extract \
	  ECO_NAME=treebal3 ECO_START=treebal3_start
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_treebal3_build \
	  ECO_NAME=treebal3 ECO_START=treebal3_start CT_REBALANCE=1 CT_QUANTILE=1.0 \
	  CT_SPLIT_SLEW=1000 CT_GATE_SLEW=1000 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),treebal3,5_6_treebal3_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/treebal3_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/treebal3_end.sdc

round-fixup5-steps:
	cp $(ROUND_RESULTS)/treebal3_end.odb $(ROUND_RESULTS)/fixup5_start.odb
	cp $(ROUND_RESULTS)/treebal3_end.sdc $(ROUND_RESULTS)/fixup5_start.sdc
	$(call repair_round,fixup5,ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 ECO_REPEATER_DRIVERS=1 ECO_SPLIT_WEAK=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

# Gates whose output passes 0.45 ns on fixup5's extraction get a buffer,
# which takes the place of the padding cells below them, and the tree is
# padded again: on treebal3's layout the gate of g_carrier[4].freq drove
# four padding cells over 330 um at 0.56 ns of slew at ss.
round-treegates-steps:
	cp $(ROUND_RESULTS)/fixup5_end.odb $(ROUND_RESULTS)/treegates_start.odb
	cp $(ROUND_RESULTS)/fixup5_end.sdc $(ROUND_RESULTS)/treegates_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_treegates_extract \
	  ECO_NAME=treegates ECO_START=treegates_start
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_treegates_build \
	  ECO_NAME=treegates ECO_START=treegates_start CT_REBALANCE=1 CT_QUANTILE=1.0 \
	  CT_SPLIT_SLEW=1000 CT_GATE_SLEW=0.45 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),treegates,5_6_treegates_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/treegates_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/treegates_end.sdc

# fixup5's flags again: on fixup5's extraction, the net of
# u_carrier_lane/u_powers/u_m2/route_repeater44395 (15 Booth-select loads)
# read 0.63 ns of slew at ss after fixup5's own changes.
round-fixup6-steps:
	cp $(ROUND_RESULTS)/treegates_end.odb $(ROUND_RESULTS)/fixup6_start.odb
	cp $(ROUND_RESULTS)/treegates_end.sdc $(ROUND_RESULTS)/fixup6_start.sdc
	$(call repair_round,fixup6,ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 ECO_REPEATER_DRIVERS=1 ECO_SPLIT_WEAK=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

# The tree trimmed on fixup6's extraction (CT_TRIM, ct_trim in
# flow/clock_tree.tcl): on round-5 the latest pin, at 5.21 ns at ss, had
# 1.24 ns of padding cells on its path, and the south region's branches ran
# up the middle gap to the hub and back down it.
round-treetrim-steps:
	cp $(ROUND_RESULTS)/fixup6_end.odb $(ROUND_RESULTS)/treetrim_start.odb
	cp $(ROUND_RESULTS)/fixup6_end.sdc $(ROUND_RESULTS)/treetrim_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_treetrim_extract \
	  ECO_NAME=treetrim ECO_START=treetrim_start
	rm -f $(ROUND_RESULTS)/5_2_treetrim_routed.odb
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_treetrim_build \
	  ECO_NAME=treetrim ECO_START=treetrim_start CT_REBALANCE=1 CT_TRIM=1 CT_TRIM_MARGIN=0.15 CT_TRIM_PROMOTE=2 \
	  CT_SPLIT_SLEW=1000 CT_GATE_SLEW=1000 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),treetrim,5_6_treetrim_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/treetrim_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/treetrim_end.sdc

# Padding alone on the trimmed tree's extraction, which ct_trim padded on
# prediction to CT_TRIM_MARGIN below its latest pin; first the padding cells
# on the latest paths are made faster (CT_UNPAD).
round-treepad-steps:
	cp $(ROUND_RESULTS)/treetrim_end.odb $(ROUND_RESULTS)/treepad_start.odb
	cp $(ROUND_RESULTS)/treetrim_end.sdc $(ROUND_RESULTS)/treepad_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_treepad_extract \
	  ECO_NAME=treepad ECO_START=treepad_start
	rm -f $(ROUND_RESULTS)/5_2_treepad_routed.odb
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_treepad_build \
	  ECO_NAME=treepad ECO_START=treepad_start CT_REBALANCE=1 CT_QUANTILE=1.0 CT_UNPAD=60 \
	  CT_SPLIT_SLEW=1000 CT_GATE_SLEW=1000 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),treepad,5_6_treepad_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/treepad_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/treepad_end.sdc

round-fixup7-steps:
	cp $(ROUND_RESULTS)/treepad_end.odb $(ROUND_RESULTS)/fixup7_start.odb
	cp $(ROUND_RESULTS)/treepad_end.sdc $(ROUND_RESULTS)/fixup7_start.sdc
	rm -f $(ROUND_RESULTS)/5_2_fixup7_routed.odb
	$(call repair_round,fixup7,ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 ECO_REPEATER_DRIVERS=1 ECO_SPLIT_WEAK=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

# Padding cells off the latest paths (ct_unpad_remove): on fixup7's layout
# sign-off's extraction put the latest pin at 4.026 ns at ss, behind two
# clkbuf_2 padding cells, and 8 pins past the plan's 4 ns.
round-treeunpad-steps:
	cp $(ROUND_RESULTS)/fixup7_end.odb $(ROUND_RESULTS)/treeunpad_start.odb
	cp $(ROUND_RESULTS)/fixup7_end.sdc $(ROUND_RESULTS)/treeunpad_start.sdc
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_treeunpad_extract \
	  ECO_NAME=treeunpad ECO_START=treeunpad_start
	rm -f $(ROUND_RESULTS)/5_2_treeunpad_routed.odb
	$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_6_treeunpad_build \
	  ECO_NAME=treeunpad ECO_START=treeunpad_start CT_REBALANCE=1 CT_EQUALIZE=0 CT_UNPAD_TARGET=3.85 \
	  CT_SPLIT_SLEW=1000 CT_GATE_SLEW=1000 ECO_KEPT_CAPACITY=1
	$(call eco_routes,$(ROUND),$(ROUND_RESULTS),treeunpad,5_6_treeunpad_route,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)
	cp $(ROUND_RESULTS)/5_2_route.odb $(ROUND_RESULTS)/treeunpad_end.odb
	cp $(ROUND_RESULTS)/5_1_grt.sdc $(ROUND_RESULTS)/treeunpad_end.sdc

# Hold again after the clocks that treeunpad made earlier.
round-fixup8-steps:
	cp $(ROUND_RESULTS)/treeunpad_end.odb $(ROUND_RESULTS)/fixup8_start.odb
	cp $(ROUND_RESULTS)/treeunpad_end.sdc $(ROUND_RESULTS)/fixup8_start.sdc
	rm -f $(ROUND_RESULTS)/5_2_fixup8_routed.odb
	$(call repair_round,fixup8,ECO_REPEATERS=1 ECO_REPEATER_PASSES=3 ECO_SLEW_MARGIN=0.03 ECO_REPEATER_DRIVERS=1 ECO_SPLIT_WEAK=1 ECO_HOLD=1 ECO_SETUP_FUNC=1 ECO_PORTS=0 ECO_REPAIR=0 ECO_KEPT_CAPACITY=1,ECO_DIODES_GROW=1 ECO_KEPT_CAPACITY=1)

round-finish:
	cp $(ROUND_RESULTS)/fixup8_end.odb $(ROUND_RESULTS)/5_2_route.odb
	cp $(ROUND_RESULTS)/fixup8_end.sdc $(ROUND_RESULTS)/5_1_grt.sdc
	$(ROUND) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
