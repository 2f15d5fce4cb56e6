# ECO 3, release 1.4, on release 1.3's layouts
ECO3 := build/eco3
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3.patch

# patched copy of the RTL, all three patches in order, which release 1.4's design descriptions name
$(eval $(call patched_sources,eco3-sources,$(ECO3),$(ECO3_PATCHES)))

ECO3_CARRIER := $(CARRIER_BUILD)-eco3
ECO3_CARRIER_KEYS := $(ECO3_CARRIER)/keys
ECO3_CARRIER_RESULTS := $(ECO3_CARRIER)/results/ihp-sg13g2/carrier_rx/eco
ECO3_CARRIER_LOGS := $(ECO3_CARRIER)/logs/ihp-sg13g2/carrier_rx/eco
ECO3_FINAL_ABSTRACT := $(ECO3_CARRIER)/final_abstract
ECO3_TOP := $(TOP_BUILD)-eco3
ECO3_TOP_KEYS := $(ECO3_TOP)/keys
ECO3_TOP_SYNTH := $(ECO3_TOP)/synth
ECO3_TOP_RESULTS := $(ECO3_TOP)/results/ihp-sg13g2/nolana_ulrx/eco
ECO3_TOP_LOGS := $(ECO3_TOP)/logs/ihp-sg13g2/nolana_ulrx/eco
ECO3_METAL := $(ECO3_TOP)/metal

# the top's patched RTL synthesized as release 1.3's, the reference of the equivalence check
ECO3_TOP_FILES := $(addprefix $(ECO3)/,$(TOP_FILES)) $(ECO3)/rtl/lib/metal_revision.sv
$(eval $(call top_patched_synth,nolana_ulrx-eco3-synth,tools-present eco3-sources carrier-final-abstract,$(ECO3_TOP),$(ECO3_TOP_FILES)))

# the partition: clock buffers resized on release 1.3's final database, timed on its extracted views, in
# sessions that each start from that database until the routed layout keeps the port-register window.
# The patched copy of the RTL comes first, since the partition's sign-off reads the design's files from it
.PHONY: carrier-eco3-layout
carrier-eco3-layout: carrier-eco2-final-abstract eco3-sources
	@mkdir -p $(ECO3_CARRIER_RESULTS) $(ECO3_CARRIER_LOGS)
	@$(STAGE) $(ECO3_CARRIER_KEYS)/eco $(ECO2_CARRIER_RESULTS)/6_final.odb $(ECO2_CARRIER_RESULTS)/6_final.sdc \
	  $(addprefix $(ECO2_FINAL_ABSTRACT)/carrier_rx_,slow.spef fast.spef typ.spef) flow/eco/clock_resize.tcl flow/eco/write_outputs.tcl \
	  flow/eco/spare_load_spef.py flow/carrier_rx/global_route.tcl $(EXTRACT_RULES) $(EXTRACT_TECH_LEF) -- sh -c '\
	  rm -rf $(ECO3_CARRIER)/resize $(ECO3_CARRIER_RESULTS)/5_route.odb $(ECO3_CARRIER_LOGS)/5_eco3.log && \
	  for session in 1 2 3 4 5 6; do \
	    env ECO_DB=$(ECO2_CARRIER_RESULTS)/6_final.odb ECO_SDC=$(ECO2_CARRIER_RESULTS)/6_final.sdc \
	    ECO_SPEF_DIR=$(ECO2_FINAL_ABSTRACT) ECO_WORK=$(ECO3_CARRIER)/resize \
	    EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_TECH_LEF=$(EXTRACT_TECH_LEF) \
	    ECO_LAYERS=flow/carrier_rx/global_route.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" TYP_LIB_FILES="$(CARRIER_TYP_LIBS)" \
	    $(ECO3_FILL) $(ECO3_RESIZE) \
	    ECO_DRC=$(ECO3_CARRIER_RESULTS)/5_route_drc.rpt ECO_OUT_DB=$(ECO3_CARRIER_RESULTS)/5_route.odb \
	    ECO_OUT_DEF=$(ECO3_CARRIER_RESULTS)/5_route.def ECO_OUT_VERILOG=$(ECO3_CARRIER_RESULTS)/5_route.v \
	    ECO_OUT_SDC=$(ECO3_CARRIER_RESULTS)/5_route.sdc \
	    $(LAYOUT) -exit flow/eco/clock_resize.tcl > $(ECO3_CARRIER_LOGS)/5_eco3_$$session.log 2>&1 || \
	    { grep -E "^clock resize|ERROR|Error" $(ECO3_CARRIER_LOGS)/5_eco3_$$session.log | tail -20; exit 1; }; \
	    grep -h "^clock resize: " $(ECO3_CARRIER_LOGS)/5_eco3_$$session.log >> $(ECO3_CARRIER_LOGS)/5_eco3.log; \
	    test -f $(ECO3_CARRIER_RESULTS)/5_route.odb && break; \
	  done; \
	  test -f $(ECO3_CARRIER_RESULTS)/5_route.odb || { echo "FAIL: the window was not met in 6 sessions"; exit 1; }'
	@grep -E '^clock resize: ' $(ECO3_CARRIER_LOGS)/5_eco3.log

