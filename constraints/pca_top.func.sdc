# =============================================================================
# pca_top.func.sdc : top level, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 7.692 [get_ports core_clk]

# The chip clock block divides core_clk by 2 and delivers cfg_clk
# edge-aligned on its own port, so it is a generated clock of core_clk and
# every path between the two is an ordinary synchronous path.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

create_clock -name smp_clk -period 10.0 [get_ports smp_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk cfg_clk smp_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk cfg_clk smp_clk}]

# cfg_clk and core_clk
# The chip's clock tree aligns the two pins only to a tolerance, so paths
# between them carry the 0.15 ns that the specification allows between the
# partitions' clock pins, in both directions. An inter-clock uncertainty
# replaces the clocks' own on those paths, so it is given as their sum.
set phase_spread 0.15
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.25 + $phase_spread}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold  [expr {0.05 + $phase_spread}]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds the test controls low, so the clock muxes pass the
# functional clocks, the reset synchronizers are in use and every scan
# flip-flop takes its D input.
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cfg_clk smp_clk scan_clk}]
set_load         0.010                         [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# No smp_clk register lies in the top itself. Each channel's sample ports
# and smp_clk chain ends therefore count from that partition's smp_clk pin,
# which is earlier than its registers' mean arrival, from which the
# partition's own constraints count, and so stricter for hold. In flat
# timing, where that pin belongs to a module, they count from the leaf cell
# that drives it. Counted from the port, the 0.96 ns trunk was made up by
# delay cells on every input. Before the tree the port stands in for it.
proc ::smp_outside {channel} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock smp_clk]
  }
  set pin [get_pins u_channel$channel/smp_clk]
  if {[get_property $pin is_hierarchical]} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output && is_hierarchical == 0"]
  }
  if {[llength $pin] != 1} {
    error "no single reference pin for the samples of channel $channel"
  }
  return [list -clock smp_clk -reference_pin $pin]
}

# West sample ports
foreach channel {0 1 2 3} {
  set smp_inputs [get_ports ch${channel}_smp_*]
  set_input_delay  {*}[::smp_outside $channel] -max 4.0 $smp_inputs
  set_input_delay  {*}[::smp_outside $channel] -min 0.8 $smp_inputs
}

# East result stream
set_input_delay  {*}$core_outside -max 3.1 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 3.1 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_data[*] res_valid}]

# North AXI4-Lite slave
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$cfg_outside -max 7.7 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 7.7 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# Scan chain ports
# With scan_en low the chain ends still carry a path to and from their
# flip-flops, so each is timed on the clock of its own chain at half the period.
# Chains 6c to 6c+4 are channel c on core_clk, 6c+5 its smp_clk chain,
# 24 to 28 the top on core_clk and 29 the top on cfg_clk.
set core_chains {0 1 2 3 4 6 7 8 9 10 12 13 14 15 16 18 19 20 21 22 24 25 26 27 28}
set cfg_chains  {29}

foreach {clock_outside period chains} [list \
        $core_outside             7.692 $core_chains \
        $cfg_outside             15.384 $cfg_chains \
        [::smp_outside 0]          10.0 5 \
        [::smp_outside 1]          10.0 11 \
        [::smp_outside 2]          10.0 17 \
        [::smp_outside 3]          10.0 23] {
    set chain_in  [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
    set chain_out [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
    set_input_delay  {*}$clock_outside -max [expr {0.5 * $period}] $chain_in
    set_input_delay  {*}$clock_outside -min 0.0                    $chain_in
    set_output_delay {*}$clock_outside -max [expr {0.5 * $period}] $chain_out
    set_output_delay {*}$clock_outside -min 0.0                    $chain_out
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Each reset port is asynchronous and reaches only the first stages of the
# synchronizers of its domain, here and inside each partition, so it keeps a
# delay bound from the port and no hold check. The bound covers the wire to the
# farthest partition pin and the partition's own bound of 3.0 ns.
set reset_ports [get_ports {core_rst_n cfg_rst_n smp_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Sample FIFO crossings
# -----------------------------------------------------------------------------
# The smp_clk registers all sit in the partitions, so these bounds apply only
# where the partitions are read flat. A hardened partition shows up as one
# register of cell pca_channel, which is left out of the count.
set smp_registers [lsearch -all -inline -not [lmap cell [all_registers -clock smp_clk] { get_property $cell ref_name }] pca_channel]
if {[llength $smp_registers]} {
    # smp_clk is asynchronous to core_clk, and only the sample FIFO crosses
    # between them, each path into a synchronizer or behind one. Every such
    # path is bounded to one core_clk period, and hold has no meaning there.
    set_max_delay 7.692 -ignore_clock_latency -from [get_clocks smp_clk]  -to [get_clocks core_clk]
    set_max_delay 7.692 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
    set_false_path -hold -from [get_clocks smp_clk]  -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
}
