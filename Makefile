# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF     ?= signoff
THREADS     ?= 8
BUILD       := build

.PHONY: all ci ci-parts cases check-cases model-check unit bench bench-pipe function function-pipe early early-pipe early-top model signoff signoff-verdicts views clean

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
# FUNCTION_CPUS pins the function runs, when set.
FUNCTION_THREADS ?= $(THREADS)
FUNCTION_CPUS    ?=

function_run = $(if $(FUNCTION_CPUS),taskset -c $(FUNCTION_CPUS)) $(SIGNOFF) run signoff/$(1).toml \
               -j $(FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(1).function

bench:
	$(SIGNOFF) run signoff/vsc_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/vsc_top.bench

bench-pipe:
	$(SIGNOFF) run signoff/vsc_pipe.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/vsc_pipe.bench

function:
	$(call function_run,vsc_top)

function-pipe:
	$(call function_run,vsc_pipe)

# Four-state unit benches of the clock-domain crossings (Icarus, RTL and
# generic gates)
unit:
	scripts/unit_sims.sh . $(BUILD)/unit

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
# Each level is signed off whole at the benchmark render, with --record so
# that runs/signoff.csv takes the figures of the run. Power and IR run a
# second time at the all-macro BIST run, and power a third time over the
# workload's idle window, for the own scripts that compare them. The
# partition's three runs take CPUs 12 to 14 in turn, beside the top's flow
# on 0 to 11 (flow.mk); the top's three run side by side on all fifteen.
SIGNOFF_RECORD ?= --record
SIGNOFF_BIST    = --only power,ir -D workload="+test=mbist +bist_only" \
                  -D power_from=bist_start_ns -D power_to=bist_end_ns
SIGNOFF_IDLE    = --only power -D power_from=idle_start_ns -D power_to=idle_end_ns

signoff_run = taskset -c $(2) $(SIGNOFF) run signoff/$(1).toml -j $(3)

signoff-pipe: flow-final-vsc_pipe
	-$(call signoff_run,vsc_pipe,12-14,3) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/vsc_pipe
	-$(call signoff_run,vsc_pipe,12-14,3) $(SIGNOFF_BIST) --out $(BUILD)/signoff/vsc_pipe.bist
	-$(call signoff_run,vsc_pipe,12-14,3) $(SIGNOFF_IDLE) --out $(BUILD)/signoff/vsc_pipe.idle

signoff-top: flow-final-vsc_top
	-$(call signoff_run,vsc_top,10-12,3) $(SIGNOFF_BIST) --out $(BUILD)/signoff/vsc_top.bist & \
	 $(call signoff_run,vsc_top,13-14,2) $(SIGNOFF_IDLE) --out $(BUILD)/signoff/vsc_top.idle & \
	 $(call signoff_run,vsc_top,0-9,10) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/vsc_top; \
	 wait

# The partition's sign-off runs while the top is built. The own scripts
# (CPUs 0-7) and the netlist simulations (CPU 12) then run side by side, and
# the command's verdicts are read from each report after them. Every part
# runs and reports before signoff-verdicts fails on any of them.
SIGNOFF_RUNS ?= vsc_pipe vsc_pipe.bist vsc_pipe.idle vsc_top vsc_top.bist vsc_top.idle

signoff:
	$(MAKE) --no-print-directory -j2 signoff-pipe signoff-top
	$(MAKE) --no-print-directory signoff-verdicts

signoff-verdicts:
	@failed=""; \
	$(MAKE) --no-print-directory -k -j2 signoff-own signoff-sim || failed="own scripts or netlist simulations"; \
	$(PYTHON) scripts/verdicts.py $(addprefix $(BUILD)/signoff/,$(SIGNOFF_RUNS)) || \
	    failed="$${failed:+$$failed, }sign-off command"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL ($$failed)"; exit 1; fi; \
	echo "make signoff: PASS"

# Hand-off views of both levels under build/flow/views/, after the sign-off
# runs whose extraction gives their SPEF. views-check (flow/signoff.mk) reads
# them back.
views: flow-views-vsc_pipe flow-views-vsc_top

include flow/signoff.mk
include flow/sim_signoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The partition's flow keeps its own CPUs and threads (flow.mk), and the top
# reads the placed partition's views (PIPE_VIEWS_FROM). The function runs of
# both levels share the other ten of CI's fifteen CPUs, twelve threads each.
# The sign-off command gives its bench, coverage and mutant builds four
# threads each and starts a build only while a thread is free. Each build
# spends most of its time compiling one large file, so the three should
# start together. At nine threads the mutant build of the top started 3.5
# minutes late, at twelve at once.
CI_JOBS             ?= 6
CI_THREADS          ?= 4
CI_FUNCTION_THREADS ?= 12
CI_FUNCTION_CPUS    ?= 5-14

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) -O PIPE_VIEWS_FROM=placed THREADS=$(CI_THREADS) \
	    FUNCTION_THREADS=$(CI_FUNCTION_THREADS) FUNCTION_CPUS=$(CI_FUNCTION_CPUS) ci-parts

ci-parts: model-check check-cases unit function function-pipe flow-ci flow-test-put-back early

clean:
	rm -rf $(BUILD)/*
