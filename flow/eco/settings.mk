# fill of the edited layouts
ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO 1: the cone finder's Liberty, its cells' prefix and the endpoints it expects. Three are expected,
# since the idle term also reaches PSTATUS bit 0 through the register read mux (u_regs.reply_rdata[0])
ECO1_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_CONE_OPTIONS := --prefix eco1_ --expected 3
ECO1_FILL := FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FILL_PREFIX=eco1_fill_

# ECO 2: spare clusters of ten gates and a scan flop, every input tied low by the cluster's own tie cell
ECO2_FILL := FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FILL_PREFIX=eco2_fill_ ECO_THREADS=4
ECO2_CARRIER_SPARES := SPARE_CLUSTERS=40 SPARE_PITCH=190 SPARE_DENSE="u_lane u_engine u_scheduler"
ECO2_TOP_SPARES := SPARE_CLUSTERS=15 SPARE_PITCH=190 SPARE_PORTS="s_axi_* dec_*"

# the top's revision cone against release 1.2's final netlist (release 1.1's). The wrapper's tie cells
# count as free inputs, since as constants 13 bits read 0 in both releases; the select term is a read of
# 0x0020 in DECODE with the bridge running, which random vectors seldom reach
ECO2_TOP_CONE_OPTIONS := --prefix eco2_ --expected 17 --free "u_reg_block.u_revision.*" --keep-database
ECO2_TOP_HOLD := --hold u_reg_block.access_addr=0x0020 --hold u_reg_block.state=1 --hold u_reg_block.access_we=0 \
  --hold u_axi_bridge.core_run=1

# the top's views, with the partition's after ECO 2
ECO2_TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(ECO2_FINAL_ABSTRACT)/carrier_rx_slow.lib
ECO2_TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(ECO2_FINAL_ABSTRACT)/carrier_rx_fast.lib

# the top's GDS is written without the partition and the soft-bit SRAMs, which the merge then adds
ECO2_TOP_GDS = ADDITIONAL_GDS= GDS_ALLOW_EMPTY="carrier_rx|$(TOP_SRAM)"

# ECO 3: clock buffers of the partition's core_clk tree resized, each to the smallest size that keeps the
# limits, 150 ps of clock-pin slew at typical with 25 fF more on a leaf for a later spare flop, the hold and
# setup floors, and registers on port paths within 15 ps of their arrival on release 1.3's parasitics. Once
# routed and extracted, registers outside 19 ps take back the resizes on their clock path; 1 ps of the
# specification's 20 ps is left to the extraction of the views
ECO_RESIZE_RULES := RESIZE_SIZES="sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  RESIZE_CLOCK_SLEW=0.150 RESIZE_SPARE_LOAD=0.025 RESIZE_HOLD_FLOOR=0.050 RESIZE_SETUP_FLOOR=0.300
ECO3_RESIZE := $(ECO_RESIZE_RULES) RESIZE_WINDOW=0.015 RESIZE_ROUTED_WINDOW=0.019
ECO3_FILL := FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FILL_PREFIX=eco3_fill_ ECO_THREADS=4

# the top's REVISION, moved in metal
ECO3_REVISION := ECO_REVISION=0x0104 ECO_THREADS=2

# the top's views, with the partition's after ECO 3
ECO3_TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(ECO3_FINAL_ABSTRACT)/carrier_rx_slow.lib
ECO3_TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(ECO3_FINAL_ABSTRACT)/carrier_rx_fast.lib

# ECO 4: ECO 3's rules on release 1.4's layout with split windows against release 1.3's arrivals,
# registers on data ports within 15 ps before routing and 19 ps once routed, those that the reset alone
# reaches within 140 and 149 ps. The clock check's latest register and spread must not grow from release
# 1.4's 2.232 and 0.556 ns. The constraints are read again once the mean has moved 2 ps. Routing moved the
# mean 4 ps later than the estimate before it, so the estimate keeps 6 ps of the mean's bound
ECO4_RESIZE := $(ECO_RESIZE_RULES) RESIZE_WINDOW=0.015 RESIZE_ROUTED_WINDOW=0.019 \
  RESIZE_RESET_WINDOW=0.140 RESIZE_RESET_ROUTED_WINDOW=0.149 RESIZE_LATEST=2.232 RESIZE_SPREAD=0.556 RESIZE_LATE_DERATE=1.05 RESIZE_EARLY_DERATE=0.95 RESIZE_REREAD_SHIFT=0.002 \
  RESIZE_MEAN_MARGIN=0.006
ECO4_FILL := FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FILL_PREFIX=eco4_fill_ ECO_THREADS=4

# the top's REVISION, moved in metal
ECO4_REVISION := ECO_REVISION=0x0105 ECO_THREADS=2

# the top's views, with the partition's after ECO 4
ECO4_TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(ECO4_FINAL_ABSTRACT)/carrier_rx_slow.lib
ECO4_TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(ECO4_FINAL_ABSTRACT)/carrier_rx_fast.lib
