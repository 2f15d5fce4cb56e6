# the partition's clock buffers resized in sessions, each from the previous release's final database, and the
# flow's own last steps: NAME (eco3), its variables' PREFIX (ECO3), PREREQUISITES, the resize stage's own
# INPUTS and ENVIRONMENT. The partition's netlist is ECO 1's, since its function is unchanged
define resize_partition
.PHONY: carrier-$(1)-layout
carrier-$(1)-layout: $(3)
	@mkdir -p $$($(2)_CARRIER_RESULTS) $$($(2)_CARRIER_LOGS)
	@$$(STAGE) $$($(2)_CARRIER_KEYS)/eco $(4) flow/eco/clock_resize.tcl flow/eco/write_outputs.tcl \
	  flow/eco/spare_load_spef.py flow/carrier_rx/global_route.tcl $$(EXTRACT_RULES) $$(EXTRACT_TECH_LEF) -- sh -c '\
	  rm -rf $$($(2)_CARRIER)/resize $$($(2)_CARRIER_RESULTS)/5_route.odb $$($(2)_CARRIER_LOGS)/5_$(1).log && \
	  for session in 1 2 3 4 5 6; do \
	    env $(5) ECO_WORK=$$($(2)_CARRIER)/resize \
	    EXTRACT_RULES=$$(EXTRACT_RULES) EXTRACT_TECH_LEF=$$(EXTRACT_TECH_LEF) \
	    ECO_LAYERS=flow/carrier_rx/global_route.tcl PLATFORM_DIR=$$(PLATFORM_DIR) \
	    SLOW_LIB_FILES="$$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$$(CARRIER_FAST_LIBS)" TYP_LIB_FILES="$$(CARRIER_TYP_LIBS)" \
	    $$($(2)_FILL) $$($(2)_RESIZE) \
	    ECO_DRC=$$($(2)_CARRIER_RESULTS)/5_route_drc.rpt ECO_OUT_DB=$$($(2)_CARRIER_RESULTS)/5_route.odb \
	    ECO_OUT_DEF=$$($(2)_CARRIER_RESULTS)/5_route.def ECO_OUT_VERILOG=$$($(2)_CARRIER_RESULTS)/5_route.v \
	    ECO_OUT_SDC=$$($(2)_CARRIER_RESULTS)/5_route.sdc \
	    $$(LAYOUT) -exit flow/eco/clock_resize.tcl > $$($(2)_CARRIER_LOGS)/5_$(1)_$$$$session.log 2>&1 || \
	    { grep -E "^clock resize|ERROR|Error" $$($(2)_CARRIER_LOGS)/5_$(1)_$$$$session.log | tail -20; exit 1; }; \
	    grep -h "^clock resize: " $$($(2)_CARRIER_LOGS)/5_$(1)_$$$$session.log >> $$($(2)_CARRIER_LOGS)/5_$(1).log; \
	    test -f $$($(2)_CARRIER_RESULTS)/5_route.odb && break; \
	  done; \
	  test -f $$($(2)_CARRIER_RESULTS)/5_route.odb || { echo "FAIL: the port windows were not met in 6 sessions"; exit 1; }'
	@grep -E '^clock resize: ' $$($(2)_CARRIER_LOGS)/5_$(1).log

ORFS_$(2)_CARRIER = $$(ORFS_CARRIER_LATE) WORK_HOME=$$(abspath $$($(2)_CARRIER)) \
  CARRIER_NETLIST=$$(abspath $$(ECO1_CARRIER_NETLIST)) FLOW_VARIANT=eco
.PHONY: carrier-$(1)
carrier-$(1): carrier-$(1)-layout
	@$$(STAGE) $$($(2)_CARRIER_KEYS)/eco_final $$(CARRIER_SETTINGS) $$($(2)_CARRIER_RESULTS)/5_route.odb \
	  $$($(2)_CARRIER_RESULTS)/5_route.sdc -- \
	  $$(ORFS_$(2)_CARRIER) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endef

