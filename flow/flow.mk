# ==============================================================================
# flow.mk : both levels from synthesis to GDS and views
# ==============================================================================

FLOW_BUILD ?= build/flow

# Threads and CPUs of each level
# A level's results repeat exactly only at the same thread count, so each
# level has its own, pinned: the partition's final run R12c took five
# threads at every stage, and the top's runs from T20 on take twelve.
FLOW_CORES_vsc_pipe ?= 5
FLOW_CPUS_vsc_pipe  ?= 0-4
FLOW_CORES_vsc_top  ?= 12
FLOW_CPUS_vsc_top   ?= 0-11

flow_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# The top reads the partition through abstract views: those of its final
# database, or with PIPE_VIEWS_FROM=placed those of its placed database
# (ideal clock, placement parasitics), or with PIPE_VIEWS_FROM=cts those of
# its database after the clock tree (propagated clock, placement
# parasitics), or those in a folder that PIPE_VIEWS_FROM names, for trials.
# CI uses the placed ones, so that it holds the top's constraints without
# routing the partition. The tree's views let the top start its own layout
# while the partition is routed: they carry the partition's clock latency,
# which the top's tree balances against. The top's GDS always takes the
# partition's final GDS.
PIPE_VIEWS_FROM ?= final
ifeq ($(PIPE_VIEWS_FROM),final)
PIPE_VIEWS_DIR  = $(call flow_results,vsc_pipe)
PIPE_VIEWS_DONE = $(FLOW_BUILD)/vsc_pipe/abstract.done
else ifeq ($(PIPE_VIEWS_FROM),placed)
PIPE_VIEWS_DIR  = $(FLOW_BUILD)/vsc_pipe_place/results/ihp-sg13g2/vsc_pipe/base
PIPE_VIEWS_DONE = $(FLOW_BUILD)/vsc_pipe_place/abstract.done
else ifeq ($(PIPE_VIEWS_FROM),cts)
PIPE_VIEWS_DIR  = $(FLOW_BUILD)/vsc_pipe_cts/results/ihp-sg13g2/vsc_pipe/base
PIPE_VIEWS_DONE = $(FLOW_BUILD)/vsc_pipe_cts/abstract.done
else ifneq ($(wildcard $(PIPE_VIEWS_FROM)/vsc_pipe.lef),)
PIPE_VIEWS_DIR  = $(PIPE_VIEWS_FROM)
PIPE_VIEWS_DONE =
else
$(error PIPE_VIEWS_FROM is '$(PIPE_VIEWS_FROM)', expected final, placed or a folder of views)
endif

# One OpenROAD-flow-scripts call for a level, pinned to the level's CPUs.
# Its steps depend on each other by file, so it runs them one at a time
# (-j1) under a parallel make too.
flow_orfs = QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS_$(1)) \
            $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
            WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
            PIPE_VIEWS=$(abspath $(PIPE_VIEWS_DIR)) \
            PIPE_GDS=$(abspath $(call flow_results,vsc_pipe))/6_final.gds \
            NUM_CORES=$(FLOW_CORES_$(1))

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