# the flow's own last steps; the partition's netlist is ECO 1's, since its function is unchanged
ORFS_ECO3_CARRIER = $(ORFS_CARRIER_LATE) WORK_HOME=$(abspath $(ECO3_CARRIER)) \
  CARRIER_NETLIST=$(abspath $(ECO1_CARRIER_NETLIST)) FLOW_VARIANT=eco
.PHONY: carrier-eco3
carrier-eco3: carrier-eco3-layout
	@$(STAGE) $(ECO3_CARRIER_KEYS)/eco_final $(CARRIER_SETTINGS) $(ECO3_CARRIER_RESULTS)/5_route.odb \
	  $(ECO3_CARRIER_RESULTS)/5_route.sdc -- \
	  $(ORFS_ECO3_CARRIER) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(eval $(call final_abstract,carrier-eco3-final-abstract,carrier-eco3,$(ECO3_CARRIER_KEYS)/final_abstract,$(ECO3_CARRIER_RESULTS),$(ECO3_FINAL_ABSTRACT)))

# the top: REVISION's three bits moved in metal on release 1.3's final database. The three nets are routed
# in a session read from the DEF with every other net held as special wiring, then spliced into the database
ECO3_METAL_ENV := ECO_DEF=$(ECO2_TOP_RESULTS)/6_final.def $(ECO3_REVISION) ECO_WORK=$(ECO3_METAL) \
  ECO_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(TOP_SRAM).lef $(ECO2_FINAL_ABSTRACT)/carrier_rx.lef" \
  ECO_ROUTED_DEF=$(ECO3_METAL)/routed.def
.PHONY: nolana_ulrx-eco3-layout
nolana_ulrx-eco3-layout: nolana_ulrx-eco2 carrier-eco3-final-abstract
	@mkdir -p $(ECO3_TOP_RESULTS) $(ECO3_TOP_LOGS) $(ECO3_METAL)
	@$(STAGE) $(ECO3_TOP_KEYS)/metal $(addprefix $(ECO2_TOP_RESULTS)/6_final.,odb def sdc) $(ECO2_FINAL_ABSTRACT)/carrier_rx.lef \
	  $(ECO3_FINAL_ABSTRACT)/carrier_rx_slow.lib $(ECO3_FINAL_ABSTRACT)/carrier_rx_fast.lib \
	  flow/eco/revision_route.tcl flow/eco/metal_revision.tcl flow/eco/write_outputs.tcl flow/eco/splice_def.py -- sh -c '\
	  $(ECO3_METAL_ENV) ECO_DRC=$(ECO3_METAL)/route_drc.rpt \
	    $(LAYOUT) -exit flow/eco/revision_route.tcl > $(ECO3_TOP_LOGS)/5_eco3_route.log 2>&1 || \
	    { grep -E "^metal revision|ERROR|Error" $(ECO3_TOP_LOGS)/5_eco3_route.log | tail -20; exit 1; }; \
	  $(ECO3_METAL_ENV) ECO_DB=$(ECO2_TOP_RESULTS)/6_final.odb ECO_SDC=$(ECO2_TOP_RESULTS)/6_final.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(ECO3_TOP_SLOW_LIBS)" FAST_LIB_FILES="$(ECO3_TOP_FAST_LIBS)" \
	    ECO_DRC=$(ECO3_TOP_RESULTS)/6_1_fill_drc.rpt ECO_OUT_DB=$(ECO3_TOP_RESULTS)/6_1_fill.odb \
	    ECO_OUT_DEF=$(ECO3_TOP_RESULTS)/6_1_fill.def ECO_OUT_VERILOG=$(ECO3_TOP_RESULTS)/6_1_fill.v \
	    ECO_OUT_SDC=$(ECO3_TOP_RESULTS)/6_1_fill.sdc \
	    $(LAYOUT) -exit flow/eco/metal_revision.tcl > $(ECO3_TOP_LOGS)/6_1_eco3.log 2>&1 || \
	    { grep -E "^(metal revision|compare)|ERROR|Error" $(ECO3_TOP_LOGS)/6_1_eco3.log | tail -20; exit 1; }'
	@grep -E '^(metal revision|compare)' $(ECO3_TOP_LOGS)/6_1_eco3.log