# REVISION moved in metal on the previous release's final top: its nets routed in a session read from the DEF
# with every other net held as special wiring, spliced into the database, then the flow's report and final
# views on the partition's new views with the fill kept as it was, so its constraints stand in for those of
# the routing stage that the release does not run, and the GDS merge with the new partition: NAME (eco3), its
# variables' PREFIX (ECO3), the previous release's PREFIX (ECO2) and top target (nolana_ulrx-eco2)
define metal_top
$(2)_METAL_ENV := ECO_DEF=$$($(3)_TOP_RESULTS)/6_final.def $$($(2)_REVISION) ECO_WORK=$$($(2)_METAL) \
  ECO_LEFS="$$(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(SRAM_VIEWS)/lef/$$(TOP_SRAM).lef $$($(3)_FINAL_ABSTRACT)/carrier_rx.lef" \
  ECO_ROUTED_DEF=$$($(2)_METAL)/routed.def
.PHONY: nolana_ulrx-$(1)-layout
nolana_ulrx-$(1)-layout: $(4) carrier-$(1)-final-abstract
	@mkdir -p $$($(2)_TOP_RESULTS) $$($(2)_TOP_LOGS) $$($(2)_METAL)
	@$$(STAGE) $$($(2)_TOP_KEYS)/metal $$(addprefix $$($(3)_TOP_RESULTS)/6_final.,odb def sdc) $$($(3)_FINAL_ABSTRACT)/carrier_rx.lef \
	  $$($(2)_FINAL_ABSTRACT)/carrier_rx_slow.lib $$($(2)_FINAL_ABSTRACT)/carrier_rx_fast.lib \
	  flow/eco/revision_route.tcl flow/eco/metal_revision.tcl flow/eco/write_outputs.tcl flow/eco/splice_def.py -- sh -c '\
	  $$($(2)_METAL_ENV) ECO_DRC=$$($(2)_METAL)/route_drc.rpt \
	    $$(LAYOUT) -exit flow/eco/revision_route.tcl > $$($(2)_TOP_LOGS)/5_$(1)_route.log 2>&1 || \
	    { grep -E "^metal revision|ERROR|Error" $$($(2)_TOP_LOGS)/5_$(1)_route.log | tail -20; exit 1; }; \
	  $$($(2)_METAL_ENV) ECO_DB=$$($(3)_TOP_RESULTS)/6_final.odb ECO_SDC=$$($(3)_TOP_RESULTS)/6_final.sdc \
	    PLATFORM_DIR=$$(PLATFORM_DIR) SLOW_LIB_FILES="$$($(2)_TOP_SLOW_LIBS)" FAST_LIB_FILES="$$($(2)_TOP_FAST_LIBS)" \
	    ECO_DRC=$$($(2)_TOP_RESULTS)/6_1_fill_drc.rpt ECO_OUT_DB=$$($(2)_TOP_RESULTS)/6_1_fill.odb \
	    ECO_OUT_DEF=$$($(2)_TOP_RESULTS)/6_1_fill.def ECO_OUT_VERILOG=$$($(2)_TOP_RESULTS)/6_1_fill.v \
	    ECO_OUT_SDC=$$($(2)_TOP_RESULTS)/6_1_fill.sdc \
	    $$(LAYOUT) -exit flow/eco/metal_revision.tcl > $$($(2)_TOP_LOGS)/6_1_$(1).log 2>&1 || \
	    { grep -E "^(metal revision|compare)|ERROR|Error" $$($(2)_TOP_LOGS)/6_1_$(1).log | tail -20; exit 1; }'
	@grep -E '^(metal revision|compare)' $$($(2)_TOP_LOGS)/6_1_$(1).log

ORFS_$(2)_TOP = $$(ORFS_TOP_LATE) WORK_HOME=$$(abspath $$($(2)_TOP)) FLOW_VARIANT=eco \
  SLOW_LIB_FILES="$$($(2)_TOP_SLOW_LIBS)" FAST_LIB_FILES="$$($(2)_TOP_FAST_LIBS)" LIB_FILES="$$($(2)_TOP_SLOW_LIBS)" \
  PARTITION_LEF=$$(abspath $$($(2)_FINAL_ABSTRACT)/carrier_rx.lef) \
  PARTITION_SLOW_LIB=$$(abspath $$($(2)_FINAL_ABSTRACT)/carrier_rx_slow.lib) \
  PARTITION_FAST_LIB=$$(abspath $$($(2)_FINAL_ABSTRACT)/carrier_rx_fast.lib) \
  PARTITION_GDS=$$(abspath $$($(2)_CARRIER_RESULTS)/6_final.gds)
