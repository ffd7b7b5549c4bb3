# ==============================================================================
# sim_signoff.mk : netlist and four-state simulations for sign-off
# ==============================================================================

SIM_BUILD        ?= build/signoff-sim
SIM_CPUS         ?= 12
SIM_PIPE_NETLIST ?= build/signoff/vsc_pipe/layout/final.v
SIM_TOP_NETLIST  ?= build/signoff/vsc_top/layout/final.v
SIM_LIBERTY      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SIM_CHECKS = scan-pipe scan-top bist reset-x blend

sim_env = SIM_BUILD=$(SIM_BUILD) SIM_CPUS=$(SIM_CPUS) SIM_LIBERTY=$(SIM_LIBERTY) \
          SIM_PIPE_NETLIST=$(SIM_PIPE_NETLIST) SIM_TOP_NETLIST=$(SIM_TOP_NETLIST)

.PHONY: signoff-sim $(addprefix sim-,$(SIM_CHECKS))

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

signoff-sim:
	@mkdir -p $(SIM_BUILD)
	@rm -f $(SIM_BUILD)/summary.txt
	@for check in $(SIM_CHECKS); do \
	    $(MAKE) --no-print-directory sim-$$check || printf '%-17s FAIL\n' sim-$$check >> $(SIM_BUILD)/summary.txt; \
	done
	@echo "netlist and four-state simulations:"
	@cat $(SIM_BUILD)/summary.txt
	@test $$(grep -c ' PASS ' $(SIM_BUILD)/summary.txt) -eq $(words $(SIM_CHECKS))

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Yosys writes every cell of the Liberty as a Verilog module, except the two
# clock gates, which tb/netlist/sg13g2_clock_gates.v provides.

$(SIM_BUILD)/cells.v: $(SIM_LIBERTY)
	@mkdir -p $(@D)
	taskset -c $(SIM_CPUS) yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

sim-scan-pipe: $(SIM_BUILD)/cells.v
	$(sim_env) scripts/signoff/sim_scan.sh vsc_pipe

sim-scan-top: $(SIM_BUILD)/cells.v
	$(sim_env) scripts/signoff/sim_scan.sh vsc_top

sim-bist: $(SIM_BUILD)/cells.v
	$(sim_env) scripts/signoff/sim_bist.sh

sim-reset-x:
	$(sim_env) scripts/signoff/sim_reset_x.sh

sim-blend: $(SIM_BUILD)/cells.v
	$(sim_env) scripts/signoff/sim_blend.sh
