# =============================================================================
# pca_channel.settings.toml : sign-off settings of every channel partition layout
# =============================================================================

include = "signoff/pca_channel.limits.toml"

# The flow places and routes with the kit's own technology and cell views, so
# sign-off reads the same ones.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pca_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pca_channel.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The top's share of every path through a pin, as derived in the functional
# constraints: the sample pins carry the top's west budget and 0.3 ns of the
# top's port buffer and wire, the other pins one register and the longest
# channel wire of the top.
[[timing.port]]
name     = ["smp_data*", "smp_valid", "smp_start"]
modes    = ["func"]
input_ns = [0.8, 4.3]

[[timing.port]]
name      = ["ctl_*", "col_*", "cpi_*", "sts_*"]
modes     = ["func"]
input_ns  = [0.1, 2.6]
output_ns = [-0.1, 2.4]

# Scan chain ends are timed on their own chain's clock in functional mode
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# The tester's share of the scan_clk period and the top's wires
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name   = ["core_clk", "smp_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.wr_gray_q", "u_capture.u_fifo.rd_gray_q"]
reason = "sample FIFO pointers, Gray-coded, one bit changes per write or read"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.u_fifo.entry_q"]
reason = "sample FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["u_fifo_read_reset.chain"]
modes  = ["func"]
reason = "the FIFO read side's reset clears the write side's reset synchronizer once the read side is in reset, and the synchronizer releases it on smp_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "smp_rst_n"]
modes  = ["func"]
reason = "reset pins from outside, taken by the reset synchronizers, which assert and release the core, capture and FIFO read side resets on edges of their own clocks"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "smp_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers are bypassed, so the tester drives every reset from the pins on scan_clk"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["*.word_q*"]
reason = "window buffers, reference, correlator copy and write queue are latch arrays behind pca_latch_rf"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "pca_peak"
text   = ["if (denom_bad_q) begin"]
reason = "the fraction rule for D <= 0 never acts, because ties go to the lower lag, which makes P0 > Pm and D > 0 at every peak lag from 1 to 15 (specification, section 3.5), and lags 0 and 16 never start the divider"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, which wires the scan ports that the RTL leaves unread or tied low"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
# Power analysis weighs the SRAM's access energy by the product of its
# enable duties, which counts about a tenth of it. The rest is added from
# the workload's duties at 130 MHz (writes 1.068% at 42.3 pJ, reads 1.068%
# at 36.0 pJ, 108.7 uW) less the 11.2 uW already counted.
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.0975

