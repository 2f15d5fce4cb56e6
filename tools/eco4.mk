# ECO 4, release 1.5, on release 1.4's layouts
ECO4 := build/eco4
ECO4_PATCHES := $(ECO3_PATCHES) eco/eco4.patch

# patched copy of the RTL, all four patches in order, which release 1.5's design descriptions name
$(eval $(call patched_sources,eco4-sources,$(ECO4),$(ECO4_PATCHES)))

ECO4_CARRIER := $(CARRIER_BUILD)-eco4
ECO4_CARRIER_KEYS := $(ECO4_CARRIER)/keys
ECO4_CARRIER_RESULTS := $(ECO4_CARRIER)/results/ihp-sg13g2/carrier_rx/eco
ECO4_CARRIER_LOGS := $(ECO4_CARRIER)/logs/ihp-sg13g2/carrier_rx/eco
ECO4_FINAL_ABSTRACT := $(ECO4_CARRIER)/final_abstract
ECO4_REFERENCE := $(ECO4_CARRIER)/reference
ECO4_TOP := $(TOP_BUILD)-eco4
ECO4_TOP_KEYS := $(ECO4_TOP)/keys
ECO4_TOP_RESULTS := $(ECO4_TOP)/results/ihp-sg13g2/nolana_ulrx/eco
ECO4_TOP_LOGS := $(ECO4_TOP)/logs/ihp-sg13g2/nolana_ulrx/eco
ECO4_METAL := $(ECO4_TOP)/metal

# the top's patched RTL synthesized as release 1.4's, the reference of the equivalence check
ECO4_TOP_FILES := $(addprefix $(ECO4)/,$(TOP_FILES)) $(ECO4)/rtl/lib/metal_revision.sv
$(eval $(call top_patched_synth,nolana_ulrx-eco4-synth,tools-present eco4-sources carrier-final-abstract,$(ECO4_TOP),$(ECO4_TOP_FILES)))

# the windows' reference: every register's clock arrival on release 1.3's final partition, as the resize
# stage reads it; and the clock check's arrivals at slow on release 1.4's, the start of the skew cap
.PHONY: carrier-eco4-reference
carrier-eco4-reference: carrier-eco3-final-abstract
	@mkdir -p $(ECO4_REFERENCE)
	@$(STAGE) $(ECO4_CARRIER_KEYS)/reference $(addprefix $(ECO2_CARRIER_RESULTS)/6_final.,odb sdc) \
	  $(addprefix $(ECO2_FINAL_ABSTRACT)/carrier_rx_,slow.spef fast.spef) $(addprefix $(ECO3_CARRIER_RESULTS)/6_final.,odb spef) \
	  $(CARRIER_SDC) flow/eco/clock_reference.tcl scripts/clock_arrivals.tcl -- sh -c '\
	  ECO_DB=$(ECO2_CARRIER_RESULTS)/6_final.odb ECO_SDC=$(ECO2_CARRIER_RESULTS)/6_final.sdc ECO_SPEF_DIR=$(ECO2_FINAL_ABSTRACT) \
	    SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" ECO_ARRIVALS=$(ECO4_REFERENCE)/release_1.3.txt \
	    $(LAYOUT) -exit flow/eco/clock_reference.tcl > $(ECO4_REFERENCE)/release_1.3.log 2>&1 || \
	    { tail -5 $(ECO4_REFERENCE)/release_1.3.log; exit 1; }; \
	  CLOCK_DB=$(ECO3_CARRIER_RESULTS)/6_final.odb CLOCK_LIBS="$(CARRIER_SLOW_LIBS)" CLOCK_SDC=$(CARRIER_SDC) \
	    CLOCK_SPEF=$(ECO3_CARRIER_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_OUT=$(ECO4_REFERENCE)/clock_slow.txt \
	    $(LAYOUT) -exit scripts/clock_arrivals.tcl > $(ECO4_REFERENCE)/clock_slow.log 2>&1 || \
	    { tail -5 $(ECO4_REFERENCE)/clock_slow.log; exit 1; }'

