# =============================================================================
# pca_channel.func.sdc : channel partition, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name smp_clk  -period 10.0  [get_ports smp_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk smp_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk smp_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds the test controls low, so the reset synchronizers are
# in use, the SRAM enables are free and every scan flip-flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Every pin is driven by a repeater of the top and sees the top's wire up to
# its next repeater.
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
# Each budget is the top's share of a path between a top register and a
# partition register, at the slow corner with the 5% derate, counted from the
# mean clock arrival to which the top balances its own registers.
#
#   top register clock to output, with its buffer      0.55 ns
#   top register setup                                 0.30 ns
#   channel wire and repeaters, 3.3 mm at 0.6 ns/mm    2.00 ns
#   top register clock to output at the fast corner    0.10 ns
#   top register hold at the fast corner               0.00 ns
#
#   input   max   0.55 + 2.00 = 2.55, taken as     2.6 ns
#   input   min   fast clock to output             0.1 ns
#   output  max   2.00 + 0.30 = 2.30, taken as     2.4 ns
#   output  min   hold less the shortest wire     -0.1 ns
#
# The longest wire runs from the register file at the north end of the east
# strip to channel 3 at the south. The partition keeps 7.692 - 0.25 - 2.6 =
# 4.84 ns from pin to register, far more than its port registers need.
#
# The sample pins lie on the west edge of the die. They take the top's
# 4.0 ns and 0.8 ns, with 0.3 ns added to the maximum for the port buffer and
# the wire across the die margin.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set smp_outside  [at_mean_arrival smp_clk]

# West sample port
set smp_inputs [get_ports {smp_data[*] smp_valid smp_start}]
set_input_delay  {*}$smp_outside -max 4.3 $smp_inputs
set_input_delay  {*}$smp_outside -min 0.8 $smp_inputs

# Configuration, column and status ports
set top_inputs  [get_ports {ctl_* col_req col_gate[*] cpi_release}]
set top_outputs [get_ports {col_valid col_data[*] cpi_ready cpi_buf sts_*}]
set_input_delay  {*}$core_outside -max  2.6 $top_inputs
set_input_delay  {*}$core_outside -min  0.1 $top_inputs
set_output_delay {*}$core_outside -max  2.4 $top_outputs
set_output_delay {*}$core_outside -min -0.1 $top_outputs

# Scan chain ports
# With scan_en low the chain ends still carry a path to and from their
# flip-flops, so each is timed on the clock of its own chain at half the
# period. Chains 0 to 4 are on core_clk and chain 5 on smp_clk.
set core_chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$core_outside -max 3.846 $core_chain_in
set_input_delay  {*}$core_outside -min 0.0   $core_chain_in
set_output_delay {*}$core_outside -max 3.846 $core_chain_out
set_output_delay {*}$core_outside -min 0.0   $core_chain_out
set_input_delay  {*}$smp_outside  -max 5.0   [get_ports {scan_in[5]}]
set_input_delay  {*}$smp_outside  -min 0.0   [get_ports {scan_in[5]}]
set_output_delay {*}$smp_outside  -max 5.0   [get_ports {scan_out[5]}]
set_output_delay {*}$smp_outside  -min 0.0   [get_ports {scan_out[5]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Both reset pins are asynchronous and reach only the first stages of the
# reset synchronizers, which assert and release each reset on an edge of its
# own clock, so they keep a delay bound from the pin and no hold check.
set reset_ports [get_ports {core_rst_n smp_rst_n}]
set_max_delay 3.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Sample FIFO crossings
# -----------------------------------------------------------------------------
# smp_clk is asynchronous to core_clk, and only the sample FIFO crosses
# between them: its Gray pointers, its words and its reset handshake, each
# into a synchronizer or behind one. Every such path is bounded to one
# core_clk period, so that pointer bits arrive within one cycle of each other
# and a word settles before the pointer that announces it is synchronized.
# Hold has no meaning across the boundary.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks smp_clk]  -to [get_clocks core_clk]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
