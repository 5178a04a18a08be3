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
# VDD as in u_channel1
sources.VDD = [
  ["TopMetal1", 61.480, 1.550], ["TopMetal1", 137.080, 1.550], ["TopMetal1", 212.680, 1.550],
  ["TopMetal1", 288.280, 1.550], ["TopMetal1", 363.880, 1.550], ["TopMetal1", 439.480, 1.550],
  ["TopMetal1", 515.080, 1.550], ["TopMetal1", 590.680, 1.550], ["TopMetal1", 666.280, 1.550],
  ["TopMetal1", 741.880, 1.550], ["TopMetal1", 817.480, 1.550], ["TopMetal1", 893.080, 1.550],
  ["TopMetal1", 968.680, 1.550], ["TopMetal1", 1044.280, 1.550], ["TopMetal1", 1119.880, 1.550],
  ["TopMetal1", 1195.480, 1.550], ["TopMetal1", 1271.080, 1.550], ["TopMetal1", 1346.680, 1.550],
  ["TopMetal1", 1422.280, 1.550], ["TopMetal1", 1497.880, 1.550], ["TopMetal1", 1573.480, 1.550],
  ["TopMetal1", 1649.080, 1.550], ["TopMetal1", 1724.680, 1.550], ["TopMetal1", 61.480, 76.700],
  ["TopMetal1", 137.080, 76.700], ["TopMetal1", 212.680, 76.700], ["TopMetal1", 288.280, 76.700],
  ["TopMetal1", 363.880, 76.700], ["TopMetal1", 439.480, 76.700], ["TopMetal1", 515.080, 76.700],
  ["TopMetal1", 590.680, 76.700], ["TopMetal1", 666.280, 76.700], ["TopMetal1", 741.880, 76.700],
  ["TopMetal1", 817.480, 76.700], ["TopMetal1", 893.080, 76.700], ["TopMetal1", 968.680, 76.700],
  ["TopMetal1", 1044.280, 76.700], ["TopMetal1", 1119.880, 76.700], ["TopMetal1", 1195.480, 76.700],
  ["TopMetal1", 1271.080, 76.700], ["TopMetal1", 1346.680, 76.700], ["TopMetal1", 1422.280, 76.700],
  ["TopMetal1", 1497.880, 76.700], ["TopMetal1", 1573.480, 76.700], ["TopMetal1", 1649.080, 76.700],
  ["TopMetal1", 1724.680, 76.700], ["TopMetal1", 61.480, 152.300], ["TopMetal1", 137.080, 152.300],
  ["TopMetal1", 212.680, 152.300], ["TopMetal1", 288.280, 152.300], ["TopMetal1", 363.880, 152.300],
  ["TopMetal1", 439.480, 152.300], ["TopMetal1", 515.080, 152.300], ["TopMetal1", 590.680, 152.300],
  ["TopMetal1", 666.280, 152.300], ["TopMetal1", 741.880, 152.300], ["TopMetal1", 817.480, 152.300],
  ["TopMetal1", 893.080, 152.300], ["TopMetal1", 968.680, 152.300], ["TopMetal1", 1044.280, 152.300],
  ["TopMetal1", 1119.880, 152.300], ["TopMetal1", 1195.480, 152.300], ["TopMetal1", 1271.080, 152.300],
  ["TopMetal1", 1346.680, 152.300], ["TopMetal1", 1422.280, 152.300], ["TopMetal1", 1497.880, 152.300],
  ["TopMetal1", 1573.480, 152.300], ["TopMetal1", 1649.080, 152.300], ["TopMetal1", 1724.680, 152.300],
  ["TopMetal1", 61.480, 227.900], ["TopMetal1", 137.080, 227.900], ["TopMetal1", 212.680, 227.900],
  ["TopMetal1", 288.280, 227.900], ["TopMetal1", 363.880, 227.900], ["TopMetal1", 439.480, 227.900],
  ["TopMetal1", 515.080, 227.900], ["TopMetal1", 590.680, 227.900], ["TopMetal1", 666.280, 227.900],
  ["TopMetal1", 741.880, 227.900], ["TopMetal1", 817.480, 227.900], ["TopMetal1", 893.080, 227.900],
  ["TopMetal1", 968.680, 227.900], ["TopMetal1", 1044.280, 227.900], ["TopMetal1", 1119.880, 227.900],
  ["TopMetal1", 1195.480, 227.900], ["TopMetal1", 1271.080, 227.900], ["TopMetal1", 1346.680, 227.900],
  ["TopMetal1", 1422.280, 227.900], ["TopMetal1", 1497.880, 227.900], ["TopMetal1", 1573.480, 227.900],
  ["TopMetal1", 1649.080, 227.900], ["TopMetal1", 1724.680, 227.900], ["TopMetal1", 61.480, 303.500],
  ["TopMetal1", 137.080, 303.500], ["TopMetal1", 212.680, 303.500], ["TopMetal1", 288.280, 303.500],
  ["TopMetal1", 363.880, 303.500], ["TopMetal1", 439.480, 303.500], ["TopMetal1", 515.080, 303.500],
  ["TopMetal1", 590.680, 303.500], ["TopMetal1", 666.280, 303.500], ["TopMetal1", 741.880, 303.500],
  ["TopMetal1", 817.480, 303.500], ["TopMetal1", 893.080, 303.500], ["TopMetal1", 968.680, 303.500],
  ["TopMetal1", 1044.280, 303.500], ["TopMetal1", 1119.880, 303.500], ["TopMetal1", 1195.480, 303.500],
  ["TopMetal1", 1271.080, 303.500], ["TopMetal1", 1346.680, 303.500], ["TopMetal1", 1422.280, 303.500],
  ["TopMetal1", 1497.880, 303.500], ["TopMetal1", 1573.480, 303.500], ["TopMetal1", 1649.080, 303.500],
  ["TopMetal1", 1724.680, 303.500], ["TopMetal1", 61.480, 379.100], ["TopMetal1", 137.080, 379.100],
  ["TopMetal1", 212.680, 379.100], ["TopMetal1", 288.280, 379.100], ["TopMetal1", 363.880, 379.100],
  ["TopMetal1", 439.480, 379.100], ["TopMetal1", 515.080, 379.100], ["TopMetal1", 590.680, 379.100],
  ["TopMetal1", 666.280, 379.100], ["TopMetal1", 741.880, 379.100], ["TopMetal1", 817.480, 379.100],
  ["TopMetal1", 893.080, 379.100], ["TopMetal1", 968.680, 379.100], ["TopMetal1", 1044.280, 379.100],
  ["TopMetal1", 1119.880, 379.100], ["TopMetal1", 1195.480, 379.100], ["TopMetal1", 1271.080, 379.100],
  ["TopMetal1", 1346.680, 379.100], ["TopMetal1", 1422.280, 379.100], ["TopMetal1", 1497.880, 379.100],
  ["TopMetal1", 1573.480, 379.100], ["TopMetal1", 1649.080, 379.100], ["TopMetal1", 1724.680, 379.100],
  ["TopMetal1", 61.480, 454.700], ["TopMetal1", 137.080, 454.700], ["TopMetal1", 212.680, 454.700],
  ["TopMetal1", 288.280, 454.700], ["TopMetal1", 363.880, 454.700], ["TopMetal1", 439.480, 454.700],
  ["TopMetal1", 515.080, 454.700], ["TopMetal1", 590.680, 454.700], ["TopMetal1", 666.280, 454.700],
  ["TopMetal1", 741.880, 454.700], ["TopMetal1", 817.480, 454.700], ["TopMetal1", 893.080, 454.700],
  ["TopMetal1", 968.680, 454.700], ["TopMetal1", 1044.280, 454.700], ["TopMetal1", 1119.880, 454.700],
  ["TopMetal1", 1195.480, 454.700], ["TopMetal1", 1271.080, 454.700], ["TopMetal1", 1346.680, 454.700],
  ["TopMetal1", 1422.280, 454.700], ["TopMetal1", 1497.880, 454.700], ["TopMetal1", 1573.480, 454.700],
  ["TopMetal1", 1649.080, 454.700], ["TopMetal1", 1724.680, 454.700], ["TopMetal1", 61.480, 530.300],
  ["TopMetal1", 137.080, 530.300], ["TopMetal1", 212.680, 530.300], ["TopMetal1", 288.280, 530.300],
  ["TopMetal1", 363.880, 530.300], ["TopMetal1", 439.480, 530.300], ["TopMetal1", 515.080, 530.300],
  ["TopMetal1", 590.680, 530.300], ["TopMetal1", 666.280, 530.300], ["TopMetal1", 741.880, 530.300],
  ["TopMetal1", 817.480, 530.300], ["TopMetal1", 893.080, 530.300], ["TopMetal1", 968.680, 530.300],
  ["TopMetal1", 1044.280, 530.300], ["TopMetal1", 1119.880, 530.300], ["TopMetal1", 1195.480, 530.300],
  ["TopMetal1", 1271.080, 530.300], ["TopMetal1", 1346.680, 530.300], ["TopMetal1", 1422.280, 530.300],
  ["TopMetal1", 1497.880, 530.300], ["TopMetal1", 1573.480, 530.300], ["TopMetal1", 1649.080, 530.300],
  ["TopMetal1", 1724.680, 530.300], ["TopMetal1", 61.480, 605.900], ["TopMetal1", 137.080, 605.900],
  ["TopMetal1", 212.680, 605.900], ["TopMetal1", 288.280, 605.900], ["TopMetal1", 363.880, 605.900],
  ["TopMetal1", 439.480, 605.900], ["TopMetal1", 515.080, 605.900], ["TopMetal1", 590.680, 605.900],
  ["TopMetal1", 666.280, 605.900], ["TopMetal1", 741.880, 605.900], ["TopMetal1", 817.480, 605.900],
  ["TopMetal1", 893.080, 605.900], ["TopMetal1", 968.680, 605.900], ["TopMetal1", 1044.280, 605.900],
  ["TopMetal1", 1119.880, 605.900], ["TopMetal1", 1195.480, 605.900], ["TopMetal1", 1271.080, 605.900],
  ["TopMetal1", 1346.680, 605.900], ["TopMetal1", 1422.280, 605.900], ["TopMetal1", 1497.880, 605.900],
  ["TopMetal1", 1573.480, 605.900], ["TopMetal1", 1649.080, 605.900], ["TopMetal1", 1724.680, 605.900],
  ["TopMetal1", 61.480, 681.500], ["TopMetal1", 137.080, 681.500], ["TopMetal1", 212.680, 681.500],
  ["TopMetal1", 288.280, 681.500], ["TopMetal1", 363.880, 681.500], ["TopMetal1", 439.480, 681.500],
  ["TopMetal1", 515.080, 681.500], ["TopMetal1", 590.680, 681.500], ["TopMetal1", 666.280, 681.500],
  ["TopMetal1", 741.880, 681.500], ["TopMetal1", 817.480, 681.500], ["TopMetal1", 893.080, 681.500],
  ["TopMetal1", 968.680, 681.500], ["TopMetal1", 1044.280, 681.500], ["TopMetal1", 1119.880, 681.500],
  ["TopMetal1", 1195.480, 681.500], ["TopMetal1", 1271.080, 681.500], ["TopMetal1", 1346.680, 681.500],
  ["TopMetal1", 1422.280, 681.500], ["TopMetal1", 1497.880, 681.500], ["TopMetal1", 1573.480, 681.500],
  ["TopMetal1", 1649.080, 681.500], ["TopMetal1", 1724.680, 681.500], ["TopMetal1", 61.480, 757.100],
  ["TopMetal1", 137.080, 757.100], ["TopMetal1", 212.680, 757.100], ["TopMetal1", 288.280, 757.100],
  ["TopMetal1", 363.880, 757.100], ["TopMetal1", 439.480, 757.100], ["TopMetal1", 515.080, 757.100],
  ["TopMetal1", 590.680, 757.100], ["TopMetal1", 666.280, 757.100], ["TopMetal1", 741.880, 757.100],
  ["TopMetal1", 817.480, 757.100], ["TopMetal1", 893.080, 757.100], ["TopMetal1", 968.680, 757.100],
  ["TopMetal1", 1044.280, 757.100], ["TopMetal1", 1119.880, 757.100], ["TopMetal1", 1195.480, 757.100],
  ["TopMetal1", 1271.080, 757.100], ["TopMetal1", 1346.680, 757.100], ["TopMetal1", 1422.280, 757.100],
  ["TopMetal1", 1497.880, 757.100], ["TopMetal1", 1573.480, 757.100], ["TopMetal1", 1649.080, 757.100],
  ["TopMetal1", 1724.680, 757.100], ["TopMetal1", 61.480, 832.700], ["TopMetal1", 137.080, 832.700],
  ["TopMetal1", 212.680, 832.700], ["TopMetal1", 288.280, 832.700], ["TopMetal1", 363.880, 832.700],
  ["TopMetal1", 439.480, 832.700], ["TopMetal1", 515.080, 832.700], ["TopMetal1", 590.680, 832.700],
  ["TopMetal1", 666.280, 832.700], ["TopMetal1", 741.880, 832.700], ["TopMetal1", 817.480, 832.700],
  ["TopMetal1", 893.080, 832.700], ["TopMetal1", 968.680, 832.700], ["TopMetal1", 1044.280, 832.700],
  ["TopMetal1", 1119.880, 832.700], ["TopMetal1", 1195.480, 832.700], ["TopMetal1", 1271.080, 832.700],
  ["TopMetal1", 1346.680, 832.700], ["TopMetal1", 1422.280, 832.700], ["TopMetal1", 1497.880, 832.700],
  ["TopMetal1", 1573.480, 832.700], ["TopMetal1", 1649.080, 832.700], ["TopMetal1", 1724.680, 832.700],
]
# VSS as in u_channel2
sources.VSS = [
  ["TopMetal1", 23.680, 65.360], ["TopMetal1", 99.280, 65.360], ["TopMetal1", 174.880, 65.360],
  ["TopMetal1", 250.480, 65.360], ["TopMetal1", 326.080, 65.360], ["TopMetal1", 401.680, 65.360],
  ["TopMetal1", 477.280, 65.360], ["TopMetal1", 552.880, 65.360], ["TopMetal1", 628.480, 65.360],
  ["TopMetal1", 704.080, 65.360], ["TopMetal1", 779.680, 65.360], ["TopMetal1", 855.280, 65.360],
  ["TopMetal1", 930.880, 65.360], ["TopMetal1", 1006.480, 65.360], ["TopMetal1", 1082.080, 65.360],
  ["TopMetal1", 1157.680, 65.360], ["TopMetal1", 1233.280, 65.360], ["TopMetal1", 1308.880, 65.360],
  ["TopMetal1", 1384.480, 65.360], ["TopMetal1", 1460.080, 65.360], ["TopMetal1", 1535.680, 65.360],
  ["TopMetal1", 1611.280, 65.360], ["TopMetal1", 1686.880, 65.360], ["TopMetal1", 1762.480, 65.360],
  ["TopMetal1", 23.680, 140.960], ["TopMetal1", 99.280, 140.960], ["TopMetal1", 174.880, 140.960],
  ["TopMetal1", 250.480, 140.960], ["TopMetal1", 326.080, 140.960], ["TopMetal1", 401.680, 140.960],
  ["TopMetal1", 477.280, 140.960], ["TopMetal1", 552.880, 140.960], ["TopMetal1", 628.480, 140.960],
  ["TopMetal1", 704.080, 140.960], ["TopMetal1", 779.680, 140.960], ["TopMetal1", 855.280, 140.960],
  ["TopMetal1", 930.880, 140.960], ["TopMetal1", 1006.480, 140.960], ["TopMetal1", 1082.080, 140.960],
  ["TopMetal1", 1157.680, 140.960], ["TopMetal1", 1233.280, 140.960], ["TopMetal1", 1308.880, 140.960],
  ["TopMetal1", 1384.480, 140.960], ["TopMetal1", 1460.080, 140.960], ["TopMetal1", 1535.680, 140.960],
  ["TopMetal1", 1611.280, 140.960], ["TopMetal1", 1686.880, 140.960], ["TopMetal1", 1762.480, 140.960],
  ["TopMetal1", 23.680, 216.560], ["TopMetal1", 99.280, 216.560], ["TopMetal1", 174.880, 216.560],
  ["TopMetal1", 250.480, 216.560], ["TopMetal1", 326.080, 216.560], ["TopMetal1", 401.680, 216.560],
  ["TopMetal1", 477.280, 216.560], ["TopMetal1", 552.880, 216.560], ["TopMetal1", 628.480, 216.560],
  ["TopMetal1", 704.080, 216.560], ["TopMetal1", 779.680, 216.560], ["TopMetal1", 855.280, 216.560],
  ["TopMetal1", 930.880, 216.560], ["TopMetal1", 1006.480, 216.560], ["TopMetal1", 1082.080, 216.560],
  ["TopMetal1", 1157.680, 216.560], ["TopMetal1", 1233.280, 216.560], ["TopMetal1", 1308.880, 216.560],
  ["TopMetal1", 1384.480, 216.560], ["TopMetal1", 1460.080, 216.560], ["TopMetal1", 1535.680, 216.560],
  ["TopMetal1", 1611.280, 216.560], ["TopMetal1", 1686.880, 216.560], ["TopMetal1", 1762.480, 216.560],
  ["TopMetal1", 23.680, 292.160], ["TopMetal1", 99.280, 292.160], ["TopMetal1", 174.880, 292.160],
  ["TopMetal1", 250.480, 292.160], ["TopMetal1", 326.080, 292.160], ["TopMetal1", 401.680, 292.160],
  ["TopMetal1", 477.280, 292.160], ["TopMetal1", 552.880, 292.160], ["TopMetal1", 628.480, 292.160],
  ["TopMetal1", 704.080, 292.160], ["TopMetal1", 779.680, 292.160], ["TopMetal1", 855.280, 292.160],
  ["TopMetal1", 930.880, 292.160], ["TopMetal1", 1006.480, 292.160], ["TopMetal1", 1082.080, 292.160],
  ["TopMetal1", 1157.680, 292.160], ["TopMetal1", 1233.280, 292.160], ["TopMetal1", 1308.880, 292.160],
  ["TopMetal1", 1384.480, 292.160], ["TopMetal1", 1460.080, 292.160], ["TopMetal1", 1535.680, 292.160],
  ["TopMetal1", 1611.280, 292.160], ["TopMetal1", 1686.880, 292.160], ["TopMetal1", 1762.480, 292.160],
  ["TopMetal1", 23.680, 367.760], ["TopMetal1", 99.280, 367.760], ["TopMetal1", 174.880, 367.760],
  ["TopMetal1", 250.480, 367.760], ["TopMetal1", 326.080, 367.760], ["TopMetal1", 401.680, 367.760],
  ["TopMetal1", 477.280, 367.760], ["TopMetal1", 552.880, 367.760], ["TopMetal1", 628.480, 367.760],
  ["TopMetal1", 704.080, 367.760], ["TopMetal1", 779.680, 367.760], ["TopMetal1", 855.280, 367.760],
  ["TopMetal1", 930.880, 367.760], ["TopMetal1", 1006.480, 367.760], ["TopMetal1", 1082.080, 367.760],
  ["TopMetal1", 1157.680, 367.760], ["TopMetal1", 1233.280, 367.760], ["TopMetal1", 1308.880, 367.760],
  ["TopMetal1", 1384.480, 367.760], ["TopMetal1", 1460.080, 367.760], ["TopMetal1", 1535.680, 367.760],
  ["TopMetal1", 1611.280, 367.760], ["TopMetal1", 1686.880, 367.760], ["TopMetal1", 1762.480, 367.760],
  ["TopMetal1", 23.680, 443.360], ["TopMetal1", 99.280, 443.360], ["TopMetal1", 174.880, 443.360],
  ["TopMetal1", 250.480, 443.360], ["TopMetal1", 326.080, 443.360], ["TopMetal1", 401.680, 443.360],
  ["TopMetal1", 477.280, 443.360], ["TopMetal1", 552.880, 443.360], ["TopMetal1", 628.480, 443.360],
  ["TopMetal1", 704.080, 443.360], ["TopMetal1", 779.680, 443.360], ["TopMetal1", 855.280, 443.360],
  ["TopMetal1", 930.880, 443.360], ["TopMetal1", 1006.480, 443.360], ["TopMetal1", 1082.080, 443.360],
  ["TopMetal1", 1157.680, 443.360], ["TopMetal1", 1233.280, 443.360], ["TopMetal1", 1308.880, 443.360],
  ["TopMetal1", 1384.480, 443.360], ["TopMetal1", 1460.080, 443.360], ["TopMetal1", 1535.680, 443.360],
  ["TopMetal1", 1611.280, 443.360], ["TopMetal1", 1686.880, 443.360], ["TopMetal1", 1762.480, 443.360],
  ["TopMetal1", 23.680, 518.960], ["TopMetal1", 99.280, 518.960], ["TopMetal1", 174.880, 518.960],
  ["TopMetal1", 250.480, 518.960], ["TopMetal1", 326.080, 518.960], ["TopMetal1", 401.680, 518.960],
  ["TopMetal1", 477.280, 518.960], ["TopMetal1", 552.880, 518.960], ["TopMetal1", 628.480, 518.960],
  ["TopMetal1", 704.080, 518.960], ["TopMetal1", 779.680, 518.960], ["TopMetal1", 855.280, 518.960],
  ["TopMetal1", 930.880, 518.960], ["TopMetal1", 1006.480, 518.960], ["TopMetal1", 1082.080, 518.960],
  ["TopMetal1", 1157.680, 518.960], ["TopMetal1", 1233.280, 518.960], ["TopMetal1", 1308.880, 518.960],
  ["TopMetal1", 1384.480, 518.960], ["TopMetal1", 1460.080, 518.960], ["TopMetal1", 1535.680, 518.960],
  ["TopMetal1", 1611.280, 518.960], ["TopMetal1", 1686.880, 518.960], ["TopMetal1", 1762.480, 518.960],
  ["TopMetal1", 23.680, 594.560], ["TopMetal1", 99.280, 594.560], ["TopMetal1", 174.880, 594.560],
  ["TopMetal1", 250.480, 594.560], ["TopMetal1", 326.080, 594.560], ["TopMetal1", 401.680, 594.560],
  ["TopMetal1", 477.280, 594.560], ["TopMetal1", 552.880, 594.560], ["TopMetal1", 628.480, 594.560],
  ["TopMetal1", 704.080, 594.560], ["TopMetal1", 779.680, 594.560], ["TopMetal1", 855.280, 594.560],
  ["TopMetal1", 930.880, 594.560], ["TopMetal1", 1006.480, 594.560], ["TopMetal1", 1082.080, 594.560],
  ["TopMetal1", 1157.680, 594.560], ["TopMetal1", 1233.280, 594.560], ["TopMetal1", 1308.880, 594.560],
  ["TopMetal1", 1384.480, 594.560], ["TopMetal1", 1460.080, 594.560], ["TopMetal1", 1535.680, 594.560],
  ["TopMetal1", 1611.280, 594.560], ["TopMetal1", 1686.880, 594.560], ["TopMetal1", 1762.480, 594.560],
  ["TopMetal1", 23.680, 670.160], ["TopMetal1", 99.280, 670.160], ["TopMetal1", 174.880, 670.160],
  ["TopMetal1", 250.480, 670.160], ["TopMetal1", 326.080, 670.160], ["TopMetal1", 401.680, 670.160],
  ["TopMetal1", 477.280, 670.160], ["TopMetal1", 552.880, 670.160], ["TopMetal1", 628.480, 670.160],
  ["TopMetal1", 704.080, 670.160], ["TopMetal1", 779.680, 670.160], ["TopMetal1", 855.280, 670.160],
  ["TopMetal1", 930.880, 670.160], ["TopMetal1", 1006.480, 670.160], ["TopMetal1", 1082.080, 670.160],
  ["TopMetal1", 1157.680, 670.160], ["TopMetal1", 1233.280, 670.160], ["TopMetal1", 1308.880, 670.160],
  ["TopMetal1", 1384.480, 670.160], ["TopMetal1", 1460.080, 670.160], ["TopMetal1", 1535.680, 670.160],
  ["TopMetal1", 1611.280, 670.160], ["TopMetal1", 1686.880, 670.160], ["TopMetal1", 1762.480, 670.160],
  ["TopMetal1", 23.680, 745.760], ["TopMetal1", 99.280, 745.760], ["TopMetal1", 174.880, 745.760],
  ["TopMetal1", 250.480, 745.760], ["TopMetal1", 326.080, 745.760], ["TopMetal1", 401.680, 745.760],
  ["TopMetal1", 477.280, 745.760], ["TopMetal1", 552.880, 745.760], ["TopMetal1", 628.480, 745.760],
  ["TopMetal1", 704.080, 745.760], ["TopMetal1", 779.680, 745.760], ["TopMetal1", 855.280, 745.760],
  ["TopMetal1", 930.880, 745.760], ["TopMetal1", 1006.480, 745.760], ["TopMetal1", 1082.080, 745.760],
  ["TopMetal1", 1157.680, 745.760], ["TopMetal1", 1233.280, 745.760], ["TopMetal1", 1308.880, 745.760],
  ["TopMetal1", 1384.480, 745.760], ["TopMetal1", 1460.080, 745.760], ["TopMetal1", 1535.680, 745.760],
  ["TopMetal1", 1611.280, 745.760], ["TopMetal1", 1686.880, 745.760], ["TopMetal1", 1762.480, 745.760],
  ["TopMetal1", 23.680, 821.360], ["TopMetal1", 99.280, 821.360], ["TopMetal1", 174.880, 821.360],
  ["TopMetal1", 250.480, 821.360], ["TopMetal1", 326.080, 821.360], ["TopMetal1", 401.680, 821.360],
  ["TopMetal1", 477.280, 821.360], ["TopMetal1", 552.880, 821.360], ["TopMetal1", 628.480, 821.360],
  ["TopMetal1", 704.080, 821.360], ["TopMetal1", 779.680, 821.360], ["TopMetal1", 855.280, 821.360],
  ["TopMetal1", 930.880, 821.360], ["TopMetal1", 1006.480, 821.360], ["TopMetal1", 1082.080, 821.360],
  ["TopMetal1", 1157.680, 821.360], ["TopMetal1", 1233.280, 821.360], ["TopMetal1", 1308.880, 821.360],
  ["TopMetal1", 1384.480, 821.360], ["TopMetal1", 1460.080, 821.360], ["TopMetal1", 1535.680, 821.360],
  ["TopMetal1", 1611.280, 821.360], ["TopMetal1", 1686.880, 821.360], ["TopMetal1", 1762.480, 821.360],
]