# the partition: clock buffers resized on release 1.4's final database under the split windows, timed on
# its extracted views, in sessions that each start from that database until the routed layout keeps them
.PHONY: carrier-eco4-layout
carrier-eco4-layout: carrier-eco4-reference eco4-sources
	@mkdir -p $(ECO4_CARRIER_RESULTS) $(ECO4_CARRIER_LOGS)
	@$(STAGE) $(ECO4_CARRIER_KEYS)/eco $(ECO3_CARRIER_RESULTS)/6_final.odb $(CARRIER_SDC) $(ECO4_REFERENCE)/release_1.3.txt \
	  $(ECO4_REFERENCE)/clock_slow.txt $(addprefix $(ECO3_FINAL_ABSTRACT)/carrier_rx_,slow.spef fast.spef typ.spef) \
	  flow/eco/clock_resize.tcl flow/eco/write_outputs.tcl flow/eco/spare_load_spef.py flow/carrier_rx/global_route.tcl \
	  $(EXTRACT_RULES) $(EXTRACT_TECH_LEF) -- sh -c '\
	  rm -rf $(ECO4_CARRIER)/resize $(ECO4_CARRIER_RESULTS)/5_route.odb $(ECO4_CARRIER_LOGS)/5_eco4.log && \
	  for session in 1 2 3 4 5 6; do \
	    env ECO_DB=$(ECO3_CARRIER_RESULTS)/6_final.odb RESIZE_CONSTRAINTS=$(CARRIER_SDC) \
	    RESIZE_REFERENCE=$(ECO4_REFERENCE)/release_1.3.txt RESIZE_SKEW_BASE=$(ECO4_REFERENCE)/clock_slow.txt \
	    ECO_SPEF_DIR=$(ECO3_FINAL_ABSTRACT) ECO_WORK=$(ECO4_CARRIER)/resize \
	    EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_TECH_LEF=$(EXTRACT_TECH_LEF) \
	    ECO_LAYERS=flow/carrier_rx/global_route.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" TYP_LIB_FILES="$(CARRIER_TYP_LIBS)" \
	    $(ECO4_FILL) $(ECO4_RESIZE) \
	    ECO_DRC=$(ECO4_CARRIER_RESULTS)/5_route_drc.rpt ECO_OUT_DB=$(ECO4_CARRIER_RESULTS)/5_route.odb \
	    ECO_OUT_DEF=$(ECO4_CARRIER_RESULTS)/5_route.def ECO_OUT_VERILOG=$(ECO4_CARRIER_RESULTS)/5_route.v \
	    ECO_OUT_SDC=$(ECO4_CARRIER_RESULTS)/5_route.sdc \
	    $(LAYOUT) -exit flow/eco/clock_resize.tcl > $(ECO4_CARRIER_LOGS)/5_eco4_$$session.log 2>&1 || \
	    { grep -E "^clock resize|ERROR|Error" $(ECO4_CARRIER_LOGS)/5_eco4_$$session.log | tail -20; exit 1; }; \
	    grep -h "^clock resize: " $(ECO4_CARRIER_LOGS)/5_eco4_$$session.log >> $(ECO4_CARRIER_LOGS)/5_eco4.log; \
	    test -f $(ECO4_CARRIER_RESULTS)/5_route.odb && break; \
	  done; \
	  test -f $(ECO4_CARRIER_RESULTS)/5_route.odb || { echo "FAIL: the windows were not met in 6 sessions"; exit 1; }'
	@grep -E '^clock resize: ' $(ECO4_CARRIER_LOGS)/5_eco4.log