# Generated by flow/power_feeds.tcl from build/pca_top/final.def, do not edit.
# Each net is fed only at the top's TopMetal2 vias onto its pins, in the instance with the fewest.
# VDD as in u_channel0
sources.VDD = [
  ["TopMetal1", 56.680, 61.580], ["TopMetal1", 132.280, 61.580], ["TopMetal1", 207.880, 61.580],
  ["TopMetal1", 283.480, 61.580], ["TopMetal1", 359.080, 61.580], ["TopMetal1", 434.680, 61.580],
  ["TopMetal1", 510.280, 61.580], ["TopMetal1", 585.880, 61.580], ["TopMetal1", 661.480, 61.580],
  ["TopMetal1", 737.080, 61.580], ["TopMetal1", 812.680, 61.580], ["TopMetal1", 888.280, 61.580],
  ["TopMetal1", 963.880, 61.580], ["TopMetal1", 1039.480, 61.580], ["TopMetal1", 1115.080, 61.580],
  ["TopMetal1", 1190.680, 61.580], ["TopMetal1", 1266.280, 61.580], ["TopMetal1", 1341.880, 61.580],
  ["TopMetal1", 1417.480, 61.580], ["TopMetal1", 1493.080, 61.580], ["TopMetal1", 1568.680, 61.580],
  ["TopMetal1", 1644.280, 61.580], ["TopMetal1", 1719.880, 61.580], ["TopMetal1", 56.680, 137.180],
  ["TopMetal1", 132.280, 137.180], ["TopMetal1", 207.880, 137.180], ["TopMetal1", 283.480, 137.180],
  ["TopMetal1", 359.080, 137.180], ["TopMetal1", 434.680, 137.180], ["TopMetal1", 510.280, 137.180],
  ["TopMetal1", 585.880, 137.180], ["TopMetal1", 661.480, 137.180], ["TopMetal1", 737.080, 137.180],
  ["TopMetal1", 812.680, 137.180], ["TopMetal1", 888.280, 137.180], ["TopMetal1", 963.880, 137.180],
  ["TopMetal1", 1039.480, 137.180], ["TopMetal1", 1115.080, 137.180], ["TopMetal1", 1190.680, 137.180],
  ["TopMetal1", 1266.280, 137.180], ["TopMetal1", 1341.880, 137.180], ["TopMetal1", 1417.480, 137.180],
  ["TopMetal1", 1493.080, 137.180], ["TopMetal1", 1568.680, 137.180], ["TopMetal1", 1644.280, 137.180],
  ["TopMetal1", 1719.880, 137.180], ["TopMetal1", 56.680, 212.780], ["TopMetal1", 132.280, 212.780],
  ["TopMetal1", 207.880, 212.780], ["TopMetal1", 283.480, 212.780], ["TopMetal1", 359.080, 212.780],
  ["TopMetal1", 434.680, 212.780], ["TopMetal1", 510.280, 212.780], ["TopMetal1", 585.880, 212.780],
  ["TopMetal1", 661.480, 212.780], ["TopMetal1", 737.080, 212.780], ["TopMetal1", 812.680, 212.780],
  ["TopMetal1", 888.280, 212.780], ["TopMetal1", 963.880, 212.780], ["TopMetal1", 1039.480, 212.780],
  ["TopMetal1", 1115.080, 212.780], ["TopMetal1", 1190.680, 212.780], ["TopMetal1", 1266.280, 212.780],
  ["TopMetal1", 1341.880, 212.780], ["TopMetal1", 1417.480, 212.780], ["TopMetal1", 1493.080, 212.780],
  ["TopMetal1", 1568.680, 212.780], ["TopMetal1", 1644.280, 212.780], ["TopMetal1", 1719.880, 212.780],
  ["TopMetal1", 56.680, 288.380], ["TopMetal1", 132.280, 288.380], ["TopMetal1", 207.880, 288.380],
  ["TopMetal1", 283.480, 288.380], ["TopMetal1", 359.080, 288.380], ["TopMetal1", 434.680, 288.380],
  ["TopMetal1", 510.280, 288.380], ["TopMetal1", 585.880, 288.380], ["TopMetal1", 661.480, 288.380],
  ["TopMetal1", 737.080, 288.380], ["TopMetal1", 812.680, 288.380], ["TopMetal1", 888.280, 288.380],
  ["TopMetal1", 963.880, 288.380], ["TopMetal1", 1039.480, 288.380], ["TopMetal1", 1115.080, 288.380],
  ["TopMetal1", 1190.680, 288.380], ["TopMetal1", 1266.280, 288.380], ["TopMetal1", 1341.880, 288.380],
  ["TopMetal1", 1417.480, 288.380], ["TopMetal1", 1493.080, 288.380], ["TopMetal1", 1568.680, 288.380],
  ["TopMetal1", 1644.280, 288.380], ["TopMetal1", 1719.880, 288.380], ["TopMetal1", 56.680, 363.980],
  ["TopMetal1", 132.280, 363.980], ["TopMetal1", 207.880, 363.980], ["TopMetal1", 283.480, 363.980],
  ["TopMetal1", 359.080, 363.980], ["TopMetal1", 434.680, 363.980], ["TopMetal1", 510.280, 363.980],
  ["TopMetal1", 585.880, 363.980], ["TopMetal1", 661.480, 363.980], ["TopMetal1", 737.080, 363.980],
  ["TopMetal1", 812.680, 363.980], ["TopMetal1", 888.280, 363.980], ["TopMetal1", 963.880, 363.980],
  ["TopMetal1", 1039.480, 363.980], ["TopMetal1", 1115.080, 363.980], ["TopMetal1", 1190.680, 363.980],
  ["TopMetal1", 1266.280, 363.980], ["TopMetal1", 1341.880, 363.980], ["TopMetal1", 1417.480, 363.980],
  ["TopMetal1", 1493.080, 363.980], ["TopMetal1", 1568.680, 363.980], ["TopMetal1", 1644.280, 363.980],
  ["TopMetal1", 1719.880, 363.980], ["TopMetal1", 56.680, 439.580], ["TopMetal1", 132.280, 439.580],
  ["TopMetal1", 207.880, 439.580], ["TopMetal1", 283.480, 439.580], ["TopMetal1", 359.080, 439.580],
  ["TopMetal1", 434.680, 439.580], ["TopMetal1", 510.280, 439.580], ["TopMetal1", 585.880, 439.580],
  ["TopMetal1", 661.480, 439.580], ["TopMetal1", 737.080, 439.580], ["TopMetal1", 812.680, 439.580],
  ["TopMetal1", 888.280, 439.580], ["TopMetal1", 963.880, 439.580], ["TopMetal1", 1039.480, 439.580],
  ["TopMetal1", 1115.080, 439.580], ["TopMetal1", 1190.680, 439.580], ["TopMetal1", 1266.280, 439.580],
  ["TopMetal1", 1341.880, 439.580], ["TopMetal1", 1417.480, 439.580], ["TopMetal1", 1493.080, 439.580],
  ["TopMetal1", 1568.680, 439.580], ["TopMetal1", 1644.280, 439.580], ["TopMetal1", 1719.880, 439.580],
  ["TopMetal1", 56.680, 515.180], ["TopMetal1", 132.280, 515.180], ["TopMetal1", 207.880, 515.180],
  ["TopMetal1", 283.480, 515.180], ["TopMetal1", 359.080, 515.180], ["TopMetal1", 434.680, 515.180],
  ["TopMetal1", 510.280, 515.180], ["TopMetal1", 585.880, 515.180], ["TopMetal1", 661.480, 515.180],
  ["TopMetal1", 737.080, 515.180], ["TopMetal1", 812.680, 515.180], ["TopMetal1", 888.280, 515.180],
  ["TopMetal1", 963.880, 515.180], ["TopMetal1", 1039.480, 515.180], ["TopMetal1", 1115.080, 515.180],
  ["TopMetal1", 1190.680, 515.180], ["TopMetal1", 1266.280, 515.180], ["TopMetal1", 1341.880, 515.180],
  ["TopMetal1", 1417.480, 515.180], ["TopMetal1", 1493.080, 515.180], ["TopMetal1", 1568.680, 515.180],
  ["TopMetal1", 1644.280, 515.180], ["TopMetal1", 1719.880, 515.180], ["TopMetal1", 56.680, 590.780],
  ["TopMetal1", 132.280, 590.780], ["TopMetal1", 207.880, 590.780], ["TopMetal1", 283.480, 590.780],
  ["TopMetal1", 359.080, 590.780], ["TopMetal1", 434.680, 590.780], ["TopMetal1", 510.280, 590.780],
  ["TopMetal1", 585.880, 590.780], ["TopMetal1", 661.480, 590.780], ["TopMetal1", 737.080, 590.780],
  ["TopMetal1", 812.680, 590.780], ["TopMetal1", 888.280, 590.780], ["TopMetal1", 963.880, 590.780],
  ["TopMetal1", 1039.480, 590.780], ["TopMetal1", 1115.080, 590.780], ["TopMetal1", 1190.680, 590.780],
  ["TopMetal1", 1266.280, 590.780], ["TopMetal1", 1341.880, 590.780], ["TopMetal1", 1417.480, 590.780],
  ["TopMetal1", 1493.080, 590.780], ["TopMetal1", 1568.680, 590.780], ["TopMetal1", 1644.280, 590.780],
  ["TopMetal1", 1719.880, 590.780], ["TopMetal1", 56.680, 666.380], ["TopMetal1", 132.280, 666.380],
  ["TopMetal1", 207.880, 666.380], ["TopMetal1", 283.480, 666.380], ["TopMetal1", 359.080, 666.380],
  ["TopMetal1", 434.680, 666.380], ["TopMetal1", 510.280, 666.380], ["TopMetal1", 585.880, 666.380],
  ["TopMetal1", 661.480, 666.380], ["TopMetal1", 737.080, 666.380], ["TopMetal1", 812.680, 666.380],
  ["TopMetal1", 888.280, 666.380], ["TopMetal1", 963.880, 666.380], ["TopMetal1", 1039.480, 666.380],
  ["TopMetal1", 1115.080, 666.380], ["TopMetal1", 1190.680, 666.380], ["TopMetal1", 1266.280, 666.380],
  ["TopMetal1", 1341.880, 666.380], ["TopMetal1", 1417.480, 666.380], ["TopMetal1", 1493.080, 666.380],
  ["TopMetal1", 1568.680, 666.380], ["TopMetal1", 1644.280, 666.380], ["TopMetal1", 1719.880, 666.380],
  ["TopMetal1", 56.680, 741.980], ["TopMetal1", 132.280, 741.980], ["TopMetal1", 207.880, 741.980],
  ["TopMetal1", 283.480, 741.980], ["TopMetal1", 359.080, 741.980], ["TopMetal1", 434.680, 741.980],
  ["TopMetal1", 510.280, 741.980], ["TopMetal1", 585.880, 741.980], ["TopMetal1", 661.480, 741.980],
  ["TopMetal1", 737.080, 741.980], ["TopMetal1", 812.680, 741.980], ["TopMetal1", 888.280, 741.980],
  ["TopMetal1", 963.880, 741.980], ["TopMetal1", 1039.480, 741.980], ["TopMetal1", 1115.080, 741.980],
  ["TopMetal1", 1190.680, 741.980], ["TopMetal1", 1266.280, 741.980], ["TopMetal1", 1341.880, 741.980],
  ["TopMetal1", 1417.480, 741.980], ["TopMetal1", 1493.080, 741.980], ["TopMetal1", 1568.680, 741.980],
  ["TopMetal1", 1644.280, 741.980], ["TopMetal1", 1719.880, 741.980], ["TopMetal1", 56.680, 817.580],
  ["TopMetal1", 132.280, 817.580], ["TopMetal1", 207.880, 817.580], ["TopMetal1", 283.480, 817.580],
  ["TopMetal1", 359.080, 817.580], ["TopMetal1", 434.680, 817.580], ["TopMetal1", 510.280, 817.580],
  ["TopMetal1", 585.880, 817.580], ["TopMetal1", 661.480, 817.580], ["TopMetal1", 737.080, 817.580],
  ["TopMetal1", 812.680, 817.580], ["TopMetal1", 888.280, 817.580], ["TopMetal1", 963.880, 817.580],
  ["TopMetal1", 1039.480, 817.580], ["TopMetal1", 1115.080, 817.580], ["TopMetal1", 1190.680, 817.580],
  ["TopMetal1", 1266.280, 817.580], ["TopMetal1", 1341.880, 817.580], ["TopMetal1", 1417.480, 817.580],
  ["TopMetal1", 1493.080, 817.580], ["TopMetal1", 1568.680, 817.580], ["TopMetal1", 1644.280, 817.580],
  ["TopMetal1", 1719.880, 817.580],
]
# VSS as in u_channel1
sources.VSS = [
  ["TopMetal1", 18.880, 72.920], ["TopMetal1", 94.480, 72.920], ["TopMetal1", 170.080, 72.920],
  ["TopMetal1", 245.680, 72.920], ["TopMetal1", 321.280, 72.920], ["TopMetal1", 396.880, 72.920],
  ["TopMetal1", 472.480, 72.920], ["TopMetal1", 548.080, 72.920], ["TopMetal1", 623.680, 72.920],
  ["TopMetal1", 699.280, 72.920], ["TopMetal1", 774.880, 72.920], ["TopMetal1", 850.480, 72.920],
  ["TopMetal1", 926.080, 72.920], ["TopMetal1", 1001.680, 72.920], ["TopMetal1", 1077.280, 72.920],
  ["TopMetal1", 1152.880, 72.920], ["TopMetal1", 1228.480, 72.920], ["TopMetal1", 1304.080, 72.920],
  ["TopMetal1", 1379.680, 72.920], ["TopMetal1", 1455.280, 72.920], ["TopMetal1", 1530.880, 72.920],
  ["TopMetal1", 1606.480, 72.920], ["TopMetal1", 1682.080, 72.920], ["TopMetal1", 18.880, 148.520],
  ["TopMetal1", 94.480, 148.520], ["TopMetal1", 170.080, 148.520], ["TopMetal1", 245.680, 148.520],
  ["TopMetal1", 321.280, 148.520], ["TopMetal1", 396.880, 148.520], ["TopMetal1", 472.480, 148.520],
  ["TopMetal1", 548.080, 148.520], ["TopMetal1", 623.680, 148.520], ["TopMetal1", 699.280, 148.520],
  ["TopMetal1", 774.880, 148.520], ["TopMetal1", 850.480, 148.520], ["TopMetal1", 926.080, 148.520],
  ["TopMetal1", 1001.680, 148.520], ["TopMetal1", 1077.280, 148.520], ["TopMetal1", 1152.880, 148.520],
  ["TopMetal1", 1228.480, 148.520], ["TopMetal1", 1304.080, 148.520], ["TopMetal1", 1379.680, 148.520],
  ["TopMetal1", 1455.280, 148.520], ["TopMetal1", 1530.880, 148.520], ["TopMetal1", 1606.480, 148.520],
  ["TopMetal1", 1682.080, 148.520], ["TopMetal1", 18.880, 224.120], ["TopMetal1", 94.480, 224.120],
  ["TopMetal1", 170.080, 224.120], ["TopMetal1", 245.680, 224.120], ["TopMetal1", 321.280, 224.120],
  ["TopMetal1", 396.880, 224.120], ["TopMetal1", 472.480, 224.120], ["TopMetal1", 548.080, 224.120],
  ["TopMetal1", 623.680, 224.120], ["TopMetal1", 699.280, 224.120], ["TopMetal1", 774.880, 224.120],
  ["TopMetal1", 850.480, 224.120], ["TopMetal1", 926.080, 224.120], ["TopMetal1", 1001.680, 224.120],
  ["TopMetal1", 1077.280, 224.120], ["TopMetal1", 1152.880, 224.120], ["TopMetal1", 1228.480, 224.120],
  ["TopMetal1", 1304.080, 224.120], ["TopMetal1", 1379.680, 224.120], ["TopMetal1", 1455.280, 224.120],
  ["TopMetal1", 1530.880, 224.120], ["TopMetal1", 1606.480, 224.120], ["TopMetal1", 1682.080, 224.120],
  ["TopMetal1", 18.880, 299.720], ["TopMetal1", 94.480, 299.720], ["TopMetal1", 170.080, 299.720],
  ["TopMetal1", 245.680, 299.720], ["TopMetal1", 321.280, 299.720], ["TopMetal1", 396.880, 299.720],
  ["TopMetal1", 472.480, 299.720], ["TopMetal1", 548.080, 299.720], ["TopMetal1", 623.680, 299.720],
  ["TopMetal1", 699.280, 299.720], ["TopMetal1", 774.880, 299.720], ["TopMetal1", 850.480, 299.720],
  ["TopMetal1", 926.080, 299.720], ["TopMetal1", 1001.680, 299.720], ["TopMetal1", 1077.280, 299.720],
  ["TopMetal1", 1152.880, 299.720], ["TopMetal1", 1228.480, 299.720], ["TopMetal1", 1304.080, 299.720],
  ["TopMetal1", 1379.680, 299.720], ["TopMetal1", 1455.280, 299.720], ["TopMetal1", 1530.880, 299.720],
  ["TopMetal1", 1606.480, 299.720], ["TopMetal1", 1682.080, 299.720], ["TopMetal1", 18.880, 375.320],
  ["TopMetal1", 94.480, 375.320], ["TopMetal1", 170.080, 375.320], ["TopMetal1", 245.680, 375.320],
  ["TopMetal1", 321.280, 375.320], ["TopMetal1", 396.880, 375.320], ["TopMetal1", 472.480, 375.320],
  ["TopMetal1", 548.080, 375.320], ["TopMetal1", 623.680, 375.320], ["TopMetal1", 699.280, 375.320],
  ["TopMetal1", 774.880, 375.320], ["TopMetal1", 850.480, 375.320], ["TopMetal1", 926.080, 375.320],
  ["TopMetal1", 1001.680, 375.320], ["TopMetal1", 1077.280, 375.320], ["TopMetal1", 1152.880, 375.320],
  ["TopMetal1", 1228.480, 375.320], ["TopMetal1", 1304.080, 375.320], ["TopMetal1", 1379.680, 375.320],
  ["TopMetal1", 1455.280, 375.320], ["TopMetal1", 1530.880, 375.320], ["TopMetal1", 1606.480, 375.320],
  ["TopMetal1", 1682.080, 375.320], ["TopMetal1", 18.880, 450.920], ["TopMetal1", 94.480, 450.920],
  ["TopMetal1", 170.080, 450.920], ["TopMetal1", 245.680, 450.920], ["TopMetal1", 321.280, 450.920],
  ["TopMetal1", 396.880, 450.920], ["TopMetal1", 472.480, 450.920], ["TopMetal1", 548.080, 450.920],
  ["TopMetal1", 623.680, 450.920], ["TopMetal1", 699.280, 450.920], ["TopMetal1", 774.880, 450.920],
  ["TopMetal1", 850.480, 450.920], ["TopMetal1", 926.080, 450.920], ["TopMetal1", 1001.680, 450.920],
  ["TopMetal1", 1077.280, 450.920], ["TopMetal1", 1152.880, 450.920], ["TopMetal1", 1228.480, 450.920],
  ["TopMetal1", 1304.080, 450.920], ["TopMetal1", 1379.680, 450.920], ["TopMetal1", 1455.280, 450.920],
  ["TopMetal1", 1530.880, 450.920], ["TopMetal1", 1606.480, 450.920], ["TopMetal1", 1682.080, 450.920],
  ["TopMetal1", 18.880, 526.520], ["TopMetal1", 94.480, 526.520], ["TopMetal1", 170.080, 526.520],
  ["TopMetal1", 245.680, 526.520], ["TopMetal1", 321.280, 526.520], ["TopMetal1", 396.880, 526.520],
  ["TopMetal1", 472.480, 526.520], ["TopMetal1", 548.080, 526.520], ["TopMetal1", 623.680, 526.520],
  ["TopMetal1", 699.280, 526.520], ["TopMetal1", 774.880, 526.520], ["TopMetal1", 850.480, 526.520],
  ["TopMetal1", 926.080, 526.520], ["TopMetal1", 1001.680, 526.520], ["TopMetal1", 1077.280, 526.520],
  ["TopMetal1", 1152.880, 526.520], ["TopMetal1", 1228.480, 526.520], ["TopMetal1", 1304.080, 526.520],
  ["TopMetal1", 1379.680, 526.520], ["TopMetal1", 1455.280, 526.520], ["TopMetal1", 1530.880, 526.520],
  ["TopMetal1", 1606.480, 526.520], ["TopMetal1", 1682.080, 526.520], ["TopMetal1", 18.880, 602.120],
  ["TopMetal1", 94.480, 602.120], ["TopMetal1", 170.080, 602.120], ["TopMetal1", 245.680, 602.120],
  ["TopMetal1", 321.280, 602.120], ["TopMetal1", 396.880, 602.120], ["TopMetal1", 472.480, 602.120],
  ["TopMetal1", 548.080, 602.120], ["TopMetal1", 623.680, 602.120], ["TopMetal1", 699.280, 602.120],
  ["TopMetal1", 774.880, 602.120], ["TopMetal1", 850.480, 602.120], ["TopMetal1", 926.080, 602.120],
  ["TopMetal1", 1001.680, 602.120], ["TopMetal1", 1077.280, 602.120], ["TopMetal1", 1152.880, 602.120],
  ["TopMetal1", 1228.480, 602.120], ["TopMetal1", 1304.080, 602.120], ["TopMetal1", 1379.680, 602.120],
  ["TopMetal1", 1455.280, 602.120], ["TopMetal1", 1530.880, 602.120], ["TopMetal1", 1606.480, 602.120],
  ["TopMetal1", 1682.080, 602.120], ["TopMetal1", 18.880, 677.720], ["TopMetal1", 94.480, 677.720],
  ["TopMetal1", 170.080, 677.720], ["TopMetal1", 245.680, 677.720], ["TopMetal1", 321.280, 677.720],
  ["TopMetal1", 396.880, 677.720], ["TopMetal1", 472.480, 677.720], ["TopMetal1", 548.080, 677.720],
  ["TopMetal1", 623.680, 677.720], ["TopMetal1", 699.280, 677.720], ["TopMetal1", 774.880, 677.720],
  ["TopMetal1", 850.480, 677.720], ["TopMetal1", 926.080, 677.720], ["TopMetal1", 1001.680, 677.720],
  ["TopMetal1", 1077.280, 677.720], ["TopMetal1", 1152.880, 677.720], ["TopMetal1", 1228.480, 677.720],
  ["TopMetal1", 1304.080, 677.720], ["TopMetal1", 1379.680, 677.720], ["TopMetal1", 1455.280, 677.720],
  ["TopMetal1", 1530.880, 677.720], ["TopMetal1", 1606.480, 677.720], ["TopMetal1", 1682.080, 677.720],
  ["TopMetal1", 18.880, 753.320], ["TopMetal1", 94.480, 753.320], ["TopMetal1", 170.080, 753.320],
  ["TopMetal1", 245.680, 753.320], ["TopMetal1", 321.280, 753.320], ["TopMetal1", 396.880, 753.320],
  ["TopMetal1", 472.480, 753.320], ["TopMetal1", 548.080, 753.320], ["TopMetal1", 623.680, 753.320],
  ["TopMetal1", 699.280, 753.320], ["TopMetal1", 774.880, 753.320], ["TopMetal1", 850.480, 753.320],
  ["TopMetal1", 926.080, 753.320], ["TopMetal1", 1001.680, 753.320], ["TopMetal1", 1077.280, 753.320],
  ["TopMetal1", 1152.880, 753.320], ["TopMetal1", 1228.480, 753.320], ["TopMetal1", 1304.080, 753.320],
  ["TopMetal1", 1379.680, 753.320], ["TopMetal1", 1455.280, 753.320], ["TopMetal1", 1530.880, 753.320],
  ["TopMetal1", 1606.480, 753.320], ["TopMetal1", 1682.080, 753.320], ["TopMetal1", 18.880, 828.920],
  ["TopMetal1", 94.480, 828.920], ["TopMetal1", 170.080, 828.920], ["TopMetal1", 245.680, 828.920],
  ["TopMetal1", 321.280, 828.920], ["TopMetal1", 396.880, 828.920], ["TopMetal1", 472.480, 828.920],
  ["TopMetal1", 548.080, 828.920], ["TopMetal1", 623.680, 828.920], ["TopMetal1", 699.280, 828.920],
  ["TopMetal1", 774.880, 828.920], ["TopMetal1", 850.480, 828.920], ["TopMetal1", 926.080, 828.920],
  ["TopMetal1", 1001.680, 828.920], ["TopMetal1", 1077.280, 828.920], ["TopMetal1", 1152.880, 828.920],
  ["TopMetal1", 1228.480, 828.920], ["TopMetal1", 1304.080, 828.920], ["TopMetal1", 1379.680, 828.920],
  ["TopMetal1", 1455.280, 828.920], ["TopMetal1", 1530.880, 828.920], ["TopMetal1", 1606.480, 828.920],
  ["TopMetal1", 1682.080, 828.920],
]
