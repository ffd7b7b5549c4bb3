# ==============================================================================
# vsc_pipe.shift.sdc : partition in scan shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The boundary is the same wire as in functional mode, so the functional
# budgets stand. Scan ports pass straight through the top to its own ports,
# where the tester's 10 ns of the 40 ns period is budgeted.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max  2.90 [all_inputs -no_clocks]
set_input_delay  {*}$core -min  0.00 [all_inputs -no_clocks]
set_output_delay {*}$core -max  2.60 [all_outputs]
set_output_delay {*}$core -min -0.10 [all_outputs]