# the flow's own last steps; the partition's netlist is ECO 1's, since its function is unchanged
ORFS_ECO4_CARRIER = $(ORFS_CARRIER_LATE) WORK_HOME=$(abspath $(ECO4_CARRIER)) \
  CARRIER_NETLIST=$(abspath $(ECO1_CARRIER_NETLIST)) FLOW_VARIANT=eco
.PHONY: carrier-eco4
carrier-eco4: carrier-eco4-layout
	@$(STAGE) $(ECO4_CARRIER_KEYS)/eco_final $(CARRIER_SETTINGS) $(ECO4_CARRIER_RESULTS)/5_route.odb \
	  $(ECO4_CARRIER_RESULTS)/5_route.sdc -- \
	  $(ORFS_ECO4_CARRIER) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(eval $(call final_abstract,carrier-eco4-final-abstract,carrier-eco4,$(ECO4_CARRIER_KEYS)/final_abstract,$(ECO4_CARRIER_RESULTS),$(ECO4_FINAL_ABSTRACT)))

# the top: REVISION's bit 0 moved in metal on release 1.4's final database, by the procedure of release 1.4
ECO4_METAL_ENV := ECO_DEF=$(ECO3_TOP_RESULTS)/6_final.def $(ECO4_REVISION) ECO_WORK=$(ECO4_METAL) \
  ECO_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(TOP_SRAM).lef $(ECO3_FINAL_ABSTRACT)/carrier_rx.lef" \
  ECO_ROUTED_DEF=$(ECO4_METAL)/routed.def
.PHONY: nolana_ulrx-eco4-layout
nolana_ulrx-eco4-layout: nolana_ulrx-eco3 carrier-eco4-final-abstract
	@mkdir -p $(ECO4_TOP_RESULTS) $(ECO4_TOP_LOGS) $(ECO4_METAL)
	@$(STAGE) $(ECO4_TOP_KEYS)/metal $(addprefix $(ECO3_TOP_RESULTS)/6_final.,odb def sdc) $(ECO3_FINAL_ABSTRACT)/carrier_rx.lef \
	  $(ECO4_FINAL_ABSTRACT)/carrier_rx_slow.lib $(ECO4_FINAL_ABSTRACT)/carrier_rx_fast.lib \
	  flow/eco/revision_route.tcl flow/eco/metal_revision.tcl flow/eco/write_outputs.tcl flow/eco/splice_def.py -- sh -c '\
	  $(ECO4_METAL_ENV) ECO_DRC=$(ECO4_METAL)/route_drc.rpt \
	    $(LAYOUT) -exit flow/eco/revision_route.tcl > $(ECO4_TOP_LOGS)/5_eco4_route.log 2>&1 || \
	    { grep -E "^metal revision|ERROR|Error" $(ECO4_TOP_LOGS)/5_eco4_route.log | tail -20; exit 1; }; \
	  $(ECO4_METAL_ENV) ECO_DB=$(ECO3_TOP_RESULTS)/6_final.odb ECO_SDC=$(ECO3_TOP_RESULTS)/6_final.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(ECO4_TOP_SLOW_LIBS)" FAST_LIB_FILES="$(ECO4_TOP_FAST_LIBS)" \
	    ECO_DRC=$(ECO4_TOP_RESULTS)/6_1_fill_drc.rpt ECO_OUT_DB=$(ECO4_TOP_RESULTS)/6_1_fill.odb \
	    ECO_OUT_DEF=$(ECO4_TOP_RESULTS)/6_1_fill.def ECO_OUT_VERILOG=$(ECO4_TOP_RESULTS)/6_1_fill.v \
	    ECO_OUT_SDC=$(ECO4_TOP_RESULTS)/6_1_fill.sdc \
	    $(LAYOUT) -exit flow/eco/metal_revision.tcl > $(ECO4_TOP_LOGS)/6_1_eco4.log 2>&1 || \
	    { grep -E "^(metal revision|compare)|ERROR|Error" $(ECO4_TOP_LOGS)/6_1_eco4.log | tail -20; exit 1; }'
	@grep -E '^(metal revision|compare)' $(ECO4_TOP_LOGS)/6_1_eco4.log

