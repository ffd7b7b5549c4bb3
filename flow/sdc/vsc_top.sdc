# ==============================================================================
# vsc_top.sdc : top-level constraints at functional clock rates
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck  -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# OCV on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# APB and the TAP reach the core through four-phase handshakes whose data is
# held until the far side acknowledges, and the core reset state reaches
# pclk and tck through synchronizers. Each crossing is bounded by the core
# period so that held data settles before the synchronized request is seen,
# and hold is not checked because the two clocks have no phase relation.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold                     -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold                     -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks tck]  -to [get_clocks clk]
set_false_path -hold                     -from [get_clocks tck]  -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]
set_false_path -hold                     -from [get_clocks clk]  -to [get_clocks tck]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# test_mode switches every reset synchronizer to its bypass, which turns the
# port into the root of the whole reset tree. Only the shift mode uses that
# path, at 40 ns, so the flow and the functional modes hold test_mode low.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer, so its port has no clock. The bound keeps the assertion at
# every synchronizer within one core period. Hold has no meaning on an
# unclocked assertion.
set_max_delay 8.51 -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# AXI4 read master, north
set_input_delay  {*}$core -max 4.6 [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set_input_delay  {*}$core -min 0.0 [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set_output_delay {*}$core -max 4.6 [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]

# command stream, west
set_input_delay  {*}$core -max 3.0 [get_ports {cmd_valid cmd_data*}]
set_input_delay  {*}$core -min 0.0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max 3.0 [get_ports cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]

# tile stream, east
set_input_delay  {*}$core -max 3.8 [get_ports tile_tready]
set_input_delay  {*}$core -min 0.0 [get_ports tile_tready]
set_output_delay {*}$core -max 3.8 [get_ports {tile_tvalid tile_tdata* tile_tlast tile_tuser*}]
set_output_delay {*}$core -min 0.0 [get_ports {tile_tvalid tile_tdata* tile_tlast tile_tuser*}]

# APB3, south
set_input_delay  {*}$apb -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 8.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# JTAG, south
# jtag_tdo is launched on the falling edge of tck and captured outside on the
# rising edge, so it has half a period less than the other JTAG ports.
set_input_delay  {*}$jtag -max 10.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$jtag -min  0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$jtag -max 10.0 [get_ports jtag_tdo]
set_output_delay {*}$jtag -min  0.0 [get_ports jtag_tdo]

# test controls and scan, south
# scan_en is static outside scan. It is timed here at the core clock so that
# it gets a buffer tree and the shift paths get hold repair. The partitions
# take it with an input budget of 2.90 ns (their own constraints), so a
# budget of 4.0 ns here left the top's tree 1.1 ns less than nothing and
# repair stalled on the partition pins (runs T7, F1 to F4). At 1.0 ns the
# top's tree has 1.9 ns to each partition pin. In scan the port is timed by
# the shift mode, at 40 ns with its 10 ns budget; this figure is the flow's.
set_input_delay  {*}$core -max 1.0 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core -min 0.0 [get_ports {test_mode scan_en}]
# The pclk and tck chains (33 and 34) take scan_en too. Its budget above is
# the core clock's, and after the tree the input counts the core clock's
# mean arrival while the bound to tck and pclk ignores latency, so those
# paths would miss by the whole core tree. scan_en only changes between
# shift and capture with the clocks stopped, so they are cut. The mode
# files hold scan_en constant, so the cut is for the flow alone.
if {![info exists sdc_mode]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks {pclk tck}]
}
# chains 0 to 32 run on clk, 33 on pclk and 34 on tck
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max  4.0 [get_ports $core_scan_in]
set_input_delay  {*}$core -min  0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max  4.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min  0.0 [get_ports $core_scan_out]
set_input_delay  {*}$apb  -max  8.0 [get_ports {scan_in[33]}]
set_input_delay  {*}$apb  -min  0.0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb  -max  8.0 [get_ports {scan_out[33]}]
set_output_delay {*}$apb  -min  0.0 [get_ports {scan_out[33]}]
set_input_delay  {*}$jtag -max 10.0 [get_ports {scan_in[34]}]
set_input_delay  {*}$jtag -min  0.0 [get_ports {scan_in[34]}]
set_output_delay {*}$jtag -max 10.0 [get_ports {scan_out[34]}]
set_output_delay {*}$jtag -min  0.0 [get_ports {scan_out[34]}]
