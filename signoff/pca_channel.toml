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
