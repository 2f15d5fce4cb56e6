# ECO 2, release 1.3, on release 1.2's layouts
ECO2 := build/eco2
ECO2_PATCHES := $(ECO1_PATCH) eco/eco2.patch
ECO2_CARRIER := $(CARRIER_BUILD)-eco2
ECO2_CARRIER_KEYS := $(ECO2_CARRIER)/keys
ECO2_CARRIER_RESULTS := $(ECO2_CARRIER)/results/ihp-sg13g2/carrier_rx/eco
ECO2_CARRIER_LOGS := $(ECO2_CARRIER)/logs/ihp-sg13g2/carrier_rx/eco
ECO2_FINAL_ABSTRACT := $(ECO2_CARRIER)/final_abstract
ECO2_TOP := $(TOP_BUILD)-eco2
ECO2_TOP_KEYS := $(ECO2_TOP)/keys
ECO2_TOP_SYNTH := $(ECO2_TOP)/synth
ECO2_TOP_NETLIST := $(ECO2_TOP_SYNTH)/nolana_ulrx.v
ECO2_TOP_CONE := $(ECO2_TOP)/cone
ECO2_TOP_RESULTS := $(ECO2_TOP)/results/ihp-sg13g2/nolana_ulrx/eco
ECO2_TOP_LOGS := $(ECO2_TOP)/logs/ihp-sg13g2/nolana_ulrx/eco

# TARGET, FOLDER, PATCHES: a copy of the RTL in FOLDER with the patches applied in order
define patched_sources
.PHONY: $(1)
$(1): eco1-outline
	@$$(STAGE) $(2)/keys/sources rtl $(3) -- sh -c '\
	  mkdir -p $(2) && rm -rf $(2)/rtl && cp -r rtl $(2)/ && \
	  for patch in $(3); do patch -p1 -s --no-backup-if-mismatch -d $(2) < $$$$patch || exit 1; done'
endef

# patched copy of the RTL, both patches in order, which release 1.3's design descriptions name
$(eval $(call patched_sources,eco2-sources,$(ECO2),$(ECO2_PATCHES)))

# TARGET, PREREQUISITES, BUILD, FILES: the top's patched RTL FILES synthesized into BUILD/synth with
# release 1.1's script, settings, constraints and partition view
define top_patched_synth
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(3)/synth
	@printf '%s\n' $$(abspath $(4)) > $(3)/files.f
	@$$(STAGE) $(3)/keys/synth $(4) $$(TOP_SDC) $$(TOP_PARTITION_SLOW) tools/synth.tcl -- \
	  env SYNTH_TOP=nolana_ulrx SYNTH_FILES=$(3)/files.f SYNTH_SDC=$$(TOP_SDC) \
	  SYNTH_OUT=$(3)/synth SYNTH_SDC_DIR=$$(SIGNOFF_DIR) SYNTH_MACRO_LIBS="$$(TOP_MACRO_LIBS)" \
	  SYNTH_RESETS="core_rst_n axi_rst_n dfe_rst_n dec_rst_n" \
	  sh -c '$$(SYNTHESIS) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }'
	@grep -E 'FLOW-040' $(3)/synth.log
endef

# the top's patched RTL of release 1.3
ECO2_TOP_FILES := $(addprefix $(ECO2)/,$(TOP_FILES)) $(ECO2)/rtl/lib/metal_revision.sv
$(eval $(call top_patched_synth,nolana_ulrx-eco2-synth,tools-present eco2-sources carrier-final-abstract,$(ECO2_TOP),$(ECO2_TOP_FILES)))

