# =============================================================================
# pca_channel.toml : sign-off of the channel partition
# =============================================================================

include = "signoff/pca_channel.limits.toml"
design  = "designs/pca_channel.json"

[files]
synth = "build/pca_channel/synth.v"
def   = "build/pca_channel/final.def"
gds   = "build/pca_channel/final.gds"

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
reason = "the FIFO read side's reset asserts the write side's reset synchronizer, which releases it on smp_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "smp_rst_n"]
modes  = ["func"]
reason = "reset pins from outside, asserted asynchronously and released through the reset synchronizers"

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
  ["TopMetal1", 56.680, 72.920], ["TopMetal1", 132.280, 72.920], ["TopMetal1", 207.880, 72.920],
  ["TopMetal1", 283.480, 72.920], ["TopMetal1", 359.080, 72.920], ["TopMetal1", 434.680, 72.920],
  ["TopMetal1", 510.280, 72.920], ["TopMetal1", 585.880, 72.920], ["TopMetal1", 661.480, 72.920],
  ["TopMetal1", 737.080, 72.920], ["TopMetal1", 812.680, 72.920], ["TopMetal1", 888.280, 72.920],
  ["TopMetal1", 963.880, 72.920], ["TopMetal1", 1039.480, 72.920], ["TopMetal1", 1115.080, 72.920],
  ["TopMetal1", 1190.680, 72.920], ["TopMetal1", 1266.280, 72.920], ["TopMetal1", 1341.880, 72.920],
  ["TopMetal1", 1417.480, 72.920], ["TopMetal1", 1493.080, 72.920], ["TopMetal1", 1568.680, 72.920],
  ["TopMetal1", 1644.280, 72.920], ["TopMetal1", 1719.880, 72.920], ["TopMetal1", 56.680, 148.520],
  ["TopMetal1", 132.280, 148.520], ["TopMetal1", 207.880, 148.520], ["TopMetal1", 283.480, 148.520],
  ["TopMetal1", 359.080, 148.520], ["TopMetal1", 434.680, 148.520], ["TopMetal1", 510.280, 148.520],
  ["TopMetal1", 585.880, 148.520], ["TopMetal1", 661.480, 148.520], ["TopMetal1", 737.080, 148.520],
  ["TopMetal1", 812.680, 148.520], ["TopMetal1", 888.280, 148.520], ["TopMetal1", 963.880, 148.520],
  ["TopMetal1", 1039.480, 148.520], ["TopMetal1", 1115.080, 148.520], ["TopMetal1", 1190.680, 148.520],
  ["TopMetal1", 1266.280, 148.520], ["TopMetal1", 1341.880, 148.520], ["TopMetal1", 1417.480, 148.520],
  ["TopMetal1", 1493.080, 148.520], ["TopMetal1", 1568.680, 148.520], ["TopMetal1", 1644.280, 148.520],
  ["TopMetal1", 1719.880, 148.520], ["TopMetal1", 56.680, 224.120], ["TopMetal1", 132.280, 224.120],
  ["TopMetal1", 207.880, 224.120], ["TopMetal1", 283.480, 224.120], ["TopMetal1", 359.080, 224.120],
  ["TopMetal1", 434.680, 224.120], ["TopMetal1", 510.280, 224.120], ["TopMetal1", 585.880, 224.120],
  ["TopMetal1", 661.480, 224.120], ["TopMetal1", 737.080, 224.120], ["TopMetal1", 812.680, 224.120],
  ["TopMetal1", 888.280, 224.120], ["TopMetal1", 963.880, 224.120], ["TopMetal1", 1039.480, 224.120],
  ["TopMetal1", 1115.080, 224.120], ["TopMetal1", 1190.680, 224.120], ["TopMetal1", 1266.280, 224.120],
  ["TopMetal1", 1341.880, 224.120], ["TopMetal1", 1417.480, 224.120], ["TopMetal1", 1493.080, 224.120],
  ["TopMetal1", 1568.680, 224.120], ["TopMetal1", 1644.280, 224.120], ["TopMetal1", 1719.880, 224.120],
  ["TopMetal1", 56.680, 299.720], ["TopMetal1", 132.280, 299.720], ["TopMetal1", 207.880, 299.720],
  ["TopMetal1", 283.480, 299.720], ["TopMetal1", 359.080, 299.720], ["TopMetal1", 434.680, 299.720],
  ["TopMetal1", 510.280, 299.720], ["TopMetal1", 585.880, 299.720], ["TopMetal1", 661.480, 299.720],
  ["TopMetal1", 737.080, 299.720], ["TopMetal1", 812.680, 299.720], ["TopMetal1", 888.280, 299.720],
  ["TopMetal1", 963.880, 299.720], ["TopMetal1", 1039.480, 299.720], ["TopMetal1", 1115.080, 299.720],
  ["TopMetal1", 1190.680, 299.720], ["TopMetal1", 1266.280, 299.720], ["TopMetal1", 1341.880, 299.720],
  ["TopMetal1", 1417.480, 299.720], ["TopMetal1", 1493.080, 299.720], ["TopMetal1", 1568.680, 299.720],
  ["TopMetal1", 1644.280, 299.720], ["TopMetal1", 1719.880, 299.720], ["TopMetal1", 56.680, 375.320],
  ["TopMetal1", 132.280, 375.320], ["TopMetal1", 207.880, 375.320], ["TopMetal1", 283.480, 375.320],
  ["TopMetal1", 359.080, 375.320], ["TopMetal1", 434.680, 375.320], ["TopMetal1", 510.280, 375.320],
  ["TopMetal1", 585.880, 375.320], ["TopMetal1", 661.480, 375.320], ["TopMetal1", 737.080, 375.320],
  ["TopMetal1", 812.680, 375.320], ["TopMetal1", 888.280, 375.320], ["TopMetal1", 963.880, 375.320],
  ["TopMetal1", 1039.480, 375.320], ["TopMetal1", 1115.080, 375.320], ["TopMetal1", 1190.680, 375.320],
  ["TopMetal1", 1266.280, 375.320], ["TopMetal1", 1341.880, 375.320], ["TopMetal1", 1417.480, 375.320],
  ["TopMetal1", 1493.080, 375.320], ["TopMetal1", 1568.680, 375.320], ["TopMetal1", 1644.280, 375.320],
  ["TopMetal1", 1719.880, 375.320], ["TopMetal1", 56.680, 450.920], ["TopMetal1", 132.280, 450.920],
  ["TopMetal1", 207.880, 450.920], ["TopMetal1", 283.480, 450.920], ["TopMetal1", 359.080, 450.920],
  ["TopMetal1", 434.680, 450.920], ["TopMetal1", 510.280, 450.920], ["TopMetal1", 585.880, 450.920],
  ["TopMetal1", 661.480, 450.920], ["TopMetal1", 737.080, 450.920], ["TopMetal1", 812.680, 450.920],
  ["TopMetal1", 888.280, 450.920], ["TopMetal1", 963.880, 450.920], ["TopMetal1", 1039.480, 450.920],
  ["TopMetal1", 1115.080, 450.920], ["TopMetal1", 1190.680, 450.920], ["TopMetal1", 1266.280, 450.920],
  ["TopMetal1", 1341.880, 450.920], ["TopMetal1", 1417.480, 450.920], ["TopMetal1", 1493.080, 450.920],
  ["TopMetal1", 1568.680, 450.920], ["TopMetal1", 1644.280, 450.920], ["TopMetal1", 1719.880, 450.920],
  ["TopMetal1", 56.680, 526.520], ["TopMetal1", 132.280, 526.520], ["TopMetal1", 207.880, 526.520],
  ["TopMetal1", 283.480, 526.520], ["TopMetal1", 359.080, 526.520], ["TopMetal1", 434.680, 526.520],
  ["TopMetal1", 510.280, 526.520], ["TopMetal1", 585.880, 526.520], ["TopMetal1", 661.480, 526.520],
  ["TopMetal1", 737.080, 526.520], ["TopMetal1", 812.680, 526.520], ["TopMetal1", 888.280, 526.520],
  ["TopMetal1", 963.880, 526.520], ["TopMetal1", 1039.480, 526.520], ["TopMetal1", 1115.080, 526.520],
  ["TopMetal1", 1190.680, 526.520], ["TopMetal1", 1266.280, 526.520], ["TopMetal1", 1341.880, 526.520],
  ["TopMetal1", 1417.480, 526.520], ["TopMetal1", 1493.080, 526.520], ["TopMetal1", 1568.680, 526.520],
  ["TopMetal1", 1644.280, 526.520], ["TopMetal1", 1719.880, 526.520], ["TopMetal1", 56.680, 602.120],
  ["TopMetal1", 132.280, 602.120], ["TopMetal1", 207.880, 602.120], ["TopMetal1", 283.480, 602.120],
  ["TopMetal1", 359.080, 602.120], ["TopMetal1", 434.680, 602.120], ["TopMetal1", 510.280, 602.120],
  ["TopMetal1", 585.880, 602.120], ["TopMetal1", 661.480, 602.120], ["TopMetal1", 737.080, 602.120],
  ["TopMetal1", 812.680, 602.120], ["TopMetal1", 888.280, 602.120], ["TopMetal1", 963.880, 602.120],
  ["TopMetal1", 1039.480, 602.120], ["TopMetal1", 1115.080, 602.120], ["TopMetal1", 1190.680, 602.120],
  ["TopMetal1", 1266.280, 602.120], ["TopMetal1", 1341.880, 602.120], ["TopMetal1", 1417.480, 602.120],
  ["TopMetal1", 1493.080, 602.120], ["TopMetal1", 1568.680, 602.120], ["TopMetal1", 1644.280, 602.120],
  ["TopMetal1", 1719.880, 602.120], ["TopMetal1", 56.680, 677.720], ["TopMetal1", 132.280, 677.720],
  ["TopMetal1", 207.880, 677.720], ["TopMetal1", 283.480, 677.720], ["TopMetal1", 359.080, 677.720],
  ["TopMetal1", 434.680, 677.720], ["TopMetal1", 510.280, 677.720], ["TopMetal1", 585.880, 677.720],
  ["TopMetal1", 661.480, 677.720], ["TopMetal1", 737.080, 677.720], ["TopMetal1", 812.680, 677.720],
  ["TopMetal1", 888.280, 677.720], ["TopMetal1", 963.880, 677.720], ["TopMetal1", 1039.480, 677.720],
  ["TopMetal1", 1115.080, 677.720], ["TopMetal1", 1190.680, 677.720], ["TopMetal1", 1266.280, 677.720],
  ["TopMetal1", 1341.880, 677.720], ["TopMetal1", 1417.480, 677.720], ["TopMetal1", 1493.080, 677.720],
  ["TopMetal1", 1568.680, 677.720], ["TopMetal1", 1644.280, 677.720], ["TopMetal1", 1719.880, 677.720],
  ["TopMetal1", 56.680, 753.320], ["TopMetal1", 132.280, 753.320], ["TopMetal1", 207.880, 753.320],
  ["TopMetal1", 283.480, 753.320], ["TopMetal1", 359.080, 753.320], ["TopMetal1", 434.680, 753.320],
  ["TopMetal1", 510.280, 753.320], ["TopMetal1", 585.880, 753.320], ["TopMetal1", 661.480, 753.320],
  ["TopMetal1", 737.080, 753.320], ["TopMetal1", 812.680, 753.320], ["TopMetal1", 888.280, 753.320],
  ["TopMetal1", 963.880, 753.320], ["TopMetal1", 1039.480, 753.320], ["TopMetal1", 1115.080, 753.320],
  ["TopMetal1", 1190.680, 753.320], ["TopMetal1", 1266.280, 753.320], ["TopMetal1", 1341.880, 753.320],
  ["TopMetal1", 1417.480, 753.320], ["TopMetal1", 1493.080, 753.320], ["TopMetal1", 1568.680, 753.320],
  ["TopMetal1", 1644.280, 753.320], ["TopMetal1", 1719.880, 753.320], ["TopMetal1", 56.680, 828.920],
  ["TopMetal1", 132.280, 828.920], ["TopMetal1", 207.880, 828.920], ["TopMetal1", 283.480, 828.920],
  ["TopMetal1", 359.080, 828.920], ["TopMetal1", 434.680, 828.920], ["TopMetal1", 510.280, 828.920],
  ["TopMetal1", 585.880, 828.920], ["TopMetal1", 661.480, 828.920], ["TopMetal1", 737.080, 828.920],
  ["TopMetal1", 812.680, 828.920], ["TopMetal1", 888.280, 828.920], ["TopMetal1", 963.880, 828.920],
  ["TopMetal1", 1039.480, 828.920], ["TopMetal1", 1115.080, 828.920], ["TopMetal1", 1190.680, 828.920],
  ["TopMetal1", 1266.280, 828.920], ["TopMetal1", 1341.880, 828.920], ["TopMetal1", 1417.480, 828.920],
  ["TopMetal1", 1493.080, 828.920], ["TopMetal1", 1568.680, 828.920], ["TopMetal1", 1644.280, 828.920],
  ["TopMetal1", 1719.880, 828.920],
]
# VSS as in u_channel0
sources.VSS = [
  ["TopMetal1", 18.880, 35.120], ["TopMetal1", 94.480, 35.120], ["TopMetal1", 170.080, 35.120],
  ["TopMetal1", 245.680, 35.120], ["TopMetal1", 321.280, 35.120], ["TopMetal1", 396.880, 35.120],
  ["TopMetal1", 472.480, 35.120], ["TopMetal1", 548.080, 35.120], ["TopMetal1", 623.680, 35.120],
  ["TopMetal1", 699.280, 35.120], ["TopMetal1", 774.880, 35.120], ["TopMetal1", 850.480, 35.120],
  ["TopMetal1", 926.080, 35.120], ["TopMetal1", 1001.680, 35.120], ["TopMetal1", 1077.280, 35.120],
  ["TopMetal1", 1152.880, 35.120], ["TopMetal1", 1228.480, 35.120], ["TopMetal1", 1304.080, 35.120],
  ["TopMetal1", 1379.680, 35.120], ["TopMetal1", 1455.280, 35.120], ["TopMetal1", 1530.880, 35.120],
  ["TopMetal1", 1606.480, 35.120], ["TopMetal1", 1682.080, 35.120], ["TopMetal1", 18.880, 110.720],
  ["TopMetal1", 94.480, 110.720], ["TopMetal1", 170.080, 110.720], ["TopMetal1", 245.680, 110.720],
  ["TopMetal1", 321.280, 110.720], ["TopMetal1", 396.880, 110.720], ["TopMetal1", 472.480, 110.720],
  ["TopMetal1", 548.080, 110.720], ["TopMetal1", 623.680, 110.720], ["TopMetal1", 699.280, 110.720],
  ["TopMetal1", 774.880, 110.720], ["TopMetal1", 850.480, 110.720], ["TopMetal1", 926.080, 110.720],
  ["TopMetal1", 1001.680, 110.720], ["TopMetal1", 1077.280, 110.720], ["TopMetal1", 1152.880, 110.720],
  ["TopMetal1", 1228.480, 110.720], ["TopMetal1", 1304.080, 110.720], ["TopMetal1", 1379.680, 110.720],
  ["TopMetal1", 1455.280, 110.720], ["TopMetal1", 1530.880, 110.720], ["TopMetal1", 1606.480, 110.720],
  ["TopMetal1", 1682.080, 110.720], ["TopMetal1", 18.880, 186.320], ["TopMetal1", 94.480, 186.320],
  ["TopMetal1", 170.080, 186.320], ["TopMetal1", 245.680, 186.320], ["TopMetal1", 321.280, 186.320],
  ["TopMetal1", 396.880, 186.320], ["TopMetal1", 472.480, 186.320], ["TopMetal1", 548.080, 186.320],
  ["TopMetal1", 623.680, 186.320], ["TopMetal1", 699.280, 186.320], ["TopMetal1", 774.880, 186.320],
  ["TopMetal1", 850.480, 186.320], ["TopMetal1", 926.080, 186.320], ["TopMetal1", 1001.680, 186.320],
  ["TopMetal1", 1077.280, 186.320], ["TopMetal1", 1152.880, 186.320], ["TopMetal1", 1228.480, 186.320],
  ["TopMetal1", 1304.080, 186.320], ["TopMetal1", 1379.680, 186.320], ["TopMetal1", 1455.280, 186.320],
  ["TopMetal1", 1530.880, 186.320], ["TopMetal1", 1606.480, 186.320], ["TopMetal1", 1682.080, 186.320],
  ["TopMetal1", 18.880, 261.920], ["TopMetal1", 94.480, 261.920], ["TopMetal1", 170.080, 261.920],
  ["TopMetal1", 245.680, 261.920], ["TopMetal1", 321.280, 261.920], ["TopMetal1", 396.880, 261.920],
  ["TopMetal1", 472.480, 261.920], ["TopMetal1", 548.080, 261.920], ["TopMetal1", 623.680, 261.920],
  ["TopMetal1", 699.280, 261.920], ["TopMetal1", 774.880, 261.920], ["TopMetal1", 850.480, 261.920],
  ["TopMetal1", 926.080, 261.920], ["TopMetal1", 1001.680, 261.920], ["TopMetal1", 1077.280, 261.920],
  ["TopMetal1", 1152.880, 261.920], ["TopMetal1", 1228.480, 261.920], ["TopMetal1", 1304.080, 261.920],
  ["TopMetal1", 1379.680, 261.920], ["TopMetal1", 1455.280, 261.920], ["TopMetal1", 1530.880, 261.920],
  ["TopMetal1", 1606.480, 261.920], ["TopMetal1", 1682.080, 261.920], ["TopMetal1", 18.880, 337.520],
  ["TopMetal1", 94.480, 337.520], ["TopMetal1", 170.080, 337.520], ["TopMetal1", 245.680, 337.520],
  ["TopMetal1", 321.280, 337.520], ["TopMetal1", 396.880, 337.520], ["TopMetal1", 472.480, 337.520],
  ["TopMetal1", 548.080, 337.520], ["TopMetal1", 623.680, 337.520], ["TopMetal1", 699.280, 337.520],
  ["TopMetal1", 774.880, 337.520], ["TopMetal1", 850.480, 337.520], ["TopMetal1", 926.080, 337.520],
  ["TopMetal1", 1001.680, 337.520], ["TopMetal1", 1077.280, 337.520], ["TopMetal1", 1152.880, 337.520],
  ["TopMetal1", 1228.480, 337.520], ["TopMetal1", 1304.080, 337.520], ["TopMetal1", 1379.680, 337.520],
  ["TopMetal1", 1455.280, 337.520], ["TopMetal1", 1530.880, 337.520], ["TopMetal1", 1606.480, 337.520],
  ["TopMetal1", 1682.080, 337.520], ["TopMetal1", 18.880, 413.120], ["TopMetal1", 94.480, 413.120],
  ["TopMetal1", 170.080, 413.120], ["TopMetal1", 245.680, 413.120], ["TopMetal1", 321.280, 413.120],
  ["TopMetal1", 396.880, 413.120], ["TopMetal1", 472.480, 413.120], ["TopMetal1", 548.080, 413.120],
  ["TopMetal1", 623.680, 413.120], ["TopMetal1", 699.280, 413.120], ["TopMetal1", 774.880, 413.120],
  ["TopMetal1", 850.480, 413.120], ["TopMetal1", 926.080, 413.120], ["TopMetal1", 1001.680, 413.120],
  ["TopMetal1", 1077.280, 413.120], ["TopMetal1", 1152.880, 413.120], ["TopMetal1", 1228.480, 413.120],
  ["TopMetal1", 1304.080, 413.120], ["TopMetal1", 1379.680, 413.120], ["TopMetal1", 1455.280, 413.120],
  ["TopMetal1", 1530.880, 413.120], ["TopMetal1", 1606.480, 413.120], ["TopMetal1", 1682.080, 413.120],
  ["TopMetal1", 18.880, 488.720], ["TopMetal1", 94.480, 488.720], ["TopMetal1", 170.080, 488.720],
  ["TopMetal1", 245.680, 488.720], ["TopMetal1", 321.280, 488.720], ["TopMetal1", 396.880, 488.720],
  ["TopMetal1", 472.480, 488.720], ["TopMetal1", 548.080, 488.720], ["TopMetal1", 623.680, 488.720],
  ["TopMetal1", 699.280, 488.720], ["TopMetal1", 774.880, 488.720], ["TopMetal1", 850.480, 488.720],
  ["TopMetal1", 926.080, 488.720], ["TopMetal1", 1001.680, 488.720], ["TopMetal1", 1077.280, 488.720],
  ["TopMetal1", 1152.880, 488.720], ["TopMetal1", 1228.480, 488.720], ["TopMetal1", 1304.080, 488.720],
  ["TopMetal1", 1379.680, 488.720], ["TopMetal1", 1455.280, 488.720], ["TopMetal1", 1530.880, 488.720],
  ["TopMetal1", 1606.480, 488.720], ["TopMetal1", 1682.080, 488.720], ["TopMetal1", 18.880, 564.320],
  ["TopMetal1", 94.480, 564.320], ["TopMetal1", 170.080, 564.320], ["TopMetal1", 245.680, 564.320],
  ["TopMetal1", 321.280, 564.320], ["TopMetal1", 396.880, 564.320], ["TopMetal1", 472.480, 564.320],
  ["TopMetal1", 548.080, 564.320], ["TopMetal1", 623.680, 564.320], ["TopMetal1", 699.280, 564.320],
  ["TopMetal1", 774.880, 564.320], ["TopMetal1", 850.480, 564.320], ["TopMetal1", 926.080, 564.320],
  ["TopMetal1", 1001.680, 564.320], ["TopMetal1", 1077.280, 564.320], ["TopMetal1", 1152.880, 564.320],
  ["TopMetal1", 1228.480, 564.320], ["TopMetal1", 1304.080, 564.320], ["TopMetal1", 1379.680, 564.320],
  ["TopMetal1", 1455.280, 564.320], ["TopMetal1", 1530.880, 564.320], ["TopMetal1", 1606.480, 564.320],
  ["TopMetal1", 1682.080, 564.320], ["TopMetal1", 18.880, 639.920], ["TopMetal1", 94.480, 639.920],
  ["TopMetal1", 170.080, 639.920], ["TopMetal1", 245.680, 639.920], ["TopMetal1", 321.280, 639.920],
  ["TopMetal1", 396.880, 639.920], ["TopMetal1", 472.480, 639.920], ["TopMetal1", 548.080, 639.920],
  ["TopMetal1", 623.680, 639.920], ["TopMetal1", 699.280, 639.920], ["TopMetal1", 774.880, 639.920],
  ["TopMetal1", 850.480, 639.920], ["TopMetal1", 926.080, 639.920], ["TopMetal1", 1001.680, 639.920],
  ["TopMetal1", 1077.280, 639.920], ["TopMetal1", 1152.880, 639.920], ["TopMetal1", 1228.480, 639.920],
  ["TopMetal1", 1304.080, 639.920], ["TopMetal1", 1379.680, 639.920], ["TopMetal1", 1455.280, 639.920],
  ["TopMetal1", 1530.880, 639.920], ["TopMetal1", 1606.480, 639.920], ["TopMetal1", 1682.080, 639.920],
  ["TopMetal1", 18.880, 715.520], ["TopMetal1", 94.480, 715.520], ["TopMetal1", 170.080, 715.520],
  ["TopMetal1", 245.680, 715.520], ["TopMetal1", 321.280, 715.520], ["TopMetal1", 396.880, 715.520],
  ["TopMetal1", 472.480, 715.520], ["TopMetal1", 548.080, 715.520], ["TopMetal1", 623.680, 715.520],
  ["TopMetal1", 699.280, 715.520], ["TopMetal1", 774.880, 715.520], ["TopMetal1", 850.480, 715.520],
  ["TopMetal1", 926.080, 715.520], ["TopMetal1", 1001.680, 715.520], ["TopMetal1", 1077.280, 715.520],
  ["TopMetal1", 1152.880, 715.520], ["TopMetal1", 1228.480, 715.520], ["TopMetal1", 1304.080, 715.520],
  ["TopMetal1", 1379.680, 715.520], ["TopMetal1", 1455.280, 715.520], ["TopMetal1", 1530.880, 715.520],
  ["TopMetal1", 1606.480, 715.520], ["TopMetal1", 1682.080, 715.520], ["TopMetal1", 18.880, 791.120],
  ["TopMetal1", 94.480, 791.120], ["TopMetal1", 170.080, 791.120], ["TopMetal1", 245.680, 791.120],
  ["TopMetal1", 321.280, 791.120], ["TopMetal1", 396.880, 791.120], ["TopMetal1", 472.480, 791.120],
  ["TopMetal1", 548.080, 791.120], ["TopMetal1", 623.680, 791.120], ["TopMetal1", 699.280, 791.120],
  ["TopMetal1", 774.880, 791.120], ["TopMetal1", 850.480, 791.120], ["TopMetal1", 926.080, 791.120],
  ["TopMetal1", 1001.680, 791.120], ["TopMetal1", 1077.280, 791.120], ["TopMetal1", 1152.880, 791.120],
  ["TopMetal1", 1228.480, 791.120], ["TopMetal1", 1304.080, 791.120], ["TopMetal1", 1379.680, 791.120],
  ["TopMetal1", 1455.280, 791.120], ["TopMetal1", 1530.880, 791.120], ["TopMetal1", 1606.480, 791.120],
  ["TopMetal1", 1682.080, 791.120],
]
