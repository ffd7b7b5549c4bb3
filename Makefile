# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF     ?= signoff
THREADS     ?= 8
BUILD       := build

.PHONY: all ci ci-parts cases check-cases model-check bench bench-pipe early early-pipe early-top model signoff views clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf $(BUILD)/cases_check
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases_check
	diff -r tests/cases $(BUILD)/cases_check

model-check:
	$(PYTHON) model/vsc_model.py --self-test

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	dpkg -s rumur >/dev/null 2>&1 || (apt-get update && apt-get install -y rumur)
	bash model/murphi/run.sh $(BUILD)/murphi

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/vsc_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/vsc_top.function

bench-pipe:
	$(SIGNOFF) run signoff/vsc_pipe.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/vsc_pipe.function

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
include flow/flow.mk

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
PIPE_PLACED = $(call flow_results,vsc_pipe)/3_place.odb
TOP_SYNTH   = $(call flow_results,vsc_top)/1_2_yosys.v

early-pipe: flow-place-vsc_pipe
	$(SIGNOFF) run signoff/vsc_pipe.toml -j $(THREADS) --early $(PIPE_PLACED) --out $(BUILD)/signoff/vsc_pipe.early

early-top: flow-synth-vsc_top
	$(SIGNOFF) run signoff/vsc_top.toml -j $(THREADS) --early $(TOP_SYNTH) --out $(BUILD)/signoff/vsc_top.early

early: early-pipe early-top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each level is signed off whole at the benchmark render. Power and IR run a
# second time at the all-macro BIST run, and power a third time over the
# workload's idle window, for the own scripts that compare them.
SIGNOFF_CPUS ?= 0-7

signoff_level = taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/$(1).toml -j $(THREADS)

signoff-pipe: flow-final-vsc_pipe
	-$(call signoff_level,vsc_pipe) --out $(BUILD)/signoff/vsc_pipe
	-$(call signoff_level,vsc_pipe) --only power,ir -D workload="+test=mbist +bist_only" \
	    -D power_from=bist_start_ns -D power_to=bist_end_ns --out $(BUILD)/signoff/vsc_pipe.bist
	-$(call signoff_level,vsc_pipe) --only power -D power_from=idle_start_ns -D power_to=idle_end_ns \
	    --out $(BUILD)/signoff/vsc_pipe.idle

signoff-top: flow-final-vsc_top
	-$(call signoff_level,vsc_top) --out $(BUILD)/signoff/vsc_top
	-$(call signoff_level,vsc_top) --only power,ir -D workload="+test=mbist +bist_only" \
	    -D power_from=bist_start_ns -D power_to=bist_end_ns --out $(BUILD)/signoff/vsc_top.bist
	-$(call signoff_level,vsc_top) --only power -D power_from=idle_start_ns -D power_to=idle_end_ns \
	    --out $(BUILD)/signoff/vsc_top.idle

# The command's verdicts are read from each report after the own scripts.
signoff: signoff-pipe signoff-top
	-$(MAKE) --no-print-directory signoff-own
	-$(MAKE) --no-print-directory signoff-sim
	@$(PYTHON) scripts/verdicts.py $(addprefix $(BUILD)/signoff/,vsc_pipe vsc_pipe.bist vsc_pipe.idle vsc_top vsc_top.bist vsc_top.idle)

# Hand-off views of both levels under build/flow/views/, after the sign-off
# runs whose extraction gives their SPEF. views-check (flow/signoff.mk) reads
# them back.
views: flow-views-vsc_pipe flow-views-vsc_top

include flow/signoff.mk
include flow/sim_signoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The two benches and the partition's flow run side by side, four threads
# each; the top reads the placed partition's views (PIPE_VIEWS_FROM).
CI_JOBS    ?= 4
CI_THREADS ?= 4

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) -O PIPE_VIEWS_FROM=placed THREADS=$(CI_THREADS) ci-parts

ci-parts: model-check check-cases bench bench-pipe flow-ci early

clean:
	rm -rf $(BUILD)/*