# the partition: spares alone on release 1.2's final database. The patched copy of the RTL comes first,
# since the partition's sign-off starts with its layout and reads the design's files from it
.PHONY: carrier-eco2-layout
carrier-eco2-layout: carrier-eco1 eco2-sources
	@mkdir -p $(ECO2_CARRIER_RESULTS) $(ECO2_CARRIER_LOGS)
	@$(STAGE) $(ECO2_CARRIER_KEYS)/eco $(ECO1_CARRIER_RESULTS)/6_final.odb $(ECO1_CARRIER_RESULTS)/6_final.sdc \
	  flow/eco/spare_cells.tcl flow/eco/write_outputs.tcl flow/carrier_rx/global_route.tcl -- sh -c '\
	  ECO_DB=$(ECO1_CARRIER_RESULTS)/6_final.odb ECO_SDC=$(ECO1_CARRIER_RESULTS)/6_final.sdc \
	  ECO_LAYERS=flow/carrier_rx/global_route.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" $(ECO2_FILL) $(ECO2_CARRIER_SPARES) \
	  ECO_DRC=$(ECO2_CARRIER_RESULTS)/5_route_drc.rpt ECO_OUT_DB=$(ECO2_CARRIER_RESULTS)/5_route.odb \
	  ECO_OUT_DEF=$(ECO2_CARRIER_RESULTS)/5_route.def ECO_OUT_VERILOG=$(ECO2_CARRIER_RESULTS)/5_route.v \
	  ECO_OUT_SDC=$(ECO2_CARRIER_RESULTS)/5_route.sdc \
	  $(LAYOUT) -exit flow/eco/spare_cells.tcl > $(ECO2_CARRIER_LOGS)/5_eco2.log 2>&1 || \
	  { grep -E "^spare cells|ERROR" $(ECO2_CARRIER_LOGS)/5_eco2.log | tail -20; exit 1; }'
	@grep -E '^spare cells: [a-z]' $(ECO2_CARRIER_LOGS)/5_eco2.log

# the flow's own last steps, as for ECO 1; the partition's netlist is ECO 1's, since its RTL is unchanged
ORFS_ECO2_CARRIER = $(ORFS_CARRIER_LATE) WORK_HOME=$(abspath $(ECO2_CARRIER)) \
  CARRIER_NETLIST=$(abspath $(ECO1_CARRIER_NETLIST)) FLOW_VARIANT=eco
.PHONY: carrier-eco2
carrier-eco2: carrier-eco2-layout
	@$(STAGE) $(ECO2_CARRIER_KEYS)/eco_final $(CARRIER_SETTINGS) $(ECO2_CARRIER_RESULTS)/5_route.odb \
	  $(ECO2_CARRIER_RESULTS)/5_route.sdc -- \
	  $(ORFS_ECO2_CARRIER) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(eval $(call final_abstract,carrier-eco2-final-abstract,carrier-eco2,$(ECO2_CARRIER_KEYS)/final_abstract,$(ECO2_CARRIER_RESULTS),$(ECO2_FINAL_ABSTRACT)))

# the top's revision cone against release 1.2's final netlist
.PHONY: nolana_ulrx-eco2-cone
nolana_ulrx-eco2-cone: nolana_ulrx-eco2-synth nolana_ulrx-eco1
	@mkdir -p $(ECO2_TOP_CONE)
	@$(STAGE) $(ECO2_TOP_KEYS)/cone $(ECO1_TOP_RESULTS)/6_final.v $(TOP_NETLIST) $(ECO2_TOP_NETLIST) \
	  $(ECO1_LIBERTY) scripts/eco_cone.py scripts/netlist.py -- sh -c '\
	  python3 scripts/eco_cone.py $(ECO1_TOP_RESULTS)/6_final.v $(TOP_NETLIST) $(ECO2_TOP_NETLIST) \
	  --liberty $(ECO1_LIBERTY) $(ECO2_TOP_CONE_OPTIONS) \
	  --select $(ECO2_TOP_HOLD) --edits $(ECO2_TOP_CONE)/edits.tcl --pairs $(ECO2_TOP_CONE)/pairs.txt \
	  --report $(ECO2_TOP_CONE)/cone.rpt > $(ECO2_TOP_CONE)/cone.log 2>&1 || { tail -5 $(ECO2_TOP_CONE)/cone.log; exit 1; }'
	@sed -n '/^endpoints compared/,/^endpoints restructured/p;/^edit/p;/^free cells/p;/^estimate/p;/^note/p' \
	  $(ECO2_TOP_CONE)/cone.rpt