# the flow's report and final views on the partition's views after ECO 4, with the fill kept as it was;
# the GDS merge then takes the partition after ECO 4
ORFS_ECO4_TOP = $(ORFS_TOP_LATE) WORK_HOME=$(abspath $(ECO4_TOP)) FLOW_VARIANT=eco \
  SLOW_LIB_FILES="$(ECO4_TOP_SLOW_LIBS)" FAST_LIB_FILES="$(ECO4_TOP_FAST_LIBS)" LIB_FILES="$(ECO4_TOP_SLOW_LIBS)" \
  PARTITION_LEF=$(abspath $(ECO4_FINAL_ABSTRACT)/carrier_rx.lef) \
  PARTITION_SLOW_LIB=$(abspath $(ECO4_FINAL_ABSTRACT)/carrier_rx_slow.lib) \
  PARTITION_FAST_LIB=$(abspath $(ECO4_FINAL_ABSTRACT)/carrier_rx_fast.lib) \
  PARTITION_GDS=$(abspath $(ECO4_CARRIER_RESULTS)/6_final.gds)
ECO4_MERGE_INPUTS := $(SRAM_VIEWS)/gds/$(TOP_SRAM).gds $(ECO4_CARRIER_RESULTS)/6_final.gds
.PHONY: nolana_ulrx-eco4
nolana_ulrx-eco4: nolana_ulrx-eco4-layout nolana_ulrx-eco4-synth
	@$(STAGE) $(ECO4_TOP_KEYS)/eco_final $(TOP_SETTINGS) $(ECO4_TOP_RESULTS)/6_1_fill.odb $(ECO4_TOP_RESULTS)/6_1_fill.sdc \
	  $(ECO4_FINAL_ABSTRACT) -- sh -c 'cp $(ECO4_TOP_RESULTS)/6_1_fill.sdc $(ECO4_TOP_RESULTS)/5_route.sdc && \
	  $(ORFS_ECO4_TOP) do-6_final.sdc do-6_report'
	@$(STAGE) $(ECO4_TOP_KEYS)/gds $(TOP_SETTINGS) $(ECO4_TOP_RESULTS)/6_final.def $(ECO4_MERGE_INPUTS) \
	  flow/nolana_ulrx/merge_gds.py -- sh -c '\
	  rm -f $(ECO4_TOP_RESULTS)/6_final.gds && \
	  $(ORFS_ECO4_TOP) $(ECO2_TOP_GDS) \
	    do-klayout_tech do-klayout do-klayout_wrap do-gds-merged && \
	  python3 flow/nolana_ulrx/merge_gds.py $(ECO4_TOP_RESULTS)/6_1_merged.gds $(ECO4_MERGE_INPUTS) --top nolana_ulrx \
	    --out $(ECO4_TOP_RESULTS)/6_final.gds > $(ECO4_TOP_LOGS)/6_merge.log 2>&1 || \
	  { grep -E "^(differ|FAIL|FAULT)" $(ECO4_TOP_LOGS)/6_merge.log; exit 1; }'
	@grep -E '^(shared cells|shapes in|merged)' $(ECO4_TOP_LOGS)/6_merge.log
	@ls $(addprefix $(ECO4_TOP_RESULTS)/6_final.,odb def v sdc gds)

# the compare of the metal stage must fail on a moved cell, a held net's wire moved and the like
.PHONY: nolana_ulrx-eco4-compare-self-test
nolana_ulrx-eco4-compare-self-test:
	@python3 flow/eco/splice_def.py compare $(ECO3_TOP_RESULTS)/6_final.def $(ECO4_TOP_RESULTS)/6_1_fill.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --routed $(ECO4_METAL)/routed.def --self-test $(ECO4_TOP)/compare_self_test
