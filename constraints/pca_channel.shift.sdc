# =============================================================================
# pca_channel.shift.sdc : channel partition, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The top's clock muxes put scan_clk on both clock pins, so one clock is
# created on the two of them.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk smp_clk}]

set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds the test controls high, so the reset pins reach every
# register past their synchronizers, the SRAM enables are held off and every
# scan flip-flop takes its scan input.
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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk smp_clk}]
set_load         0.020                         [all_outputs]

# The scan chain ends are the exception: the top carries them to its south
# edge without repeaters, and the south pins of the southernmost partition
# face the die margin, where no repeater can stand. That run is about 1.3 mm,
# 0.16 pF routed in run R7, where a smallest buffer inside the partition drove
# it with a 0.98 ns slew and the top missed setup on smp_clk by 0.17 ns. The
# scan outputs are therefore built for 0.20 pF at a slew of 0.4 ns.
set_load           0.200 [get_ports {scan_out[*]}]
set_max_transition 0.400 [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The tester takes a fifth of the scan_clk period (8.0 ns) at the top's ports,
# and the top's wires add up to 2.0 ns, so every pin gets 10.0 ns. Pins that
# face a top register need far less.
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

set tester_inputs [get_ports {smp_data[*] smp_valid smp_start ctl_* col_req col_gate[*] cpi_release core_rst_n smp_rst_n scan_in[*]}]
set_input_delay  {*}$scan_outside -max 10.0 $tester_inputs
set_input_delay  {*}$scan_outside -min  0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min  0.0 [all_outputs]