# the top: the revision cone on release 1.2's final database, then the spares and the unused tie cell of
# each bit beside its partner, each a session of its own
ECO2_TOP_ENV := ECO_LAYERS=flow/nolana_ulrx/global_route.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIB_FILES="$(ECO2_TOP_SLOW_LIBS)" FAST_LIB_FILES="$(ECO2_TOP_FAST_LIBS)" $(ECO2_FILL)
.PHONY: nolana_ulrx-eco2-revision
nolana_ulrx-eco2-revision: nolana_ulrx-eco2-cone carrier-eco2-final-abstract
	@mkdir -p $(ECO2_TOP_RESULTS) $(ECO2_TOP_LOGS)
	@$(STAGE) $(ECO2_TOP_KEYS)/revision $(ECO1_TOP_RESULTS)/6_final.odb $(ECO1_TOP_RESULTS)/6_final.sdc \
	  $(ECO2_TOP_CONE)/edits.tcl $(ECO2_FINAL_ABSTRACT) flow/eco/functional_eco.tcl flow/eco/write_outputs.tcl flow/nolana_ulrx/global_route.tcl -- sh -c '\
	  ECO_DB=$(ECO1_TOP_RESULTS)/6_final.odb ECO_SDC=$(ECO1_TOP_RESULTS)/6_final.sdc ECO_EDITS=$(ECO2_TOP_CONE)/edits.tcl \
	  $(ECO2_TOP_ENV) ECO_DRC=$(ECO2_TOP_RESULTS)/5_2_route_drc.rpt ECO_OUT_DB=$(ECO2_TOP_RESULTS)/5_2_route.odb \
	  ECO_OUT_DEF=$(ECO2_TOP_RESULTS)/5_2_route.def ECO_OUT_VERILOG=$(ECO2_TOP_RESULTS)/5_2_route.v \
	  ECO_OUT_SDC=$(ECO2_TOP_RESULTS)/5_2_route.sdc \
	  $(LAYOUT) -exit flow/eco/functional_eco.tcl > $(ECO2_TOP_LOGS)/5_eco2_revision.log 2>&1 || \
	  { grep -E "^functional eco|ERROR" $(ECO2_TOP_LOGS)/5_eco2_revision.log | tail -20; exit 1; }'
	@grep -E '^functional eco: [a-z]' $(ECO2_TOP_LOGS)/5_eco2_revision.log

.PHONY: nolana_ulrx-eco2-layout
nolana_ulrx-eco2-layout: nolana_ulrx-eco2-revision
	@$(STAGE) $(ECO2_TOP_KEYS)/eco $(ECO2_TOP_RESULTS)/5_2_route.odb $(ECO2_TOP_RESULTS)/5_2_route.sdc \
	  $(ECO2_TOP_CONE)/pairs.txt $(ECO2_FINAL_ABSTRACT) flow/eco/spare_cells.tcl flow/eco/write_outputs.tcl flow/nolana_ulrx/global_route.tcl -- sh -c '\
	  ECO_DB=$(ECO2_TOP_RESULTS)/5_2_route.odb ECO_SDC=$(ECO2_TOP_RESULTS)/5_2_route.sdc SPARE_PAIRS=$(ECO2_TOP_CONE)/pairs.txt \
	  $(ECO2_TOP_ENV) $(ECO2_TOP_SPARES) ECO_DRC=$(ECO2_TOP_RESULTS)/5_route_drc.rpt \
	  ECO_OUT_DB=$(ECO2_TOP_RESULTS)/5_route.odb ECO_OUT_DEF=$(ECO2_TOP_RESULTS)/5_route.def \
	  ECO_OUT_VERILOG=$(ECO2_TOP_RESULTS)/5_route.v ECO_OUT_SDC=$(ECO2_TOP_RESULTS)/5_route.sdc \
	  $(LAYOUT) -exit flow/eco/spare_cells.tcl > $(ECO2_TOP_LOGS)/5_eco2.log 2>&1 || \
	  { grep -E "^spare cells|ERROR" $(ECO2_TOP_LOGS)/5_eco2.log | tail -20; exit 1; }'
	@grep -E '^spare cells: [a-z]' $(ECO2_TOP_LOGS)/5_eco2.log