# the flow's report and final views on the partition's views after ECO 3, with the fill kept as it was, so
# its constraints stand in for those of the routing stage that this release does not run; the GDS merge
# then takes the partition after ECO 3
ORFS_ECO3_TOP = $(ORFS_TOP_LATE) WORK_HOME=$(abspath $(ECO3_TOP)) FLOW_VARIANT=eco \
  SLOW_LIB_FILES="$(ECO3_TOP_SLOW_LIBS)" FAST_LIB_FILES="$(ECO3_TOP_FAST_LIBS)" LIB_FILES="$(ECO3_TOP_SLOW_LIBS)" \
  PARTITION_LEF=$(abspath $(ECO3_FINAL_ABSTRACT)/carrier_rx.lef) \
  PARTITION_SLOW_LIB=$(abspath $(ECO3_FINAL_ABSTRACT)/carrier_rx_slow.lib) \
  PARTITION_FAST_LIB=$(abspath $(ECO3_FINAL_ABSTRACT)/carrier_rx_fast.lib) \
  PARTITION_GDS=$(abspath $(ECO3_CARRIER_RESULTS)/6_final.gds)
ECO3_MERGE_INPUTS := $(SRAM_VIEWS)/gds/$(TOP_SRAM).gds $(ECO3_CARRIER_RESULTS)/6_final.gds
.PHONY: nolana_ulrx-eco3
nolana_ulrx-eco3: nolana_ulrx-eco3-layout nolana_ulrx-eco3-synth
	@$(STAGE) $(ECO3_TOP_KEYS)/eco_final $(TOP_SETTINGS) $(ECO3_TOP_RESULTS)/6_1_fill.odb $(ECO3_TOP_RESULTS)/6_1_fill.sdc \
	  $(ECO3_FINAL_ABSTRACT) -- sh -c 'cp $(ECO3_TOP_RESULTS)/6_1_fill.sdc $(ECO3_TOP_RESULTS)/5_route.sdc && \
	  $(ORFS_ECO3_TOP) do-6_final.sdc do-6_report'
	@$(STAGE) $(ECO3_TOP_KEYS)/gds $(TOP_SETTINGS) $(ECO3_TOP_RESULTS)/6_final.def $(ECO3_MERGE_INPUTS) \
	  flow/nolana_ulrx/merge_gds.py -- sh -c '\
	  rm -f $(ECO3_TOP_RESULTS)/6_final.gds && \
	  $(ORFS_ECO3_TOP) $(ECO2_TOP_GDS) \
	    do-klayout_tech do-klayout do-klayout_wrap do-gds-merged && \
	  python3 flow/nolana_ulrx/merge_gds.py $(ECO3_TOP_RESULTS)/6_1_merged.gds $(ECO3_MERGE_INPUTS) --top nolana_ulrx \
	    --out $(ECO3_TOP_RESULTS)/6_final.gds > $(ECO3_TOP_LOGS)/6_merge.log 2>&1 || \
	  { grep -E "^(differ|FAIL|FAULT)" $(ECO3_TOP_LOGS)/6_merge.log; exit 1; }'
	@grep -E '^(shared cells|shapes in|merged)' $(ECO3_TOP_LOGS)/6_merge.log
	@ls $(addprefix $(ECO3_TOP_RESULTS)/6_final.,odb def v sdc gds)

# the compare of the metal stage must fail on a moved cell, a held net's wire moved and the like
.PHONY: nolana_ulrx-eco3-compare-self-test
nolana_ulrx-eco3-compare-self-test:
	@python3 flow/eco/splice_def.py compare $(ECO2_TOP_RESULTS)/6_final.def $(ECO3_TOP_RESULTS)/6_1_fill.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --routed $(ECO3_METAL)/routed.def --self-test $(ECO3_TOP)/compare_self_test
