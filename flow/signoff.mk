# ==============================================================================
# signoff.mk : the project's own sign-off scripts after both levels
# ==============================================================================

SIGNOFF_OUT      ?= build/signoff
SIGNOFF_OWN_OUT  ?= build/signoff-own
SIGNOFF_OWN_CPUS ?= 0-3
SIGNOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_TOP_ODB  ?= build/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.odb
SIGNOFF_PIPE_ODB ?= build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/6_final.odb
SIGNOFF_TOP_GDS  ?= build/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.gds

SIGNOFF_OWN_STEPS = floorplan flat_timing utilization idle_power current_density supply_maps clock_trunks antenna_strict

# The stricter antenna deck is the longest step (about 20 minutes on the
# top); it runs beside the others on CPUs of its own. A step without a
# status file (crashed shell, killed job) counts as failed.
SIGNOFF_OWN_BACKGROUND ?= antenna_strict
SIGNOFF_ANT_CPUS       ?= 4-7

signoff_pinned = taskset -c $(SIGNOFF_OWN_CPUS)
signoff_odb_python = $(signoff_pinned) openroad -no_init -python -exit

.PHONY: signoff-own $(addprefix signoff-own-,$(SIGNOFF_OWN_STEPS)) signoff-own-antenna_strict-test

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# The floorplan and scan check on both levels, placed and final, a log
# each. Every database is checked before the step fails.
SIGNOFF_FLOORPLAN = vsc_pipe:placed:$(dir $(SIGNOFF_PIPE_ODB))3_place.odb \
                    vsc_pipe:final:$(SIGNOFF_PIPE_ODB) \
                    vsc_top:placed:$(dir $(SIGNOFF_TOP_ODB))3_place.odb \
                    vsc_top:final:$(SIGNOFF_TOP_ODB)

signoff-own-floorplan:
	@mkdir -p $(SIGNOFF_OWN_OUT)/floorplan
	@failed=0; \
	for entry in $(SIGNOFF_FLOORPLAN); do \
	    IFS=: read -r level stage database <<< "$$entry"; \
	    log=$(SIGNOFF_OWN_OUT)/floorplan/$$level.$$stage.log; \
	    if LEVEL=$$level STAGE=$$stage CONFIG=flow/$$level/config.mk DATABASE=$$database \
	        $(signoff_pinned) openroad -no_init -exit flow/check_floorplan.tcl > $$log 2>&1; then \
	        echo "pass floorplan $$level $$stage"; \
	    else \
	        echo "FAIL floorplan $$level $$stage, see $$log"; \
	        failed=1; \
	    fi; \
	    grep -E '^(FAIL|OPEN)|ERROR' $$log; \
	done; \
	exit $$failed

# Flat timing reads one corner a session, so the six sessions run in turn and
# every one is reported before the step fails.

signoff-own-flat_timing:
	@failed=0; \
	for mode in func shift bist; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner TOP_OUT=$(SIGNOFF_OUT)/vsc_top PIPE_OUT=$(SIGNOFF_OUT)/vsc_pipe \
	            $(signoff_pinned) sta -no_init -exit scripts/signoff/flat_timing.tcl || failed=1; \
	    done; \
	done; \
	exit $$failed

signoff-own-utilization:
	PIPE_ODB=$(SIGNOFF_PIPE_ODB) TOP_ODB=$(SIGNOFF_TOP_ODB) \
	    $(signoff_pinned) openroad -no_init -exit scripts/signoff/utilization.tcl

signoff-own-idle_power:
	SIGNOFF_OUT=$(SIGNOFF_OUT) $(SIGNOFF_PYTHON) scripts/signoff/idle_power.py

signoff-own-current_density:
	SIGNOFF_OUT=$(SIGNOFF_OUT) $(signoff_odb_python) scripts/signoff/current_density.py

signoff-own-supply_maps:
	SIGNOFF_OUT=$(SIGNOFF_OUT) MAP_DIR=$(SIGNOFF_OWN_OUT)/maps $(signoff_odb_python) scripts/signoff/supply_maps.py

signoff-own-clock_trunks:
	TOP_ODB=$(SIGNOFF_TOP_ODB) $(signoff_odb_python) scripts/signoff/clock_trunks.py

# The top's GDS, partitions inside, by a stricter copy of the kit's antenna
# deck; the router's own check cannot see across a partition's edge.
signoff-own-antenna_strict:
	taskset -c $(SIGNOFF_ANT_CPUS) scripts/signoff/antenna_strict.sh $(SIGNOFF_TOP_GDS) vsc_top $(SIGNOFF_OWN_OUT)/antenna_strict 4