$(2)_MERGE_INPUTS := $$(SRAM_VIEWS)/gds/$$(TOP_SRAM).gds $$($(2)_CARRIER_RESULTS)/6_final.gds
.PHONY: nolana_ulrx-$(1)
nolana_ulrx-$(1): nolana_ulrx-$(1)-layout nolana_ulrx-$(1)-synth
	@$$(STAGE) $$($(2)_TOP_KEYS)/eco_final $$(TOP_SETTINGS) $$($(2)_TOP_RESULTS)/6_1_fill.odb $$($(2)_TOP_RESULTS)/6_1_fill.sdc \
	  $$($(2)_FINAL_ABSTRACT) -- sh -c 'cp $$($(2)_TOP_RESULTS)/6_1_fill.sdc $$($(2)_TOP_RESULTS)/5_route.sdc && \
	  $$(ORFS_$(2)_TOP) do-6_final.sdc do-6_report'
	@$$(STAGE) $$($(2)_TOP_KEYS)/gds $$(TOP_SETTINGS) $$($(2)_TOP_RESULTS)/6_final.def $$($(2)_MERGE_INPUTS) \
	  flow/nolana_ulrx/merge_gds.py -- sh -c '\
	  rm -f $$($(2)_TOP_RESULTS)/6_final.gds && \
	  $$(ORFS_$(2)_TOP) $$(ECO2_TOP_GDS) \
	    do-klayout_tech do-klayout do-klayout_wrap do-gds-merged && \
	  python3 flow/nolana_ulrx/merge_gds.py $$($(2)_TOP_RESULTS)/6_1_merged.gds $$($(2)_MERGE_INPUTS) --top nolana_ulrx \
	    --out $$($(2)_TOP_RESULTS)/6_final.gds > $$($(2)_TOP_LOGS)/6_merge.log 2>&1 || \
	  { grep -E "^(differ|FAIL|FAULT)" $$($(2)_TOP_LOGS)/6_merge.log; exit 1; }'
	@grep -E '^(shared cells|shapes in|merged)' $$($(2)_TOP_LOGS)/6_merge.log
	@ls $$(addprefix $$($(2)_TOP_RESULTS)/6_final.,odb def v sdc gds)

# the compare of the metal stage must fail on a moved cell, a held net's wire moved and the like
.PHONY: nolana_ulrx-$(1)-compare-self-test
nolana_ulrx-$(1)-compare-self-test:
	@python3 flow/eco/splice_def.py compare $$($(3)_TOP_RESULTS)/6_final.def $$($(2)_TOP_RESULTS)/6_1_fill.def \
	  --lef $$(PLATFORM_DIR)/lef/sg13g2_tech.lef --routed $$($(2)_METAL)/routed.def --self-test $$($(2)_TOP)/compare_self_test
endef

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
$(eval $(call resize_partition,eco3,ECO3,carrier-eco2-final-abstract eco3-sources,\
  $(ECO2_CARRIER_RESULTS)/6_final.odb $(ECO2_CARRIER_RESULTS)/6_final.sdc \
  $(addprefix $(ECO2_FINAL_ABSTRACT)/carrier_rx_,slow.spef fast.spef typ.spef),\
  ECO_DB=$(ECO2_CARRIER_RESULTS)/6_final.odb ECO_SDC=$(ECO2_CARRIER_RESULTS)/6_final.sdc ECO_SPEF_DIR=$(ECO2_FINAL_ABSTRACT)))
$(eval $(call final_abstract,carrier-eco3-final-abstract,carrier-eco3,$(ECO3_CARRIER_KEYS)/final_abstract,$(ECO3_CARRIER_RESULTS),$(ECO3_FINAL_ABSTRACT)))

# the top: REVISION's three bits moved in metal on release 1.3's final database
$(eval $(call metal_top,eco3,ECO3,ECO2,nolana_ulrx-eco2))
