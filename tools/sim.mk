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

# The partition testbench also turns the specify blocks off. Its RTL
# changes the SRAM pins in the time step of the clock edge, which fails
# every hold check of the SRAM model.
SIM_OPTIONS_bench   = -nospecify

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

# Runs of one testbench from a single build, one for each line of plusargs
# in LANES, SIM_JOBS at a time on one thread each. Each run's output goes to
# DIR/lane_N.log (N from 1), and DIR/lanes.status is 0 only when every run
# exited 0 within SIM_LANE_LIMIT seconds. The caller judges the logs.
SIM_JOBS       ?= $(NUM_CORES)
SIM_LANE_LIMIT ?= 600

# $(call simulate_lanes,TOP,DIR,FILES,DEFINES,LANES)
define simulate_lanes
rm -rf $(2)/batch $(2)/lane_*.log
cd $(2) && timeout $(SIM_WALL_LIMIT) $(POPPY) batch --plain --lanes $(5) --out $(2)/batch \
  -j $(SIM_JOBS) --timeout $(SIM_LANE_LIMIT) --threads 1 --seed 1 $(SIM_OPTIONS_rtl) \
  $(addprefix -D,$(4)) $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(3) --top $(1) \
  > $(2)/batch.log 2>&1; echo $$? > $(2)/lanes.status
count=$$(grep -c . $(5)); for row in $$(seq 0 $$((count - 1))); do \
  cat $(2)/batch/rows/$$row/stdout $(2)/batch/rows/$$row/stderr > $(2)/lane_$$((row + 1)).log 2>/dev/null; \
  grep -qx "$$row V EXIT status=0" $(2)/batch/records.txt 2>/dev/null || echo 1 > $(2)/lanes.status; \
done; cat $(2)/batch.log
endef