FLOW_SYNTH_vsc_pipe     = $(sort $(wildcard rtl/common/*.sv rtl/pipe/*.sv)) \
                          flow/vsc_pipe/config.mk flow/sdc/vsc_pipe.sdc flow/scripts/synth.tcl
FLOW_FLOORPLAN_vsc_pipe = flow/scripts/tracks.tcl flow/scripts/routing_layers.tcl \
                          flow/scripts/scan_replace.tcl flow/scripts/pins_pipe.tcl \
                          flow/scripts/macros_pipe.tcl flow/scripts/rows.tcl flow/scripts/pdn_pipe.tcl
FLOW_PLACE_vsc_pipe     = flow/scripts/place_settings.tcl flow/scripts/scan_stitch.tcl \
                          flow/scripts/capture_flops.tcl flow/scripts/place_checks.tcl

FLOW_BACKEND_vsc_pipe   = flow/vsc_pipe/backend.mk flow/scripts/post_cts.tcl flow/scripts/routing_layers.tcl \
                          flow/scripts/clock_port.tcl flow/scripts/clock_pin_rule.tcl flow/scripts/sram_diodes.tcl

FLOW_SYNTH_vsc_top      = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) \
                          flow/vsc_top/config.mk flow/sdc/vsc_top.sdc flow/scripts/synth.tcl \
                          $(addprefix $(PIPE_VIEWS_DIR)/,vsc_pipe.lef vsc_pipe_slow.lib vsc_pipe_fast.lib)
FLOW_FLOORPLAN_vsc_top  = flow/scripts/tracks.tcl flow/scripts/routing_layers_top.tcl \
                          flow/scripts/scan_replace.tcl flow/scripts/pins_top.tcl \
                          flow/scripts/macros_top.tcl flow/scripts/rows.tcl flow/scripts/pdn_top.tcl \
                          flow/scripts/taps_top.tcl flow/scripts/rc_top.tcl
FLOW_PLACE_vsc_top      = flow/scripts/place_settings.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair_top.tcl \
                          flow/scripts/capture_flops.tcl flow/scripts/place_checks.tcl
FLOW_BACKEND_vsc_top    = flow/scripts/post_cts_top.tcl flow/scripts/post_cts.tcl flow/scripts/clock_split.tcl \
                          flow/scripts/clock_balance_top.tcl \
                          flow/scripts/clock_gate_push.tcl \
                          flow/scripts/routing_layers_top.tcl \
                          $(wildcard flow/scripts/clock_top.tcl flow/scripts/antenna_top.tcl)

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------
# A stage key holds the hash of its inputs and is rewritten only when that
# hash changes. Stages depend on keys and on the stage before, never on the
# dates of the sources, so a touched but unchanged file reruns nothing.

define flow_level

$(FLOW_BUILD)/$(1)/synth.key: FORCE
	@mkdir -p $$(@D)
	@{ yosys -V; openroad -version; sha256sum $$(FLOW_SYNTH_$(1)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/floorplan.key: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(FLOW_FLOORPLAN_$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/place.key: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(FLOW_PLACE_$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/backend.key: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(FLOW_BACKEND_$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/eco.key: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/clock_split.tcl $$(ECO_SCRIPT_$(1)) \
	     $$(ECO_SOURCES_$(1)) \
	     $$(if $$(TRUNK_WIDEN_$(1)),flow/scripts/trunk_widen.tcl) \
	     $$(if $$(TRUNK_GUARD_$(1)),flow/scripts/trunk_guard.tcl); \
	   echo "rounds $$(ECO_ROUNDS_$(1))"; \
	   $$(if $$(ECO_MOVES_$(1)),echo "moves $$(ECO_MOVES_$(1))";) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/synth.done: $(FLOW_BUILD)/$(1)/synth.key
	$$(call flow_orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	touch $$@

$(FLOW_BUILD)/$(1)/floorplan.done: $(FLOW_BUILD)/$(1)/floorplan.key $(FLOW_BUILD)/$(1)/synth.done
	$$(call flow_orfs,$(1)) do-floorplan
	touch $$@

$(FLOW_BUILD)/$(1)/place.done: $(FLOW_BUILD)/$(1)/place.key $(FLOW_BUILD)/$(1)/floorplan.done
	$$(call flow_orfs,$(1)) do-place
	touch $$@

# Clock tree, then global and detailed routing with fill, then the final
# database, extraction and GDS.
$(FLOW_BUILD)/$(1)/cts.done: $(FLOW_BUILD)/$(1)/backend.key $(FLOW_BUILD)/$(1)/place.done
	$$(call flow_orfs,$(1)) do-cts
	touch $$@

$(FLOW_BUILD)/$(1)/grt.done: $(FLOW_BUILD)/$(1)/cts.done
	$$(call flow_orfs,$(1)) do-5_1_grt
	touch $$@

$(FLOW_BUILD)/$(1)/route.done: $(FLOW_BUILD)/$(1)/grt.done
	$$(call flow_orfs,$(1)) do-5_2_route do-5_3_fillcell
	touch $$@

# The last violations are repaired on the routed database from extracted
# parasitics, and the repaired database becomes 5_route.odb. The partition
# takes four rounds: two repair the data paths, and the third gives the
# registers left short of setup a later clock and isolates weak drivers of
# long nets (run R7). The fourth does the same for registers within 0.02 ns
# of setup, since the third's reading of +0.002 ns was -0.000343 ns at
# sign-off (run R9; trial R10 met it). The rounds are part of the stage's
# key. The top's first two rounds repair only the failing paths and the
# slew and capacitance pins (ECO_DATA_REPAIR = paths in its configuration),
# so that each reroutes a few hundred nets. It takes the third and fourth
# rounds too: after two rounds, run T19's sign-off read one endpoint
# 0.0028 ns short of setup and one net 0.010 ns over the slew limit, on
# which the second round's reroute had moved wires after its own reading.
#
# The router draws the top's clock trunks at minimum width over their last
# micrometres at u_pipeN/clk and at the root gate. After the last round,
# trunk_widen.tcl encodes those paths again with the trunk's rule wherever
# the rule's spacing holds, and lists the rest. The script is part of the
# top's key.
# Run T20's top stopped in its second round, whose incremental global
# route of 77 nets ended in congestion (GRT-0116) on a database that
# detailed routing had left clean. T20 took the first round alone, and its
# sign-off found one driver over its capacitance limit that the second
# round had isolated. That route may now end congested (eco.tcl), and the
# top takes the four rounds again.
#
# Runs T21 and T22 ended with u_pipe3's trunk open: a repair round routed it
# anew and left 17.6 um of Metal3 undrawn, with no violation counted.
# trunk_guard.tcl follows each trunk's shapes from the root gate to the
# partition pin after every round and after trunk_widen.tcl, routes an open
# trunk once more, and stops the stage if it stays open. It is part of the
# top's key.
#
# Run T23's top stopped in its first round: the resizer's buffering move
# rebuilds a net's tree from its global route, found the route of
# u_setup/_13912_ reaching one of its three pins and ended the stage
# (RSZ-0074), after 21 such nets it had passed over (RSZ-0075, all in
# u_setup). Without the buffering move, the same round stopped on the
# buffer removal move (Signal 11 in Resizer::stitchTrees, which joins the
# trees of the nets on both sides of a buffer, again from global routes),
# after sizing and pin swaps had brought the worst path from -0.469 to
# -0.128 ns. The top's setup repair in the rounds therefore takes only the
# moves that build no tree from global routes: sizing and cloning gates,
# swapping pins and splitting loads. The list goes to the resizer through
# the flow's SETUP_MOVE_SEQUENCE and is part of the top's key; the
# partition's rounds keep the resizer's default list.
#
# Useful skew counts as skew in the core domain across the levels, whose
# limit the rounds do not see. The top therefore takes the first two rounds
# alone and leaves useful skew to the last repair stage, which holds every
# clock change to that limit at both corners.
ECO_ROUNDS_vsc_pipe = 1 2 3 4
ECO_ROUNDS_vsc_top  = 1 2
ECO_SCRIPT_vsc_top  = flow/scripts/eco_top.tcl
ECO_SOURCES_vsc_top = flow/scripts/eco_route_capacity.tcl flow/scripts/eco_changes.tcl
ECO_MOVES_vsc_top   = sizeup,swap,clone,split
TRUNK_WIDEN_vsc_top = 1
TRUNK_GUARD_vsc_top = 1
$(FLOW_BUILD)/$(1)/eco.done: $(FLOW_BUILD)/$(1)/route.done $(FLOW_BUILD)/$(1)/eco.key
	rm -f $(call flow_results,$(1))/5_route.odb $(call flow_results,$(1))/5_6_rounds.odb
	$$(if $$(strip $$(ECO_ROUNDS_$(1))),,cp $(call flow_results,$(1))/5_3_fillcell.odb $(call flow_results,$(1))/5_route.odb)
	for round in $$(ECO_ROUNDS_$(1)); do \
	    ECO_ROUND=$$$$round $$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
	        RUN_LOG_NAME_STEM=5_4_eco_extract_$$$$round || exit 1; \
	    ECO_ROUND=$$$$round $$(if $$(ECO_MOVES_$(1)),SETUP_MOVE_SEQUENCE=$$(ECO_MOVES_$(1))) \
	        $$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$$(or $$(ECO_SCRIPT_$(1)),flow/scripts/eco.tcl) \
	        RUN_LOG_NAME_STEM=5_4_eco_$$$$round || exit 1; \
	    test -f $(call flow_results,$(1))/5_route.odb || exit 1; \
	    $$(if $$(TRUNK_GUARD_$(1)),GUARD_STEP=round_$$$$round $$(call flow_orfs,$(1)) run \
	        RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_guard.tcl RUN_LOG_NAME_STEM=5_4_guard_$$$$round || exit 1;) \
	done
	$$(if $$(TRUNK_WIDEN_$(1)),$$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_widen.tcl \
	    RUN_LOG_NAME_STEM=5_5_trunk_widen)
	$$(if $$(TRUNK_GUARD_$(1)),GUARD_STEP=trunk_widen $$(call flow_orfs,$(1)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_guard.tcl RUN_LOG_NAME_STEM=5_5_guard)
	$$(call flow_orfs,$(1)) do-5_route.sdc
	touch $$@

# The top's last repair stage, eco_fix_top.tcl (its header gives the
# rules), brings every clk sink of both levels within the core-domain skew
# limit and repairs the last setup, hold, slew and capacitance misses. The
# partition's clock tree comes from its final database (partition_tree.tcl,
# in the partition's configuration). The stage runs in passes, each on a
# fresh extraction of the one before, so that a pass corrects the one
# before from extracted wires. Run T26's second pass, the last, ended at
# -0.501 ns of setup and 36 slew pins at the next extraction, so there are
# three. The stage has its own key, so that a change to it reruns it
# alone, and starts each time from the rounds' database, kept as
# 5_6_rounds.odb. The trunk guard follows it.
ECO_FIX_vsc_top    = flow/scripts/eco_fix_top.tcl
FIX_PASSES_vsc_top = 1 2 3
$(FLOW_BUILD)/$(1)/fix.key: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(ECO_FIX_$(1)) flow/scripts/eco_extract.tcl flow/scripts/trunk_guard.tcl \
	     flow/scripts/partition_tree.tcl flow/scripts/eco_route_capacity.tcl flow/scripts/eco_changes.tcl; \
	   echo "passes $$(FIX_PASSES_$(1))"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/fix.done: $(FLOW_BUILD)/$(1)/eco.done $(FLOW_BUILD)/$(1)/fix.key
	test -f $(call flow_results,$(1))/5_6_rounds.odb || \
	    cp $(call flow_results,$(1))/5_route.odb $(call flow_results,$(1))/5_6_rounds.odb
	cp $(call flow_results,$(1))/5_6_rounds.odb $(call flow_results,$(1))/5_route.odb
	PARTITION_TREE=$(abspath $(call flow_results,$(1)))/partition_tree.txt $$(call flow_orfs,vsc_pipe) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_tree.tcl RUN_LOG_NAME_STEM=partition_tree
	for pass in $$(FIX_PASSES_$(1)); do \
	    ECO_ROUND=5 $$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
	        RUN_LOG_NAME_STEM=5_6_fix_extract_$$$$pass || exit 1; \
	    PARTITION_TREE=$(abspath $(call flow_results,$(1)))/partition_tree.txt \
	        $$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$$(ECO_FIX_$(1)) \
	        RUN_LOG_NAME_STEM=5_6_fix_$$$$pass || exit 1; \
	done
	GUARD_STEP=fix $$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_guard.tcl \
	    RUN_LOG_NAME_STEM=5_6_guard
	touch $$@

$(FLOW_BUILD)/$(1)/final.done: $(FLOW_BUILD)/$(1)/$$(if $$(ECO_FIX_$(1)),fix,eco).done
	$$(call flow_orfs,$(1)) do-finish
	$$(call flow_orfs,$(1)) do-gds
	touch $$@

.PHONY: flow-synth-$(1) flow-floorplan-$(1) flow-place-$(1) flow-check-$(1)
.PHONY: flow-cts-$(1) flow-grt-$(1) flow-route-$(1) flow-eco-$(1) flow-fix-$(1) flow-final-$(1)
flow-synth-$(1): $(FLOW_BUILD)/$(1)/synth.done
flow-floorplan-$(1): $(FLOW_BUILD)/$(1)/floorplan.done
flow-place-$(1): $(FLOW_BUILD)/$(1)/place.done
flow-cts-$(1): $(FLOW_BUILD)/$(1)/cts.done
flow-grt-$(1): $(FLOW_BUILD)/$(1)/grt.done
flow-route-$(1): $(FLOW_BUILD)/$(1)/route.done
flow-eco-$(1): $(FLOW_BUILD)/$(1)/eco.done
flow-fix-$(1): $(FLOW_BUILD)/$(1)/fix.done
flow-final-$(1): $(FLOW_BUILD)/$(1)/final.done

flow-check-$(1): $(FLOW_BUILD)/$(1)/place.done
	LEVEL=$(1) CONFIG=flow/$(1)/config.mk DATABASE=$(call flow_results,$(1))/3_place.odb \
	    openroad -no_init -exit flow/check_floorplan.tcl

endef

$(eval $(call flow_level,vsc_pipe))
$(eval $(call flow_level,vsc_top))

# The top reads the partition through its abstract views, and its GDS
# takes the partition's final GDS.
$(FLOW_BUILD)/vsc_top/synth.key: $(PIPE_VIEWS_DONE)
$(FLOW_BUILD)/vsc_top/final.done: $(FLOW_BUILD)/vsc_pipe/final.done

# ------------------------------------------------------------------------------
# Abstracts and hand-off views
# ------------------------------------------------------------------------------
# The abstracts come from a copy of the final database whose SDC has no
# driver on clk, because write_timing_model would count that driver into
# every arc. Each corner is written in a session of its own. With both
# corners loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
#
# The top's configuration names no typical corner, so its typical abstract
# is given the kit's typical cells and the partition's typical view here.
# Without them the four partitions would be empty boxes in that view.
VIEWS_TYP_LIBS_vsc_top = TYP_LIB_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(abspath $(PIPE_VIEWS_DIR))/vsc_pipe_typ.lib"

# The SPEF of the views is the sign-off run's extraction at each corner
# (signoff-pipe and signoff-top), named after the Liberty corner that it
# goes with. The netlist is the one that sign-off exported with it: the
# flow's 6_final.v leaves out the antenna diodes, whose nets the SPEF names
# (3,877 read warnings on R12c's views).
VIEWS_SIGNOFF_OUT ?= build/signoff
VIEWS_SDC_DIR     ?= flow/sdc
VIEWS_EXTRACTION   = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

define flow_views

$(FLOW_BUILD)/$(1)/abstract.done: $(FLOW_BUILD)/$(1)/final.done
	cp $(call flow_results,$(1))/6_final.odb $(call flow_results,$(1))/6_views.odb
	cp $(call flow_results,$(1))/6_final.spef $(call flow_results,$(1))/6_views.spef
	grep -v '^set_driving_cell .*\[get_ports {clk}\]$$$$' $(call flow_results,$(1))/6_final.sdc > $(call flow_results,$(1))/6_views.sdc
	$$(call flow_orfs,$(1)) ABSTRACT_SOURCE=6_views CORNERS=fast do-generate_abstract
	$$(call flow_orfs,$(1)) ABSTRACT_SOURCE=6_views CORNERS=slow do-generate_abstract
	$$(call flow_orfs,$(1)) ABSTRACT_SOURCE=6_views CORNERS=typ $$(VIEWS_TYP_LIBS_$(1)) do-generate_abstract
	touch $$@

# The key holds the extracted SPEF and the constraints, which the flow's
# stages do not cover.
$(FLOW_BUILD)/views/$(1).key: FORCE
	@mkdir -p $$(@D)
	@for corner in $(VIEWS_EXTRACTION); do \
	    spef=$(VIEWS_SIGNOFF_OUT)/$(1)/parasitics/$$$${corner#*:}.spef; \
	    test -s $$$$spef || { echo "views: $$$$spef is missing, run the sign-off of $(1) first"; exit 1; }; \
	done
	@test -s $(VIEWS_SIGNOFF_OUT)/$(1)/layout/final.v || { echo "views: $(VIEWS_SIGNOFF_OUT)/$(1)/layout/final.v is missing"; exit 1; }
	@sha256sum $(VIEWS_SIGNOFF_OUT)/$(1)/parasitics/*.spef $(VIEWS_SIGNOFF_OUT)/$(1)/layout/final.v $(VIEWS_SDC_DIR)/$(1).*sdc | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Hand-off views: GDS, LEF, Liberty and SPEF at three corners, netlist, and
# SDC for each mode. The func and bist files source the level's base SDC,
# which is copied beside them.
$(FLOW_BUILD)/views/$(1)/done: $(FLOW_BUILD)/$(1)/abstract.done $(FLOW_BUILD)/views/$(1).key
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(call flow_results,$(1))/6_final.gds $$(@D)/$(1).gds
	cp $(call flow_results,$(1))/$(1).lef $$(@D)/$(1).lef
	cp $(call flow_results,$(1))/$(1)_slow.lib $(call flow_results,$(1))/$(1)_typ.lib \
	   $(call flow_results,$(1))/$(1)_fast.lib $$(@D)/
	cp $(VIEWS_SIGNOFF_OUT)/$(1)/layout/final.v $$(@D)/$(1).v
	for corner in $(VIEWS_EXTRACTION); do \
	    cp $(VIEWS_SIGNOFF_OUT)/$(1)/parasitics/$$$${corner#*:}.spef $$(@D)/$(1)_$$$${corner%%:*}.spef || exit 1; \
	done
	cp $(addprefix $(VIEWS_SDC_DIR)/$(1).,sdc func.sdc shift.sdc bist.sdc) $$(@D)/
	cd $$(@D) && sha256sum $(1)* > SHA256SUMS
	touch $$@

.PHONY: flow-abstract-$(1) flow-views-$(1)
flow-abstract-$(1): $(FLOW_BUILD)/$(1)/abstract.done
flow-views-$(1): $(FLOW_BUILD)/views/$(1)/done

endef

$(eval $(call flow_views,vsc_pipe))
$(eval $(call flow_views,vsc_top))

# Views of the partition at an earlier stage, each corner in a session of
# its own: the placed database (fast and slow, for CI) and the database
# after the clock tree (fast, slow and typical).
define flow_early_views
$(FLOW_BUILD)/vsc_pipe_$(1)/abstract.done: $(FLOW_BUILD)/vsc_pipe/$(1).done
	rm -rf $(FLOW_BUILD)/vsc_pipe_$(1)
	mkdir -p $(FLOW_BUILD)/vsc_pipe_$(1)/results/ihp-sg13g2/vsc_pipe/base
	cp $(call flow_results,vsc_pipe)/$(2).odb $(FLOW_BUILD)/vsc_pipe_$(1)/results/ihp-sg13g2/vsc_pipe/base/$(3).odb
	grep -v '^set_driving_cell .*\[get_ports {clk}\]$$$$' $(call flow_results,vsc_pipe)/$(2).sdc \
	    > $(FLOW_BUILD)/vsc_pipe_$(1)/results/ihp-sg13g2/vsc_pipe/base/$(3).sdc
	for corner in $(4); do \
	    QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS_vsc_pipe) $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	        DESIGN_CONFIG=$(CURDIR)/flow/vsc_pipe/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/vsc_pipe_$(1) \
	        NUM_CORES=$(FLOW_CORES_vsc_pipe) ABSTRACT_SOURCE=$(3) CORNERS=$$$$corner do-generate_abstract || exit 1; \
	done
	touch $$@
endef

$(eval $(call flow_early_views,place,3_place,3_views,fast slow))
$(eval $(call flow_early_views,cts,4_cts,4_views,fast slow typ))

.PHONY: flow-ci flow-test-put-back

# CI takes the partition through placement and holds it to its floorplan.
flow-ci: flow-check-vsc_pipe

# The repairs on the routed database put a sized cell that legalization
# carried away back at its master, place and orientation (eco_changes.tcl).
# flow/tests/put_back.tcl sizes and moves cells of the partition's placed
# database, legalizes them as the repair rounds and the last repair stage
# do, and fails unless the cells put back have their own orientation and
# both supply nets pass check_power_grid.
flow-test-put-back: $(FLOW_BUILD)/vsc_pipe/place.done
	DATABASE=$(call flow_results,vsc_pipe)/3_place.odb FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	    taskset -c $(FLOW_CPUS_vsc_pipe) openroad -no_init -exit flow/tests/put_back.tcl

.PHONY: FORCE
FORCE:
