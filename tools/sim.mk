# ============================================================================
# sim.mk : simulator commands of the scan and reset checks
# ============================================================================

POPPY          ?= poppy
SIM_THREADS    ?= 2
SIM_WALL_LIMIT ?= 1800

SIM_KIT         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# Netlists run from X with the specify blocks off, so every cell has zero
# delay. The RTL runs in four states as it is.
SIM_OPTIONS_netlist = -nospecify
SIM_OPTIONS_rtl     =

# A run passes only when the simulator exits 0 within the wall limit and
# the log holds the testbench's passing closing line.
# $(call simulate,TOP,DIR,KIND,FILES,PASS_PATTERN,DEFINES,PLUSARGS)
define simulate
mkdir -p $(2)
cd $(2) && timeout $(SIM_WALL_LIMIT) $(POPPY) sim --threads $(SIM_THREADS) --seed 1 \
  $(SIM_OPTIONS_$(3)) $(addprefix -D,$(6)) $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(4) \
  --top $(1) $(addprefix +,$(7)) > $(2)/sim.log 2>&1 \
  || { cat $(2)/sim.log; echo "simulation of $(1) failed, see $(2)/sim.log"; exit 1; }
cat $(2)/sim.log
grep -Eq '$(5)' $(2)/sim.log || { echo "no passing closing line in $(2)/sim.log"; exit 1; }
endef