# the flow's own last steps on the edited top, on the partition's views after ECO 2. Its GDS is written
# without the partition and the soft-bit SRAMs, which the merge then adds, each cell that they share with
# the top once and only after its flattened shapes were found equal
ORFS_ECO2_TOP = $(ORFS_TOP_LATE) WORK_HOME=$(abspath $(ECO2_TOP)) FLOW_VARIANT=eco \
  SLOW_LIB_FILES="$(ECO2_TOP_SLOW_LIBS)" FAST_LIB_FILES="$(ECO2_TOP_FAST_LIBS)" LIB_FILES="$(ECO2_TOP_SLOW_LIBS)" \
  PARTITION_LEF=$(abspath $(ECO2_FINAL_ABSTRACT)/carrier_rx.lef) \
  PARTITION_SLOW_LIB=$(abspath $(ECO2_FINAL_ABSTRACT)/carrier_rx_slow.lib) \
  PARTITION_FAST_LIB=$(abspath $(ECO2_FINAL_ABSTRACT)/carrier_rx_fast.lib) \
  PARTITION_GDS=$(abspath $(ECO2_CARRIER_RESULTS)/6_final.gds)
ECO2_MERGE_INPUTS := $(SRAM_VIEWS)/gds/$(TOP_SRAM).gds $(ECO2_CARRIER_RESULTS)/6_final.gds
.PHONY: nolana_ulrx-eco2
nolana_ulrx-eco2: nolana_ulrx-eco2-layout
	@$(STAGE) $(ECO2_TOP_KEYS)/eco_final $(TOP_SETTINGS) $(ECO2_TOP_RESULTS)/5_route.odb $(ECO2_TOP_RESULTS)/5_route.sdc \
	  $(ECO2_FINAL_ABSTRACT) -- $(ORFS_ECO2_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@$(STAGE) $(ECO2_TOP_KEYS)/gds $(TOP_SETTINGS) $(ECO2_TOP_RESULTS)/6_final.def $(ECO2_MERGE_INPUTS) \
	  flow/nolana_ulrx/merge_gds.py -- sh -c '\
	  rm -f $(ECO2_TOP_RESULTS)/6_final.gds && \
	  $(ORFS_ECO2_TOP) $(ECO2_TOP_GDS) \
	    do-klayout_tech do-klayout do-klayout_wrap do-gds-merged && \
	  python3 flow/nolana_ulrx/merge_gds.py $(ECO2_TOP_RESULTS)/6_1_merged.gds $(ECO2_MERGE_INPUTS) --top nolana_ulrx \
	    --out $(ECO2_TOP_RESULTS)/6_final.gds > $(ECO2_TOP_LOGS)/6_merge.log 2>&1 || \
	  { grep -E "^(differ|FAIL|FAULT)" $(ECO2_TOP_LOGS)/6_merge.log; exit 1; }'
	@grep -E '^(shared cells|shapes in|merged)' $(ECO2_TOP_LOGS)/6_merge.log
	@ls $(addprefix $(ECO2_TOP_RESULTS)/6_final.,odb def v sdc gds)

# the merge must fail on a partition whose copy of a shared cell differs, on an altered label and
# without an input
.PHONY: nolana_ulrx-eco2-merge-self-test
nolana_ulrx-eco2-merge-self-test:
	@python3 flow/nolana_ulrx/merge_gds.py $(ECO2_TOP_RESULTS)/6_1_merged.gds $(ECO2_MERGE_INPUTS) --top nolana_ulrx \
	  --self-test $(ECO2_TOP)/merge_self_test

# the partition's spares over the outlines of its cells, for a run record
.PHONY: carrier-eco2-spare-picture
carrier-eco2-spare-picture:
	@mkdir -p $(RUN_PICTURES) $(PICTURES_WORK)/runtime
	@test -f $(ECO2_CARRIER_RESULTS)/6_final.def || { echo "FAULT: $(ECO2_CARRIER_RESULTS)/6_final.def is missing"; exit 1; }
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PICTURES_WORK)/runtime) PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE_LEFS="$(CARRIER_LEFS)" IMAGE_DEF=$(ECO2_CARRIER_RESULTS)/6_final.def IMAGE_RESOLUTION=1 \
	  IMAGE_PNG=$(abspath $(RUN_PICTURES))/carrier_rx_spares.png \
	  $(VIEWER) -exit flow/eco/spare_image.tcl > $(PICTURES_WORK)/carrier_rx_spares.log 2>&1 || \
	  { tail -5 $(PICTURES_WORK)/carrier_rx_spares.log; exit 1; }
	@grep '^spare image' $(PICTURES_WORK)/carrier_rx_spares.log