# The check's own test: a gate under a large Metal1 plate, and the same plate
# with a diode that only Metal2 joins, must fail; a small plate must pass.
signoff-own-antenna_strict-test:
	mkdir -p $(SIGNOFF_OWN_OUT)/antenna_test
	$(SIGNOFF_PYTHON) scripts/signoff/antenna_bad_input.py $(SIGNOFF_OWN_OUT)/antenna_test
	! scripts/signoff/antenna_strict.sh $(SIGNOFF_OWN_OUT)/antenna_test/antenna_bad.gds TOP $(SIGNOFF_OWN_OUT)/antenna_test/bad 1
	! scripts/signoff/antenna_strict.sh $(SIGNOFF_OWN_OUT)/antenna_test/antenna_late_diode.gds TOP $(SIGNOFF_OWN_OUT)/antenna_test/late 1
	scripts/signoff/antenna_strict.sh $(SIGNOFF_OWN_OUT)/antenna_test/antenna_good.gds TOP $(SIGNOFF_OWN_OUT)/antenna_test/good 1

# ------------------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------------------
# Each level's LEF and Liberty are read in one OpenROAD session, and its
# netlist, SPEF and SDC in one OpenSTA session for each corner and mode. The
# top takes the partition as the cell of its Liberty. Flat timing runs on the
# views' netlists and SPEF at each corner in func mode, and the top's worst
# slack there is printed beside its figure through the partition's Liberty.
# Every session runs, and the summary lists each failure and figure.

VIEWS_DIR        ?= $(FLOW_BUILD)/views
VIEWS_CHECK_OUT  ?= build/views-check
VIEWS_CHECK_CPUS ?= $(SIGNOFF_OWN_CPUS)

views_pinned = taskset -c $(VIEWS_CHECK_CPUS)

# One session's log is judged by its exit status.
views_session = > $(VIEWS_CHECK_OUT)/$(1).log 2>&1 || { status=$$?; failed=1; \
                echo "FAIL views: $(1) session ended with status $$status" >> $(VIEWS_CHECK_OUT)/$(1).log; }; \
                logs="$$logs $(VIEWS_CHECK_OUT)/$(1).log"

.PHONY: views-check views-check-test

