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

SIGNOFF_OWN_STEPS = flat_timing utilization idle_power current_density supply_maps clock_trunks antenna_strict

signoff_pinned = taskset -c $(SIGNOFF_OWN_CPUS)
signoff_odb_python = $(signoff_pinned) openroad -no_init -python -exit

.PHONY: signoff-own $(addprefix signoff-own-,$(SIGNOFF_OWN_STEPS)) signoff-own-antenna_strict-test

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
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
	$(signoff_pinned) scripts/signoff/antenna_strict.sh $(SIGNOFF_TOP_GDS) vsc_top $(SIGNOFF_OWN_OUT)/antenna_strict 4

# The check's own test: a gate under a large Metal1 plate, and the same plate
# with a diode that only Metal2 joins, must fail; a small plate must pass.
signoff-own-antenna_strict-test:
	mkdir -p $(SIGNOFF_OWN_OUT)/antenna_test
	$(SIGNOFF_PYTHON) scripts/signoff/antenna_bad_input.py $(SIGNOFF_OWN_OUT)/antenna_test
	! scripts/signoff/antenna_strict.sh $(SIGNOFF_OWN_OUT)/antenna_test/antenna_bad.gds TOP $(SIGNOFF_OWN_OUT)/antenna_test/bad 1
	! scripts/signoff/antenna_strict.sh $(SIGNOFF_OWN_OUT)/antenna_test/antenna_late_diode.gds TOP $(SIGNOFF_OWN_OUT)/antenna_test/late 1
	scripts/signoff/antenna_strict.sh $(SIGNOFF_OWN_OUT)/antenna_test/antenna_good.gds TOP $(SIGNOFF_OWN_OUT)/antenna_test/good 1

# ------------------------------------------------------------------------------
# All steps in order
# ------------------------------------------------------------------------------
# Each step logs to its own file. Every step runs, whatever the ones before
# it gave, and the summary lists the verdict of each; one failure fails the
# whole.

signoff-own:
	@mkdir -p $(SIGNOFF_OWN_OUT)
	@rm -f $(SIGNOFF_OWN_OUT)/*.log
	@failed=""; \
	for step in $(SIGNOFF_OWN_STEPS); do \
	    echo "signoff-own: $$step"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-own-$$step > $(SIGNOFF_OWN_OUT)/$$step.log 2>&1; then \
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
