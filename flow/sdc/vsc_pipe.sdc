# ==============================================================================
# vsc_pipe.sdc : partition constraints at the core clock
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# OCV on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port is registered on both sides of the boundary, so a port path is
# one top register, the spine and one pipe register. The budgets count from
# the mean clock arrival at the pipe's registers (ns).
#
#   input -max
#     top register clock to output, slow, 5% derate       0.55
#     spine wire and repeaters, upper end                 2.00
#     skew between the levels' mean arrivals (half 0.7)   0.35
#     total                                               2.90
#
#   output -max
#     spine wire and repeaters, upper end                 2.00
#     top register setup, slow                            0.25
#     skew between the levels' mean arrivals (half 0.7)   0.35
#     total                                               2.60
#
#   input -min
#     top register clock to output, fast, 5% derate       0.12
#     fast-corner share of the skew                      -0.12
#     total                                               0.00
#
#   output -min, the top's hold requirement as a delay
#     top register hold, fast                            -0.05
#     fast-corner share of the skew                      -0.05
#     total                                              -0.10
#
# The pipe keeps 5.36 ns from an input port to its first register and
# 5.66 ns from its last register to an output port, enough for a port buffer
# and the wire to the registers at the port edge.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set input_max   2.90
set input_min   0.00
set output_max  2.60
set output_min -0.10

# work items and polygons
set_input_delay  {*}$core -max $input_max  [get_ports {work_valid work_kind* work_data* poly_valid poly_data*}]
set_input_delay  {*}$core -min $input_min  [get_ports {work_valid work_kind* work_data* poly_valid poly_data*}]
set_output_delay {*}$core -max $output_max [get_ports {work_ready poly_ready}]
set_output_delay {*}$core -min $output_min [get_ports {work_ready poly_ready}]

# brick fetch and fill
set_input_delay  {*}$core -max $input_max  [get_ports {fetch_ready fill_valid fill_data* fill_slot* fill_beat*}]
set_input_delay  {*}$core -min $input_min  [get_ports {fetch_ready fill_valid fill_data* fill_slot* fill_beat*}]
set_output_delay {*}$core -max $output_max [get_ports {fetch_valid fetch_data*}]
set_output_delay {*}$core -min $output_min [get_ports {fetch_valid fetch_data*}]

# tile drain
set_input_delay  {*}$core -max $input_max  [get_ports drain_ready]
set_input_delay  {*}$core -min $input_min  [get_ports drain_ready]
set_output_delay {*}$core -max $output_max [get_ports {drain_valid drain_data* drain_last drain_tile*}]
set_output_delay {*}$core -min $output_min [get_ports {drain_valid drain_data* drain_last drain_tile*}]

# memory BIST
set_input_delay  {*}$core -max $input_max  [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_port_b bist_compare bist_clear bist_done}]
set_input_delay  {*}$core -min $input_min  [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_port_b bist_compare bist_clear bist_done}]
set_output_delay {*}$core -max $output_max [get_ports bist_fail*]
set_output_delay {*}$core -min $output_min [get_ports bist_fail*]

# status and counters
set_output_delay {*}$core -max $output_max [get_ports {pipe_idle demand_count* fill_count*}]
set_output_delay {*}$core -min $output_min [get_ports {pipe_idle demand_count* fill_count*}]

# reset and test
# rst_n comes from the top's synchronizer, so it is a core-clock input whose
# release is held to recovery and removal at every register.
set_input_delay  {*}$core -max $input_max  [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay  {*}$core -min $input_min  [get_ports {rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$core -max $output_max [get_ports scan_out*]
set_output_delay {*}$core -min $output_min [get_ports scan_out*]