views-check:
	@mkdir -p $(VIEWS_CHECK_OUT)
	@rm -f $(VIEWS_CHECK_OUT)/*.log
	@failed=0; logs=""; \
	for level in vsc_pipe vsc_top; do \
	    (cd $(VIEWS_DIR)/$$level && sha256sum --strict -c SHA256SUMS) $(call views_session,$$level.files); \
	    LEVEL=$$level VIEWS=$(VIEWS_DIR)/$$level \
	        $(views_pinned) openroad -no_init -exit scripts/signoff/views_abstract.tcl $(call views_session,$$level.abstract); \
	done; \
	for corner in slow typ fast; do \
	    MODE=func CORNER=$$corner SDC=$(VIEWS_DIR)/vsc_top/vsc_top.func.sdc \
	    TOP_NETLIST=$(VIEWS_DIR)/vsc_top/vsc_top.v PIPE_NETLIST=$(VIEWS_DIR)/vsc_pipe/vsc_pipe.v \
	    TOP_SPEF=$(VIEWS_DIR)/vsc_top/vsc_top_$$corner.spef PIPE_SPEF=$(VIEWS_DIR)/vsc_pipe/vsc_pipe_$$corner.spef \
	        $(views_pinned) sta -no_init -exit scripts/signoff/flat_timing.tcl > $(VIEWS_CHECK_OUT)/flat.$$corner.log 2>&1; \
	    for level in vsc_pipe vsc_top; do \
	        for mode in func shift bist; do \
	            LEVEL=$$level CORNER=$$corner MODE=$$mode VIEWS=$(VIEWS_DIR)/$$level PIPE_VIEWS=$(VIEWS_DIR)/vsc_pipe \
	            FLAT_LOG=$(VIEWS_CHECK_OUT)/flat.$$corner.log \
	                $(views_pinned) sta -no_init -exit scripts/signoff/views_timing.tcl $(call views_session,$$level.$$corner.$$mode); \
	        done; \
	    done; \
	done; \
	echo "views-check figures, in ns, one corner and one mode a session:"; \
	echo "  figure views: LEVEL CORNER clock_to_output_max VALUE, the slowest arc of the Liberty view"; \
	echo "  figure views: LEVEL CORNER MODE CHECK WNS VALUE TNS VALUE, OpenSTA on the netlist and SPEF"; \
	echo "  figure views: vsc_top CORNER func CHECK liberty VALUE flat VALUE difference VALUE,"; \
	echo "                the top through the partition's Liberty against flat_timing.tcl, liberty minus flat"; \
	grep -h '^\(FAIL\|figure\) views' $$logs; \
	if [ $$failed -ne 0 ]; then echo "VIEWS-CHECK FAIL, logs in $(VIEWS_CHECK_OUT)"; exit 1; fi; \
	echo "VIEWS-CHECK PASS"

# The check's own test, on copies of the partition's views: a Liberty view
# without the pin drain_last must fail the abstract session, and a SPEF cut
# short must fail the timing session. The good views must pass both.
views-check-test:
	rm -rf $(VIEWS_CHECK_OUT)/test
	mkdir -p $(VIEWS_CHECK_OUT)/test/bad_liberty $(VIEWS_CHECK_OUT)/test/bad_spef
	for file in $(VIEWS_DIR)/vsc_pipe/vsc_pipe*; do \
	    ln -s $(abspath $(VIEWS_DIR))/vsc_pipe/$$(basename $$file) $(VIEWS_CHECK_OUT)/test/bad_liberty/; \
	    ln -s $(abspath $(VIEWS_DIR))/vsc_pipe/$$(basename $$file) $(VIEWS_CHECK_OUT)/test/bad_spef/; \
	done
	rm $(VIEWS_CHECK_OUT)/test/bad_liberty/vsc_pipe_slow.lib $(VIEWS_CHECK_OUT)/test/bad_spef/vsc_pipe_slow.spef
	sed '/^    pin("drain_last") {/,/^    }/d' $(VIEWS_DIR)/vsc_pipe/vsc_pipe_slow.lib > $(VIEWS_CHECK_OUT)/test/bad_liberty/vsc_pipe_slow.lib
	! cmp -s $(VIEWS_DIR)/vsc_pipe/vsc_pipe_slow.lib $(VIEWS_CHECK_OUT)/test/bad_liberty/vsc_pipe_slow.lib
	head -c 20000000 $(VIEWS_DIR)/vsc_pipe/vsc_pipe_slow.spef > $(VIEWS_CHECK_OUT)/test/bad_spef/vsc_pipe_slow.spef
	! LEVEL=vsc_pipe VIEWS=$(VIEWS_CHECK_OUT)/test/bad_liberty \
	    $(views_pinned) openroad -no_init -exit scripts/signoff/views_abstract.tcl > $(VIEWS_CHECK_OUT)/test/bad_liberty.log 2>&1
	grep '^FAIL views' $(VIEWS_CHECK_OUT)/test/bad_liberty.log
	! LEVEL=vsc_pipe CORNER=slow MODE=func VIEWS=$(VIEWS_CHECK_OUT)/test/bad_spef \
	    $(views_pinned) sta -no_init -exit scripts/signoff/views_timing.tcl > $(VIEWS_CHECK_OUT)/test/bad_spef.log 2>&1
	grep '^FAIL views' $(VIEWS_CHECK_OUT)/test/bad_spef.log
	LEVEL=vsc_pipe VIEWS=$(VIEWS_DIR)/vsc_pipe \
	    $(views_pinned) openroad -no_init -exit scripts/signoff/views_abstract.tcl > $(VIEWS_CHECK_OUT)/test/good_liberty.log 2>&1
	LEVEL=vsc_pipe CORNER=slow MODE=func VIEWS=$(VIEWS_DIR)/vsc_pipe \
	    $(views_pinned) sta -no_init -exit scripts/signoff/views_timing.tcl > $(VIEWS_CHECK_OUT)/test/good_spef.log 2>&1
	@echo "views-check-test: both bad inputs failed and the good views passed"

# ------------------------------------------------------------------------------
# All steps in order
# ------------------------------------------------------------------------------
# Each step logs to its own file. Every step runs, whatever the ones before
# it gave, and the summary lists the verdict of each; one failure fails the
# whole.

signoff-own:
	@mkdir -p $(SIGNOFF_OWN_OUT)
	@rm -f $(SIGNOFF_OWN_OUT)/*.log $(SIGNOFF_OWN_OUT)/*.status
	@for step in $(SIGNOFF_OWN_BACKGROUND); do \
	    echo "signoff-own: $$step (beside the others)"; \
	    ( $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-own-$$step > $(SIGNOFF_OWN_OUT)/$$step.log 2>&1; \
	      echo $$? > $(SIGNOFF_OWN_OUT)/$$step.status ) & \
	done; \
	for step in $(filter-out $(SIGNOFF_OWN_BACKGROUND),$(SIGNOFF_OWN_STEPS)); do \
	    echo "signoff-own: $$step"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-own-$$step > $(SIGNOFF_OWN_OUT)/$$step.log 2>&1; \
	    echo $$? > $(SIGNOFF_OWN_OUT)/$$step.status; \
	done; \
	wait; \
	failed=""; \
	for step in $(SIGNOFF_OWN_STEPS); do \
	    if [ "$$(cat $(SIGNOFF_OWN_OUT)/$$step.status 2>/dev/null)" = 0 ]; then \
	        summary="$$summary$$(printf '%-16s pass' $$step)\n"; \
	    else \
	        failed="$$failed $$step"; \
	        summary="$$summary$$(printf '%-16s FAIL, see %s' $$step $(SIGNOFF_OWN_OUT)/$$step.log)\n"; \
	    fi; \
	    grep -E '^(FAIL|pass|note)' $(SIGNOFF_OWN_OUT)/$$step.log || true; \
	done; \
	echo "signoff-own summary"; \
	printf "$$summary"; \
	if [ -n "$$failed" ]; then \
	    echo "SIGNOFF-OWN FAIL at$$failed"; \
	    exit 1; \
	fi; \
	echo "SIGNOFF-OWN PASS"
