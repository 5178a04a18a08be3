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
  ["TopMetal1", 61.480, 54.020], ["TopMetal1", 137.080, 54.020], ["TopMetal1", 212.680, 54.020],
  ["TopMetal1", 288.280, 54.020], ["TopMetal1", 363.880, 54.020], ["TopMetal1", 439.480, 54.020],
  ["TopMetal1", 515.080, 54.020], ["TopMetal1", 590.680, 54.020], ["TopMetal1", 666.280, 54.020],
  ["TopMetal1", 741.880, 54.020], ["TopMetal1", 817.480, 54.020], ["TopMetal1", 893.080, 54.020],
  ["TopMetal1", 968.680, 54.020], ["TopMetal1", 1044.280, 54.020], ["TopMetal1", 1119.880, 54.020],
  ["TopMetal1", 1195.480, 54.020], ["TopMetal1", 1271.080, 54.020], ["TopMetal1", 1346.680, 54.020],
  ["TopMetal1", 1422.280, 54.020], ["TopMetal1", 1497.880, 54.020], ["TopMetal1", 1573.480, 54.020],
  ["TopMetal1", 1649.080, 54.020], ["TopMetal1", 1724.680, 54.020], ["TopMetal1", 61.480, 129.620],
  ["TopMetal1", 137.080, 129.620], ["TopMetal1", 212.680, 129.620], ["TopMetal1", 288.280, 129.620],
  ["TopMetal1", 363.880, 129.620], ["TopMetal1", 439.480, 129.620], ["TopMetal1", 515.080, 129.620],
  ["TopMetal1", 590.680, 129.620], ["TopMetal1", 666.280, 129.620], ["TopMetal1", 741.880, 129.620],
  ["TopMetal1", 817.480, 129.620], ["TopMetal1", 893.080, 129.620], ["TopMetal1", 968.680, 129.620],
  ["TopMetal1", 1044.280, 129.620], ["TopMetal1", 1119.880, 129.620], ["TopMetal1", 1195.480, 129.620],
  ["TopMetal1", 1271.080, 129.620], ["TopMetal1", 1346.680, 129.620], ["TopMetal1", 1422.280, 129.620],
  ["TopMetal1", 1497.880, 129.620], ["TopMetal1", 1573.480, 129.620], ["TopMetal1", 1649.080, 129.620],
  ["TopMetal1", 1724.680, 129.620], ["TopMetal1", 61.480, 205.220], ["TopMetal1", 137.080, 205.220],
  ["TopMetal1", 212.680, 205.220], ["TopMetal1", 288.280, 205.220], ["TopMetal1", 363.880, 205.220],
  ["TopMetal1", 439.480, 205.220], ["TopMetal1", 515.080, 205.220], ["TopMetal1", 590.680, 205.220],
  ["TopMetal1", 666.280, 205.220], ["TopMetal1", 741.880, 205.220], ["TopMetal1", 817.480, 205.220],
  ["TopMetal1", 893.080, 205.220], ["TopMetal1", 968.680, 205.220], ["TopMetal1", 1044.280, 205.220],
  ["TopMetal1", 1119.880, 205.220], ["TopMetal1", 1195.480, 205.220], ["TopMetal1", 1271.080, 205.220],
  ["TopMetal1", 1346.680, 205.220], ["TopMetal1", 1422.280, 205.220], ["TopMetal1", 1497.880, 205.220],
  ["TopMetal1", 1573.480, 205.220], ["TopMetal1", 1649.080, 205.220], ["TopMetal1", 1724.680, 205.220],
  ["TopMetal1", 61.480, 280.820], ["TopMetal1", 137.080, 280.820], ["TopMetal1", 212.680, 280.820],
  ["TopMetal1", 288.280, 280.820], ["TopMetal1", 363.880, 280.820], ["TopMetal1", 439.480, 280.820],
  ["TopMetal1", 515.080, 280.820], ["TopMetal1", 590.680, 280.820], ["TopMetal1", 666.280, 280.820],
  ["TopMetal1", 741.880, 280.820], ["TopMetal1", 817.480, 280.820], ["TopMetal1", 893.080, 280.820],
  ["TopMetal1", 968.680, 280.820], ["TopMetal1", 1044.280, 280.820], ["TopMetal1", 1119.880, 280.820],
  ["TopMetal1", 1195.480, 280.820], ["TopMetal1", 1271.080, 280.820], ["TopMetal1", 1346.680, 280.820],
  ["TopMetal1", 1422.280, 280.820], ["TopMetal1", 1497.880, 280.820], ["TopMetal1", 1573.480, 280.820],
  ["TopMetal1", 1649.080, 280.820], ["TopMetal1", 1724.680, 280.820], ["TopMetal1", 61.480, 356.420],
  ["TopMetal1", 137.080, 356.420], ["TopMetal1", 212.680, 356.420], ["TopMetal1", 288.280, 356.420],
  ["TopMetal1", 363.880, 356.420], ["TopMetal1", 439.480, 356.420], ["TopMetal1", 515.080, 356.420],
  ["TopMetal1", 590.680, 356.420], ["TopMetal1", 666.280, 356.420], ["TopMetal1", 741.880, 356.420],
  ["TopMetal1", 817.480, 356.420], ["TopMetal1", 893.080, 356.420], ["TopMetal1", 968.680, 356.420],
  ["TopMetal1", 1044.280, 356.420], ["TopMetal1", 1119.880, 356.420], ["TopMetal1", 1195.480, 356.420],
  ["TopMetal1", 1271.080, 356.420], ["TopMetal1", 1346.680, 356.420], ["TopMetal1", 1422.280, 356.420],
  ["TopMetal1", 1497.880, 356.420], ["TopMetal1", 1573.480, 356.420], ["TopMetal1", 1649.080, 356.420],
  ["TopMetal1", 1724.680, 356.420], ["TopMetal1", 61.480, 432.020], ["TopMetal1", 137.080, 432.020],
  ["TopMetal1", 212.680, 432.020], ["TopMetal1", 288.280, 432.020], ["TopMetal1", 363.880, 432.020],
  ["TopMetal1", 439.480, 432.020], ["TopMetal1", 515.080, 432.020], ["TopMetal1", 590.680, 432.020],
  ["TopMetal1", 666.280, 432.020], ["TopMetal1", 741.880, 432.020], ["TopMetal1", 817.480, 432.020],
  ["TopMetal1", 893.080, 432.020], ["TopMetal1", 968.680, 432.020], ["TopMetal1", 1044.280, 432.020],
  ["TopMetal1", 1119.880, 432.020], ["TopMetal1", 1195.480, 432.020], ["TopMetal1", 1271.080, 432.020],
  ["TopMetal1", 1346.680, 432.020], ["TopMetal1", 1422.280, 432.020], ["TopMetal1", 1497.880, 432.020],
  ["TopMetal1", 1573.480, 432.020], ["TopMetal1", 1649.080, 432.020], ["TopMetal1", 1724.680, 432.020],
  ["TopMetal1", 61.480, 507.620], ["TopMetal1", 137.080, 507.620], ["TopMetal1", 212.680, 507.620],
  ["TopMetal1", 288.280, 507.620], ["TopMetal1", 363.880, 507.620], ["TopMetal1", 439.480, 507.620],
  ["TopMetal1", 515.080, 507.620], ["TopMetal1", 590.680, 507.620], ["TopMetal1", 666.280, 507.620],
  ["TopMetal1", 741.880, 507.620], ["TopMetal1", 817.480, 507.620], ["TopMetal1", 893.080, 507.620],
  ["TopMetal1", 968.680, 507.620], ["TopMetal1", 1044.280, 507.620], ["TopMetal1", 1119.880, 507.620],
  ["TopMetal1", 1195.480, 507.620], ["TopMetal1", 1271.080, 507.620], ["TopMetal1", 1346.680, 507.620],
  ["TopMetal1", 1422.280, 507.620], ["TopMetal1", 1497.880, 507.620], ["TopMetal1", 1573.480, 507.620],
  ["TopMetal1", 1649.080, 507.620], ["TopMetal1", 1724.680, 507.620], ["TopMetal1", 61.480, 583.220],
  ["TopMetal1", 137.080, 583.220], ["TopMetal1", 212.680, 583.220], ["TopMetal1", 288.280, 583.220],
  ["TopMetal1", 363.880, 583.220], ["TopMetal1", 439.480, 583.220], ["TopMetal1", 515.080, 583.220],
  ["TopMetal1", 590.680, 583.220], ["TopMetal1", 666.280, 583.220], ["TopMetal1", 741.880, 583.220],
  ["TopMetal1", 817.480, 583.220], ["TopMetal1", 893.080, 583.220], ["TopMetal1", 968.680, 583.220],
  ["TopMetal1", 1044.280, 583.220], ["TopMetal1", 1119.880, 583.220], ["TopMetal1", 1195.480, 583.220],
  ["TopMetal1", 1271.080, 583.220], ["TopMetal1", 1346.680, 583.220], ["TopMetal1", 1422.280, 583.220],
  ["TopMetal1", 1497.880, 583.220], ["TopMetal1", 1573.480, 583.220], ["TopMetal1", 1649.080, 583.220],
  ["TopMetal1", 1724.680, 583.220], ["TopMetal1", 61.480, 658.820], ["TopMetal1", 137.080, 658.820],
  ["TopMetal1", 212.680, 658.820], ["TopMetal1", 288.280, 658.820], ["TopMetal1", 363.880, 658.820],
  ["TopMetal1", 439.480, 658.820], ["TopMetal1", 515.080, 658.820], ["TopMetal1", 590.680, 658.820],
  ["TopMetal1", 666.280, 658.820], ["TopMetal1", 741.880, 658.820], ["TopMetal1", 817.480, 658.820],
  ["TopMetal1", 893.080, 658.820], ["TopMetal1", 968.680, 658.820], ["TopMetal1", 1044.280, 658.820],
  ["TopMetal1", 1119.880, 658.820], ["TopMetal1", 1195.480, 658.820], ["TopMetal1", 1271.080, 658.820],
  ["TopMetal1", 1346.680, 658.820], ["TopMetal1", 1422.280, 658.820], ["TopMetal1", 1497.880, 658.820],
  ["TopMetal1", 1573.480, 658.820], ["TopMetal1", 1649.080, 658.820], ["TopMetal1", 1724.680, 658.820],
  ["TopMetal1", 61.480, 734.420], ["TopMetal1", 137.080, 734.420], ["TopMetal1", 212.680, 734.420],
  ["TopMetal1", 288.280, 734.420], ["TopMetal1", 363.880, 734.420], ["TopMetal1", 439.480, 734.420],
  ["TopMetal1", 515.080, 734.420], ["TopMetal1", 590.680, 734.420], ["TopMetal1", 666.280, 734.420],
  ["TopMetal1", 741.880, 734.420], ["TopMetal1", 817.480, 734.420], ["TopMetal1", 893.080, 734.420],
  ["TopMetal1", 968.680, 734.420], ["TopMetal1", 1044.280, 734.420], ["TopMetal1", 1119.880, 734.420],
  ["TopMetal1", 1195.480, 734.420], ["TopMetal1", 1271.080, 734.420], ["TopMetal1", 1346.680, 734.420],
  ["TopMetal1", 1422.280, 734.420], ["TopMetal1", 1497.880, 734.420], ["TopMetal1", 1573.480, 734.420],
  ["TopMetal1", 1649.080, 734.420], ["TopMetal1", 1724.680, 734.420], ["TopMetal1", 61.480, 810.020],
  ["TopMetal1", 137.080, 810.020], ["TopMetal1", 212.680, 810.020], ["TopMetal1", 288.280, 810.020],
  ["TopMetal1", 363.880, 810.020], ["TopMetal1", 439.480, 810.020], ["TopMetal1", 515.080, 810.020],
  ["TopMetal1", 590.680, 810.020], ["TopMetal1", 666.280, 810.020], ["TopMetal1", 741.880, 810.020],
  ["TopMetal1", 817.480, 810.020], ["TopMetal1", 893.080, 810.020], ["TopMetal1", 968.680, 810.020],
  ["TopMetal1", 1044.280, 810.020], ["TopMetal1", 1119.880, 810.020], ["TopMetal1", 1195.480, 810.020],
  ["TopMetal1", 1271.080, 810.020], ["TopMetal1", 1346.680, 810.020], ["TopMetal1", 1422.280, 810.020],
  ["TopMetal1", 1497.880, 810.020], ["TopMetal1", 1573.480, 810.020], ["TopMetal1", 1649.080, 810.020],
  ["TopMetal1", 1724.680, 810.020], ["TopMetal1", 61.480, 885.620], ["TopMetal1", 137.080, 885.620],
  ["TopMetal1", 212.680, 885.620], ["TopMetal1", 288.280, 885.620], ["TopMetal1", 363.880, 885.620],
  ["TopMetal1", 439.480, 885.620], ["TopMetal1", 515.080, 885.620], ["TopMetal1", 590.680, 885.620],
  ["TopMetal1", 666.280, 885.620], ["TopMetal1", 741.880, 885.620], ["TopMetal1", 817.480, 885.620],
  ["TopMetal1", 893.080, 885.620], ["TopMetal1", 968.680, 885.620], ["TopMetal1", 1044.280, 885.620],
  ["TopMetal1", 1119.880, 885.620], ["TopMetal1", 1195.480, 885.620], ["TopMetal1", 1271.080, 885.620],
  ["TopMetal1", 1346.680, 885.620], ["TopMetal1", 1422.280, 885.620], ["TopMetal1", 1497.880, 885.620],
  ["TopMetal1", 1573.480, 885.620], ["TopMetal1", 1649.080, 885.620], ["TopMetal1", 1724.680, 885.620],
]
# VSS as in u_channel0
sources.VSS = [
  ["TopMetal1", 23.680, 16.220], ["TopMetal1", 99.280, 16.220], ["TopMetal1", 174.880, 16.220],
  ["TopMetal1", 250.480, 16.220], ["TopMetal1", 326.080, 16.220], ["TopMetal1", 401.680, 16.220],
  ["TopMetal1", 477.280, 16.220], ["TopMetal1", 552.880, 16.220], ["TopMetal1", 628.480, 16.220],
  ["TopMetal1", 704.080, 16.220], ["TopMetal1", 779.680, 16.220], ["TopMetal1", 855.280, 16.220],
  ["TopMetal1", 930.880, 16.220], ["TopMetal1", 1006.480, 16.220], ["TopMetal1", 1082.080, 16.220],
  ["TopMetal1", 1157.680, 16.220], ["TopMetal1", 1233.280, 16.220], ["TopMetal1", 1308.880, 16.220],
  ["TopMetal1", 1384.480, 16.220], ["TopMetal1", 1460.080, 16.220], ["TopMetal1", 1535.680, 16.220],
  ["TopMetal1", 1611.280, 16.220], ["TopMetal1", 1686.880, 16.220], ["TopMetal1", 1762.480, 16.220],
  ["TopMetal1", 23.680, 91.820], ["TopMetal1", 99.280, 91.820], ["TopMetal1", 174.880, 91.820],
  ["TopMetal1", 250.480, 91.820], ["TopMetal1", 326.080, 91.820], ["TopMetal1", 401.680, 91.820],
  ["TopMetal1", 477.280, 91.820], ["TopMetal1", 552.880, 91.820], ["TopMetal1", 628.480, 91.820],
  ["TopMetal1", 704.080, 91.820], ["TopMetal1", 779.680, 91.820], ["TopMetal1", 855.280, 91.820],
  ["TopMetal1", 930.880, 91.820], ["TopMetal1", 1006.480, 91.820], ["TopMetal1", 1082.080, 91.820],
  ["TopMetal1", 1157.680, 91.820], ["TopMetal1", 1233.280, 91.820], ["TopMetal1", 1308.880, 91.820],
  ["TopMetal1", 1384.480, 91.820], ["TopMetal1", 1460.080, 91.820], ["TopMetal1", 1535.680, 91.820],
  ["TopMetal1", 1611.280, 91.820], ["TopMetal1", 1686.880, 91.820], ["TopMetal1", 1762.480, 91.820],
  ["TopMetal1", 23.680, 167.420], ["TopMetal1", 99.280, 167.420], ["TopMetal1", 174.880, 167.420],
  ["TopMetal1", 250.480, 167.420], ["TopMetal1", 326.080, 167.420], ["TopMetal1", 401.680, 167.420],
  ["TopMetal1", 477.280, 167.420], ["TopMetal1", 552.880, 167.420], ["TopMetal1", 628.480, 167.420],
  ["TopMetal1", 704.080, 167.420], ["TopMetal1", 779.680, 167.420], ["TopMetal1", 855.280, 167.420],
  ["TopMetal1", 930.880, 167.420], ["TopMetal1", 1006.480, 167.420], ["TopMetal1", 1082.080, 167.420],
  ["TopMetal1", 1157.680, 167.420], ["TopMetal1", 1233.280, 167.420], ["TopMetal1", 1308.880, 167.420],
  ["TopMetal1", 1384.480, 167.420], ["TopMetal1", 1460.080, 167.420], ["TopMetal1", 1535.680, 167.420],
  ["TopMetal1", 1611.280, 167.420], ["TopMetal1", 1686.880, 167.420], ["TopMetal1", 1762.480, 167.420],
  ["TopMetal1", 23.680, 243.020], ["TopMetal1", 99.280, 243.020], ["TopMetal1", 174.880, 243.020],
  ["TopMetal1", 250.480, 243.020], ["TopMetal1", 326.080, 243.020], ["TopMetal1", 401.680, 243.020],
  ["TopMetal1", 477.280, 243.020], ["TopMetal1", 552.880, 243.020], ["TopMetal1", 628.480, 243.020],
  ["TopMetal1", 704.080, 243.020], ["TopMetal1", 779.680, 243.020], ["TopMetal1", 855.280, 243.020],
  ["TopMetal1", 930.880, 243.020], ["TopMetal1", 1006.480, 243.020], ["TopMetal1", 1082.080, 243.020],
  ["TopMetal1", 1157.680, 243.020], ["TopMetal1", 1233.280, 243.020], ["TopMetal1", 1308.880, 243.020],
  ["TopMetal1", 1384.480, 243.020], ["TopMetal1", 1460.080, 243.020], ["TopMetal1", 1535.680, 243.020],
  ["TopMetal1", 1611.280, 243.020], ["TopMetal1", 1686.880, 243.020], ["TopMetal1", 1762.480, 243.020],
  ["TopMetal1", 23.680, 318.620], ["TopMetal1", 99.280, 318.620], ["TopMetal1", 174.880, 318.620],
  ["TopMetal1", 250.480, 318.620], ["TopMetal1", 326.080, 318.620], ["TopMetal1", 401.680, 318.620],
  ["TopMetal1", 477.280, 318.620], ["TopMetal1", 552.880, 318.620], ["TopMetal1", 628.480, 318.620],
  ["TopMetal1", 704.080, 318.620], ["TopMetal1", 779.680, 318.620], ["TopMetal1", 855.280, 318.620],
  ["TopMetal1", 930.880, 318.620], ["TopMetal1", 1006.480, 318.620], ["TopMetal1", 1082.080, 318.620],
  ["TopMetal1", 1157.680, 318.620], ["TopMetal1", 1233.280, 318.620], ["TopMetal1", 1308.880, 318.620],
  ["TopMetal1", 1384.480, 318.620], ["TopMetal1", 1460.080, 318.620], ["TopMetal1", 1535.680, 318.620],
  ["TopMetal1", 1611.280, 318.620], ["TopMetal1", 1686.880, 318.620], ["TopMetal1", 1762.480, 318.620],
  ["TopMetal1", 23.680, 394.220], ["TopMetal1", 99.280, 394.220], ["TopMetal1", 174.880, 394.220],
  ["TopMetal1", 250.480, 394.220], ["TopMetal1", 326.080, 394.220], ["TopMetal1", 401.680, 394.220],
  ["TopMetal1", 477.280, 394.220], ["TopMetal1", 552.880, 394.220], ["TopMetal1", 628.480, 394.220],
  ["TopMetal1", 704.080, 394.220], ["TopMetal1", 779.680, 394.220], ["TopMetal1", 855.280, 394.220],
  ["TopMetal1", 930.880, 394.220], ["TopMetal1", 1006.480, 394.220], ["TopMetal1", 1082.080, 394.220],
  ["TopMetal1", 1157.680, 394.220], ["TopMetal1", 1233.280, 394.220], ["TopMetal1", 1308.880, 394.220],
  ["TopMetal1", 1384.480, 394.220], ["TopMetal1", 1460.080, 394.220], ["TopMetal1", 1535.680, 394.220],
  ["TopMetal1", 1611.280, 394.220], ["TopMetal1", 1686.880, 394.220], ["TopMetal1", 1762.480, 394.220],
  ["TopMetal1", 23.680, 469.820], ["TopMetal1", 99.280, 469.820], ["TopMetal1", 174.880, 469.820],
  ["TopMetal1", 250.480, 469.820], ["TopMetal1", 326.080, 469.820], ["TopMetal1", 401.680, 469.820],
  ["TopMetal1", 477.280, 469.820], ["TopMetal1", 552.880, 469.820], ["TopMetal1", 628.480, 469.820],
  ["TopMetal1", 704.080, 469.820], ["TopMetal1", 779.680, 469.820], ["TopMetal1", 855.280, 469.820],
  ["TopMetal1", 930.880, 469.820], ["TopMetal1", 1006.480, 469.820], ["TopMetal1", 1082.080, 469.820],
  ["TopMetal1", 1157.680, 469.820], ["TopMetal1", 1233.280, 469.820], ["TopMetal1", 1308.880, 469.820],
  ["TopMetal1", 1384.480, 469.820], ["TopMetal1", 1460.080, 469.820], ["TopMetal1", 1535.680, 469.820],
  ["TopMetal1", 1611.280, 469.820], ["TopMetal1", 1686.880, 469.820], ["TopMetal1", 1762.480, 469.820],
  ["TopMetal1", 23.680, 545.420], ["TopMetal1", 99.280, 545.420], ["TopMetal1", 174.880, 545.420],
  ["TopMetal1", 250.480, 545.420], ["TopMetal1", 326.080, 545.420], ["TopMetal1", 401.680, 545.420],
  ["TopMetal1", 477.280, 545.420], ["TopMetal1", 552.880, 545.420], ["TopMetal1", 628.480, 545.420],
  ["TopMetal1", 704.080, 545.420], ["TopMetal1", 779.680, 545.420], ["TopMetal1", 855.280, 545.420],
  ["TopMetal1", 930.880, 545.420], ["TopMetal1", 1006.480, 545.420], ["TopMetal1", 1082.080, 545.420],
  ["TopMetal1", 1157.680, 545.420], ["TopMetal1", 1233.280, 545.420], ["TopMetal1", 1308.880, 545.420],
  ["TopMetal1", 1384.480, 545.420], ["TopMetal1", 1460.080, 545.420], ["TopMetal1", 1535.680, 545.420],
  ["TopMetal1", 1611.280, 545.420], ["TopMetal1", 1686.880, 545.420], ["TopMetal1", 1762.480, 545.420],
  ["TopMetal1", 23.680, 621.020], ["TopMetal1", 99.280, 621.020], ["TopMetal1", 174.880, 621.020],
  ["TopMetal1", 250.480, 621.020], ["TopMetal1", 326.080, 621.020], ["TopMetal1", 401.680, 621.020],
  ["TopMetal1", 477.280, 621.020], ["TopMetal1", 552.880, 621.020], ["TopMetal1", 628.480, 621.020],
  ["TopMetal1", 704.080, 621.020], ["TopMetal1", 779.680, 621.020], ["TopMetal1", 855.280, 621.020],
  ["TopMetal1", 930.880, 621.020], ["TopMetal1", 1006.480, 621.020], ["TopMetal1", 1082.080, 621.020],
  ["TopMetal1", 1157.680, 621.020], ["TopMetal1", 1233.280, 621.020], ["TopMetal1", 1308.880, 621.020],
  ["TopMetal1", 1384.480, 621.020], ["TopMetal1", 1460.080, 621.020], ["TopMetal1", 1535.680, 621.020],
  ["TopMetal1", 1611.280, 621.020], ["TopMetal1", 1686.880, 621.020], ["TopMetal1", 1762.480, 621.020],
  ["TopMetal1", 23.680, 696.620], ["TopMetal1", 99.280, 696.620], ["TopMetal1", 174.880, 696.620],
  ["TopMetal1", 250.480, 696.620], ["TopMetal1", 326.080, 696.620], ["TopMetal1", 401.680, 696.620],
  ["TopMetal1", 477.280, 696.620], ["TopMetal1", 552.880, 696.620], ["TopMetal1", 628.480, 696.620],
  ["TopMetal1", 704.080, 696.620], ["TopMetal1", 779.680, 696.620], ["TopMetal1", 855.280, 696.620],
  ["TopMetal1", 930.880, 696.620], ["TopMetal1", 1006.480, 696.620], ["TopMetal1", 1082.080, 696.620],
  ["TopMetal1", 1157.680, 696.620], ["TopMetal1", 1233.280, 696.620], ["TopMetal1", 1308.880, 696.620],
  ["TopMetal1", 1384.480, 696.620], ["TopMetal1", 1460.080, 696.620], ["TopMetal1", 1535.680, 696.620],
  ["TopMetal1", 1611.280, 696.620], ["TopMetal1", 1686.880, 696.620], ["TopMetal1", 1762.480, 696.620],
  ["TopMetal1", 23.680, 772.220], ["TopMetal1", 99.280, 772.220], ["TopMetal1", 174.880, 772.220],
  ["TopMetal1", 250.480, 772.220], ["TopMetal1", 326.080, 772.220], ["TopMetal1", 401.680, 772.220],
  ["TopMetal1", 477.280, 772.220], ["TopMetal1", 552.880, 772.220], ["TopMetal1", 628.480, 772.220],
  ["TopMetal1", 704.080, 772.220], ["TopMetal1", 779.680, 772.220], ["TopMetal1", 855.280, 772.220],
  ["TopMetal1", 930.880, 772.220], ["TopMetal1", 1006.480, 772.220], ["TopMetal1", 1082.080, 772.220],
  ["TopMetal1", 1157.680, 772.220], ["TopMetal1", 1233.280, 772.220], ["TopMetal1", 1308.880, 772.220],
  ["TopMetal1", 1384.480, 772.220], ["TopMetal1", 1460.080, 772.220], ["TopMetal1", 1535.680, 772.220],
  ["TopMetal1", 1611.280, 772.220], ["TopMetal1", 1686.880, 772.220], ["TopMetal1", 1762.480, 772.220],
  ["TopMetal1", 23.680, 847.820], ["TopMetal1", 99.280, 847.820], ["TopMetal1", 174.880, 847.820],
  ["TopMetal1", 250.480, 847.820], ["TopMetal1", 326.080, 847.820], ["TopMetal1", 401.680, 847.820],
  ["TopMetal1", 477.280, 847.820], ["TopMetal1", 552.880, 847.820], ["TopMetal1", 628.480, 847.820],
  ["TopMetal1", 704.080, 847.820], ["TopMetal1", 779.680, 847.820], ["TopMetal1", 855.280, 847.820],
  ["TopMetal1", 930.880, 847.820], ["TopMetal1", 1006.480, 847.820], ["TopMetal1", 1082.080, 847.820],
  ["TopMetal1", 1157.680, 847.820], ["TopMetal1", 1233.280, 847.820], ["TopMetal1", 1308.880, 847.820],
  ["TopMetal1", 1384.480, 847.820], ["TopMetal1", 1460.080, 847.820], ["TopMetal1", 1535.680, 847.820],
  ["TopMetal1", 1611.280, 847.820], ["TopMetal1", 1686.880, 847.820], ["TopMetal1", 1762.480, 847.820],
]
