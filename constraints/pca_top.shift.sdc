# =============================================================================
# pca_top.shift.sdc : top level, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds the test controls high, so every clock mux selects
# scan_clk, the reset ports reach every register past their synchronizers,
# the SRAM enables are held off and every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cfg_clk smp_clk scan_clk}]
set_load         0.010                         [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The tester drives and samples every port on scan_clk, with a fifth of the
# period for its own share. The functional clock ports are stopped at the
# clock muxes.
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

set tester_inputs [get_ports {ch*_smp_* res_ready core_rst_n cfg_rst_n smp_rst_n scan_in[*]}]
set axi_inputs    [get_ports -filter "direction == input" axi_*]
set_input_delay  {*}$scan_outside -max 8.0 $tester_inputs
set_input_delay  {*}$scan_outside -min 0.0 $tester_inputs
set_input_delay  {*}$scan_outside -max 8.0 $axi_inputs
set_input_delay  {*}$scan_outside -min 0.0 $axi_inputs
set_output_delay {*}$scan_outside -max 8.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
