# Rectorite-PCA top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 42000                       # twice the planned 21,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                   # half of the 3% rail budget, each partition has the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692                   # 130 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.384                  # core_clk divided by 2, edge-aligned
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 10.0                    # 100 MHz, asynchronous
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                    # 25 MHz
uncertainty_ns = [0.05, 0.25]

# West sample ports, capture block abuts
[[timing.port]]
name = "ch*_smp_*"
modes = ["func"]
input_ns = [0.8, 4.0]

# East result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# North AXI4-Lite, control fabric across the die
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

[[goal]]
figure = "bench_pulse_interval_cycles"
max = 320                           # 32 x ceil(17/L) + 32 at L = 2, the lane count set at trial synthesis

# outline at the specified utilizations: four partitions at 62%, the top's own cells and eight SRAMs at 60% of the core less the partitions (RTL freeze, LANES = 2)
[[goal]]
figure = "die_area_um2"
max = 8800000
