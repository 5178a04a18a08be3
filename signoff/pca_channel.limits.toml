# Rectorite-PCA channel partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 52000                       # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.5                   # half of the 3% rail budget, the top has the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692                   # 130 MHz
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

[[goal]]
figure = "bench_pulse_interval_cycles"
max = 320                           # 32 x ceil(17/L) + 32 at L = 2, the lane count set at trial synthesis

# outline at the specified 62% utilization: standard cells and four SRAMs at RTL freeze, LANES = 2
[[goal]]
figure = "die_area_um2"
max = 1620000
