# =============================================================================
# pca_top.settings.toml : sign-off settings of every top-level layout
# =============================================================================

include = "signoff/pca_top.limits.toml"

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
reason = "the raw resets go on to every partition, whose own reset synchronizers assert and release them on clock edges and whose own sign-off checks them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "reset ports from outside, each taken by the top's reset synchronizers, which assert and release the core and configuration resets on edges of their own clocks; the AXI outputs' synchronizer asserts at once and releases on a cfg_clk edge. smp_rst_n reaches only the partitions"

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
  ["TopMetal2", 2.000, 69.140], ["TopMetal2", 2325.040, 69.140], ["TopMetal2", 2.000, 144.740],
  ["TopMetal2", 2325.040, 144.740], ["TopMetal2", 2.000, 220.340], ["TopMetal2", 2325.040, 220.340],
  ["TopMetal2", 2.000, 295.940], ["TopMetal2", 2325.040, 295.940], ["TopMetal2", 2.000, 371.540],
  ["TopMetal2", 2325.040, 371.540], ["TopMetal2", 2.000, 447.140], ["TopMetal2", 2325.040, 447.140],
  ["TopMetal2", 2.000, 522.740], ["TopMetal2", 2325.040, 522.740], ["TopMetal2", 2.000, 598.340],
  ["TopMetal2", 2325.040, 598.340], ["TopMetal2", 2.000, 673.940], ["TopMetal2", 2325.040, 673.940],
  ["TopMetal2", 2.000, 749.540], ["TopMetal2", 2325.040, 749.540], ["TopMetal2", 2.000, 825.140],
  ["TopMetal2", 2325.040, 825.140], ["TopMetal2", 2.000, 900.740], ["TopMetal2", 2325.040, 900.740],
  ["TopMetal2", 2.000, 976.340], ["TopMetal2", 2325.040, 976.340], ["TopMetal2", 2.000, 1051.940],
  ["TopMetal2", 2325.040, 1051.940], ["TopMetal2", 2.000, 1127.540], ["TopMetal2", 2325.040, 1127.540],
  ["TopMetal2", 2.000, 1203.140], ["TopMetal2", 2325.040, 1203.140], ["TopMetal2", 2.000, 1278.740],
  ["TopMetal2", 2325.040, 1278.740], ["TopMetal2", 2.000, 1354.340], ["TopMetal2", 2325.040, 1354.340],
  ["TopMetal2", 2.000, 1429.940], ["TopMetal2", 2325.040, 1429.940], ["TopMetal2", 2.000, 1505.540],
  ["TopMetal2", 2325.040, 1505.540], ["TopMetal2", 2.000, 1581.140], ["TopMetal2", 2325.040, 1581.140],
  ["TopMetal2", 2.000, 1656.740], ["TopMetal2", 2325.040, 1656.740], ["TopMetal2", 2.000, 1732.340],
  ["TopMetal2", 2325.040, 1732.340], ["TopMetal2", 2.000, 1807.940], ["TopMetal2", 2325.040, 1807.940],
  ["TopMetal2", 2.000, 1883.540], ["TopMetal2", 2325.040, 1883.540], ["TopMetal2", 2.000, 1959.140],
  ["TopMetal2", 2325.040, 1959.140], ["TopMetal2", 2.000, 2034.740], ["TopMetal2", 2325.040, 2034.740],
  ["TopMetal2", 2.000, 2110.340], ["TopMetal2", 2325.040, 2110.340], ["TopMetal2", 2.000, 2185.940],
  ["TopMetal2", 2325.040, 2185.940], ["TopMetal2", 2.000, 2261.540], ["TopMetal2", 2325.040, 2261.540],
  ["TopMetal2", 2.000, 2337.140], ["TopMetal2", 2325.040, 2337.140], ["TopMetal2", 2.000, 2412.740],
  ["TopMetal2", 2325.040, 2412.740], ["TopMetal2", 2.000, 2488.340], ["TopMetal2", 2325.040, 2488.340],
  ["TopMetal2", 2.000, 2563.940], ["TopMetal2", 2325.040, 2563.940], ["TopMetal2", 2.000, 2639.540],
  ["TopMetal2", 2325.040, 2639.540], ["TopMetal2", 2.000, 2715.140], ["TopMetal2", 2325.040, 2715.140],
  ["TopMetal2", 2.000, 2790.740], ["TopMetal2", 2325.040, 2790.740], ["TopMetal2", 2.000, 2866.340],
  ["TopMetal2", 2325.040, 2866.340], ["TopMetal2", 2.000, 2941.940], ["TopMetal2", 2325.040, 2941.940],
  ["TopMetal2", 2.000, 3017.540], ["TopMetal2", 2325.040, 3017.540], ["TopMetal2", 2.000, 3093.140],
  ["TopMetal2", 2325.040, 3093.140], ["TopMetal2", 2.000, 3168.740], ["TopMetal2", 2325.040, 3168.740],
  ["TopMetal2", 2.000, 3244.340], ["TopMetal2", 2325.040, 3244.340], ["TopMetal2", 2.000, 3319.940],
  ["TopMetal2", 2325.040, 3319.940], ["TopMetal2", 2.000, 3395.540], ["TopMetal2", 2325.040, 3395.540],
  ["TopMetal2", 2.000, 3471.140], ["TopMetal2", 2325.040, 3471.140],
]
sources.VSS = [
  ["TopMetal2", 2.000, 31.340], ["TopMetal2", 2325.040, 31.340], ["TopMetal2", 2.000, 106.940],
  ["TopMetal2", 2325.040, 106.940], ["TopMetal2", 2.000, 182.540], ["TopMetal2", 2325.040, 182.540],
  ["TopMetal2", 2.000, 258.140], ["TopMetal2", 2325.040, 258.140], ["TopMetal2", 2.000, 333.740],
  ["TopMetal2", 2325.040, 333.740], ["TopMetal2", 2.000, 409.340], ["TopMetal2", 2325.040, 409.340],
  ["TopMetal2", 2.000, 484.940], ["TopMetal2", 2325.040, 484.940], ["TopMetal2", 2.000, 560.540],
  ["TopMetal2", 2325.040, 560.540], ["TopMetal2", 2.000, 636.140], ["TopMetal2", 2325.040, 636.140],
  ["TopMetal2", 2.000, 711.740], ["TopMetal2", 2325.040, 711.740], ["TopMetal2", 2.000, 787.340],
  ["TopMetal2", 2325.040, 787.340], ["TopMetal2", 2.000, 862.940], ["TopMetal2", 2325.040, 862.940],
  ["TopMetal2", 2.000, 938.540], ["TopMetal2", 2325.040, 938.540], ["TopMetal2", 2.000, 1014.140],
  ["TopMetal2", 2325.040, 1014.140], ["TopMetal2", 2.000, 1089.740], ["TopMetal2", 2325.040, 1089.740],
  ["TopMetal2", 2.000, 1165.340], ["TopMetal2", 2325.040, 1165.340], ["TopMetal2", 2.000, 1240.940],
  ["TopMetal2", 2325.040, 1240.940], ["TopMetal2", 2.000, 1316.540], ["TopMetal2", 2325.040, 1316.540],
  ["TopMetal2", 2.000, 1392.140], ["TopMetal2", 2325.040, 1392.140], ["TopMetal2", 2.000, 1467.740],
  ["TopMetal2", 2325.040, 1467.740], ["TopMetal2", 2.000, 1543.340], ["TopMetal2", 2325.040, 1543.340],
  ["TopMetal2", 2.000, 1618.940], ["TopMetal2", 2325.040, 1618.940], ["TopMetal2", 2.000, 1694.540],
  ["TopMetal2", 2325.040, 1694.540], ["TopMetal2", 2.000, 1770.140], ["TopMetal2", 2325.040, 1770.140],
  ["TopMetal2", 2.000, 1845.740], ["TopMetal2", 2325.040, 1845.740], ["TopMetal2", 2.000, 1921.340],
  ["TopMetal2", 2325.040, 1921.340], ["TopMetal2", 2.000, 1996.940], ["TopMetal2", 2325.040, 1996.940],
  ["TopMetal2", 2.000, 2072.540], ["TopMetal2", 2325.040, 2072.540], ["TopMetal2", 2.000, 2148.140],
  ["TopMetal2", 2325.040, 2148.140], ["TopMetal2", 2.000, 2223.740], ["TopMetal2", 2325.040, 2223.740],
  ["TopMetal2", 2.000, 2299.340], ["TopMetal2", 2325.040, 2299.340], ["TopMetal2", 2.000, 2374.940],
  ["TopMetal2", 2325.040, 2374.940], ["TopMetal2", 2.000, 2450.540], ["TopMetal2", 2325.040, 2450.540],
  ["TopMetal2", 2.000, 2526.140], ["TopMetal2", 2325.040, 2526.140], ["TopMetal2", 2.000, 2601.740],
  ["TopMetal2", 2325.040, 2601.740], ["TopMetal2", 2.000, 2677.340], ["TopMetal2", 2325.040, 2677.340],
  ["TopMetal2", 2.000, 2752.940], ["TopMetal2", 2325.040, 2752.940], ["TopMetal2", 2.000, 2828.540],
  ["TopMetal2", 2325.040, 2828.540], ["TopMetal2", 2.000, 2904.140], ["TopMetal2", 2325.040, 2904.140],
  ["TopMetal2", 2.000, 2979.740], ["TopMetal2", 2325.040, 2979.740], ["TopMetal2", 2.000, 3055.340],
  ["TopMetal2", 2325.040, 3055.340], ["TopMetal2", 2.000, 3130.940], ["TopMetal2", 2325.040, 3130.940],
  ["TopMetal2", 2.000, 3206.540], ["TopMetal2", 2325.040, 3206.540], ["TopMetal2", 2.000, 3282.140],
  ["TopMetal2", 2325.040, 3282.140], ["TopMetal2", 2.000, 3357.740], ["TopMetal2", 2325.040, 3357.740],
  ["TopMetal2", 2.000, 3433.340], ["TopMetal2", 2325.040, 3433.340], ["TopMetal2", 2.000, 3508.940],
  ["TopMetal2", 2325.040, 3508.940],
]
