# ==============================================================================
# vsc_top.shift.sdc : top level in scan shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
create_clock -name tck  -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# OCV on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Shift is defined by both held high for the whole load and unload.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# Chains never mix clocks, but the functional crossings stay in the netlist
# and the tester's clocks keep no phase relation. They are bounded by one
# shift period, with hold left out as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold                     -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold                     -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck]  -to [get_clocks clk]
set_false_path -hold                     -from [get_clocks tck]  -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]
set_false_path -hold                     -from [get_clocks clk]  -to [get_clocks tck]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# test_mode bypasses the synchronizers, so the tester's reset reaches every
# register directly. It is bounded by one shift period, hold left out as in
# functional mode because the tester changes it only between patterns.
set_max_delay 40.0 -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port has the tester's 10 ns of the 40 ns period, counted from the
# clock of the logic behind it.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# core clock ports and chains 0 to 32
set core_inputs  [get_ports {test_mode scan_en m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast cmd_valid cmd_data* tile_tready}]
set core_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready cmd_ready tile_tvalid tile_tdata* tile_tlast tile_tuser*}]
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min  0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min  0.0 $core_outputs

# APB ports and chain 33
set_input_delay  {*}$apb -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[33]}]
set_input_delay  {*}$apb -min  0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[33]}]
set_output_delay {*}$apb -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[33]}]
set_output_delay {*}$apb -min  0.0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[33]}]

# JTAG ports and chain 34
set_input_delay  {*}$jtag -max 10.0 [get_ports {jtag_tms jtag_tdi scan_in[34]}]
set_input_delay  {*}$jtag -min  0.0 [get_ports {jtag_tms jtag_tdi scan_in[34]}]
set_output_delay {*}$jtag -max 10.0 [get_ports {jtag_tdo scan_out[34]}]
set_output_delay {*}$jtag -min  0.0 [get_ports {jtag_tdo scan_out[34]}]
