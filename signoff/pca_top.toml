# =============================================================================
# pca_top.toml : sign-off of the top level
# =============================================================================

include  = "signoff/pca_top.limits.toml"
design   = "designs/pca_top.json"
patience = 2

[files]
synth = "build/pca_top/synth.v"
def   = "build/pca_top/final.def"
gds   = "build/pca_top/final.gds"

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
sdc  = ["constraints/pca_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pca_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Hardened partition
# -----------------------------------------------------------------------------
[[macro]]
name = "pca_channel"
lef  = "build/pca_channel/pca_channel.lef"
gds  = "build/pca_channel/final.gds"

[macro.lib]
slow    = "build/pca_channel/pca_channel_slow.lib"
typical = "build/pca_channel/pca_channel_typ.lib"
fast    = "build/pca_channel/pca_channel_fast.lib"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Scan chain ends are timed on their own chain's clock in functional mode
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# The tester's share of the scan_clk period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name   = ["core_clk", "cfg_clk", "smp_clk", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "smp_rst_n"]
to     = ["u_channel*.core_rst_n", "u_channel*.smp_rst_n"]
modes  = ["func"]
reason = "the raw resets go on to every partition, whose own reset synchronizers release them and whose own sign-off checks them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "smp_rst_n"]
modes  = ["func"]
reason = "reset ports from outside, asserted asynchronously (core_rst_n alone synchronously) and released through the top's reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n", "smp_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers are bypassed, so the tester drives every reset from the ports on scan_clk"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["*.word_q*"]
reason = "the FFT's 32-deep and 16-deep delay lines are latch arrays behind pca_latch_rf"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_awprot", "axi_arprot"]
reason = "the register file takes no notice of AXI4-Lite protection"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the two lowest address bits select nothing"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[21]",
          "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
          "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register field lies at these write data bits, the highest being ACCUM bit 20"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "pca_peak"
text   = ["if (denom_bad_q) begin"]
reason = "the fraction rule for D <= 0 never acts, because ties go to the lower lag, which makes P0 > Pm and D > 0 at every peak lag from 1 to 15 (specification, section 3.5), and lags 0 and 16 never start the divider"

[[coverage.exclude]]
module = "pca_fft_twiddle_rom"
text   = ["6'd17 :", "6'd19 :", "6'd23 :", "6'd25 :", "6'd29 :", "6'd31 :",
          "6'd32 :", "6'd34 :", "6'd35 :", "6'd37 :", "6'd38 :", "6'd40 :",
          "6'd41 :", "6'd43 :", "6'd44 :", "6'd46 :", "6'd47 :", "6'd48 :",
          "6'd49 :", "6'd50 :", "6'd51 :", "6'd52 :", "6'd53 :", "6'd54 :",
          "6'd55 :", "6'd56 :", "6'd57 :", "6'd58 :", "6'd59 :", "6'd60 :",
          "6'd61 :", "6'd62 :", "6'd63 :"]
reason = "the table holds W(64, m) for every m, but the twiddle multipliers address only m = n * e for n = 0 to 15 and e = 0 to 3, and four times those for the 16-point stage, so these 33 entries are never read"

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
# enable duties, which counts about a fortieth of it. The rest is added from
# the workload's single-cycle enables (2.777 M writes/s at 42.3 pJ and
# 1.388 M reads/s at 36.0 pJ, 167.5 uW) less the 3.9 uW already counted.
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.1636

# Generated by flow/power_feeds.tcl from build/pca_top/final.def, do not edit.
# Each net is fed where the chip's grid meets the TopMetal2 strap ends on the die edge.
sources.VDD = [
  ["TopMetal2", 2.000, 80.480], ["TopMetal2", 2392.240, 80.480], ["TopMetal2", 2.000, 156.080],
  ["TopMetal2", 2392.240, 156.080], ["TopMetal2", 2.000, 231.680], ["TopMetal2", 2392.240, 231.680],
  ["TopMetal2", 2.000, 307.280], ["TopMetal2", 2392.240, 307.280], ["TopMetal2", 2.000, 382.880],
  ["TopMetal2", 2392.240, 382.880], ["TopMetal2", 2.000, 458.480], ["TopMetal2", 2392.240, 458.480],
  ["TopMetal2", 2.000, 534.080], ["TopMetal2", 2392.240, 534.080], ["TopMetal2", 2.000, 609.680],
  ["TopMetal2", 2392.240, 609.680], ["TopMetal2", 2.000, 685.280], ["TopMetal2", 2392.240, 685.280],
  ["TopMetal2", 2.000, 760.880], ["TopMetal2", 2392.240, 760.880], ["TopMetal2", 2.000, 836.480],
  ["TopMetal2", 2392.240, 836.480], ["TopMetal2", 2.000, 912.080], ["TopMetal2", 2392.240, 912.080],
  ["TopMetal2", 2.000, 987.680], ["TopMetal2", 2392.240, 987.680], ["TopMetal2", 2.000, 1063.280],
  ["TopMetal2", 2392.240, 1063.280], ["TopMetal2", 2.000, 1138.880], ["TopMetal2", 2392.240, 1138.880],
  ["TopMetal2", 2.000, 1214.480], ["TopMetal2", 2392.240, 1214.480], ["TopMetal2", 2.000, 1290.080],
  ["TopMetal2", 2392.240, 1290.080], ["TopMetal2", 2.000, 1365.680], ["TopMetal2", 2392.240, 1365.680],
  ["TopMetal2", 2.000, 1441.280], ["TopMetal2", 2392.240, 1441.280], ["TopMetal2", 2.000, 1516.880],
  ["TopMetal2", 2392.240, 1516.880], ["TopMetal2", 2.000, 1592.480], ["TopMetal2", 2392.240, 1592.480],
  ["TopMetal2", 2.000, 1668.080], ["TopMetal2", 2392.240, 1668.080], ["TopMetal2", 2.000, 1743.680],
  ["TopMetal2", 2392.240, 1743.680], ["TopMetal2", 2.000, 1819.280], ["TopMetal2", 2392.240, 1819.280],
  ["TopMetal2", 2.000, 1894.880], ["TopMetal2", 2392.240, 1894.880], ["TopMetal2", 2.000, 1970.480],
  ["TopMetal2", 2392.240, 1970.480], ["TopMetal2", 2.000, 2046.080], ["TopMetal2", 2392.240, 2046.080],
  ["TopMetal2", 2.000, 2121.680], ["TopMetal2", 2392.240, 2121.680], ["TopMetal2", 2.000, 2197.280],
  ["TopMetal2", 2392.240, 2197.280], ["TopMetal2", 2.000, 2272.880], ["TopMetal2", 2392.240, 2272.880],
  ["TopMetal2", 2.000, 2348.480], ["TopMetal2", 2392.240, 2348.480], ["TopMetal2", 2.000, 2424.080],
  ["TopMetal2", 2392.240, 2424.080], ["TopMetal2", 2.000, 2499.680], ["TopMetal2", 2392.240, 2499.680],
  ["TopMetal2", 2.000, 2575.280], ["TopMetal2", 2392.240, 2575.280], ["TopMetal2", 2.000, 2650.880],
  ["TopMetal2", 2392.240, 2650.880], ["TopMetal2", 2.000, 2726.480], ["TopMetal2", 2392.240, 2726.480],
  ["TopMetal2", 2.000, 2802.080], ["TopMetal2", 2392.240, 2802.080], ["TopMetal2", 2.000, 2877.680],
  ["TopMetal2", 2392.240, 2877.680], ["TopMetal2", 2.000, 2953.280], ["TopMetal2", 2392.240, 2953.280],
  ["TopMetal2", 2.000, 3028.880], ["TopMetal2", 2392.240, 3028.880], ["TopMetal2", 2.000, 3104.480],
  ["TopMetal2", 2392.240, 3104.480], ["TopMetal2", 2.000, 3180.080], ["TopMetal2", 2392.240, 3180.080],
  ["TopMetal2", 2.000, 3255.680], ["TopMetal2", 2392.240, 3255.680], ["TopMetal2", 2.000, 3331.280],
  ["TopMetal2", 2392.240, 3331.280], ["TopMetal2", 2.000, 3406.880], ["TopMetal2", 2392.240, 3406.880],
  ["TopMetal2", 2.000, 3482.480], ["TopMetal2", 2392.240, 3482.480], ["TopMetal2", 2.000, 3558.080],
  ["TopMetal2", 2392.240, 3558.080], ["TopMetal2", 2.000, 3633.680], ["TopMetal2", 2392.240, 3633.680],
]
sources.VSS = [
  ["TopMetal2", 2.000, 42.680], ["TopMetal2", 2392.240, 42.680], ["TopMetal2", 2.000, 118.280],
  ["TopMetal2", 2392.240, 118.280], ["TopMetal2", 2.000, 193.880], ["TopMetal2", 2392.240, 193.880],
  ["TopMetal2", 2.000, 269.480], ["TopMetal2", 2392.240, 269.480], ["TopMetal2", 2.000, 345.080],
  ["TopMetal2", 2392.240, 345.080], ["TopMetal2", 2.000, 420.680], ["TopMetal2", 2392.240, 420.680],
  ["TopMetal2", 2.000, 496.280], ["TopMetal2", 2392.240, 496.280], ["TopMetal2", 2.000, 571.880],
  ["TopMetal2", 2392.240, 571.880], ["TopMetal2", 2.000, 647.480], ["TopMetal2", 2392.240, 647.480],
  ["TopMetal2", 2.000, 723.080], ["TopMetal2", 2392.240, 723.080], ["TopMetal2", 2.000, 798.680],
  ["TopMetal2", 2392.240, 798.680], ["TopMetal2", 2.000, 874.280], ["TopMetal2", 2392.240, 874.280],
  ["TopMetal2", 2.000, 949.880], ["TopMetal2", 2392.240, 949.880], ["TopMetal2", 2.000, 1025.480],
  ["TopMetal2", 2392.240, 1025.480], ["TopMetal2", 2.000, 1101.080], ["TopMetal2", 2392.240, 1101.080],
  ["TopMetal2", 2.000, 1176.680], ["TopMetal2", 2392.240, 1176.680], ["TopMetal2", 2.000, 1252.280],
  ["TopMetal2", 2392.240, 1252.280], ["TopMetal2", 2.000, 1327.880], ["TopMetal2", 2392.240, 1327.880],
  ["TopMetal2", 2.000, 1403.480], ["TopMetal2", 2392.240, 1403.480], ["TopMetal2", 2.000, 1479.080],
  ["TopMetal2", 2392.240, 1479.080], ["TopMetal2", 2.000, 1554.680], ["TopMetal2", 2392.240, 1554.680],
  ["TopMetal2", 2.000, 1630.280], ["TopMetal2", 2392.240, 1630.280], ["TopMetal2", 2.000, 1705.880],
  ["TopMetal2", 2392.240, 1705.880], ["TopMetal2", 2.000, 1781.480], ["TopMetal2", 2392.240, 1781.480],
  ["TopMetal2", 2.000, 1857.080], ["TopMetal2", 2392.240, 1857.080], ["TopMetal2", 2.000, 1932.680],
  ["TopMetal2", 2392.240, 1932.680], ["TopMetal2", 2.000, 2008.280], ["TopMetal2", 2392.240, 2008.280],
  ["TopMetal2", 2.000, 2083.880], ["TopMetal2", 2392.240, 2083.880], ["TopMetal2", 2.000, 2159.480],
  ["TopMetal2", 2392.240, 2159.480], ["TopMetal2", 2.000, 2235.080], ["TopMetal2", 2392.240, 2235.080],
  ["TopMetal2", 2.000, 2310.680], ["TopMetal2", 2392.240, 2310.680], ["TopMetal2", 2.000, 2386.280],
  ["TopMetal2", 2392.240, 2386.280], ["TopMetal2", 2.000, 2461.880], ["TopMetal2", 2392.240, 2461.880],
  ["TopMetal2", 2.000, 2537.480], ["TopMetal2", 2392.240, 2537.480], ["TopMetal2", 2.000, 2613.080],
  ["TopMetal2", 2392.240, 2613.080], ["TopMetal2", 2.000, 2688.680], ["TopMetal2", 2392.240, 2688.680],
  ["TopMetal2", 2.000, 2764.280], ["TopMetal2", 2392.240, 2764.280], ["TopMetal2", 2.000, 2839.880],
  ["TopMetal2", 2392.240, 2839.880], ["TopMetal2", 2.000, 2915.480], ["TopMetal2", 2392.240, 2915.480],
  ["TopMetal2", 2.000, 2991.080], ["TopMetal2", 2392.240, 2991.080], ["TopMetal2", 2.000, 3066.680],
  ["TopMetal2", 2392.240, 3066.680], ["TopMetal2", 2.000, 3142.280], ["TopMetal2", 2392.240, 3142.280],
  ["TopMetal2", 2.000, 3217.880], ["TopMetal2", 2392.240, 3217.880], ["TopMetal2", 2.000, 3293.480],
  ["TopMetal2", 2392.240, 3293.480], ["TopMetal2", 2.000, 3369.080], ["TopMetal2", 2392.240, 3369.080],
  ["TopMetal2", 2.000, 3444.680], ["TopMetal2", 2392.240, 3444.680], ["TopMetal2", 2.000, 3520.280],
  ["TopMetal2", 2392.240, 3520.280], ["TopMetal2", 2.000, 3595.880], ["TopMetal2", 2392.240, 3595.880],
]
