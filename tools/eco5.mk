# ECO 5, release 1.6, on release 1.5's layouts
ECO5 := build/eco5
ECO5_PATCHES := $(ECO4_PATCHES) eco/eco5.patch

# patched copy of the RTL, all five patches in order, which release 1.6's design descriptions name
$(eval $(call patched_sources,eco5-sources,$(ECO5),$(ECO5_PATCHES)))

ECO5_CARRIER := $(CARRIER_BUILD)-eco5
ECO5_CARRIER_KEYS := $(ECO5_CARRIER)/keys
ECO5_CARRIER_NETLIST := $(ECO5_CARRIER)/synth/carrier_rx.v
ECO5_CARRIER_CONE := $(ECO5_CARRIER)/cone
ECO5_CARRIER_RESULTS := $(ECO5_CARRIER)/results/ihp-sg13g2/carrier_rx/eco
ECO5_CARRIER_LOGS := $(ECO5_CARRIER)/logs/ihp-sg13g2/carrier_rx/eco
ECO5_FINAL_ABSTRACT := $(ECO5_CARRIER)/final_abstract
ECO5_TOP := $(TOP_BUILD)-eco5
ECO5_TOP_KEYS := $(ECO5_TOP)/keys
ECO5_TOP_NETLIST := $(ECO5_TOP)/synth/nolana_ulrx.v
ECO5_TOP_CONE := $(ECO5_TOP)/cone
ECO5_TOP_RESULTS := $(ECO5_TOP)/results/ihp-sg13g2/nolana_ulrx/eco
ECO5_TOP_LOGS := $(ECO5_TOP)/logs/ihp-sg13g2/nolana_ulrx/eco
ECO5_METAL := $(ECO5_TOP)/metal

# the partition's patched RTL synthesized with release 1.1's script, settings and constraints, at the
# shorter period of ECO 5's settings
$(eval $(call carrier_synth,carrier-eco5-synth,tools-present eco5-sources,$(ECO5_CARRIER),$(ECO5)/,tools/eco5_synth.tcl $(ECO5_SYNTH_PERIOD)))

# changed cones against release 1.5's final partition, whose logic is ECO 1's synthesis. Synthesis numbers
# and groups the inferred clock gates anew, so the patched netlist's gates are first regrouped as ECO 1's,
# each with the enable that its registers take in the patched netlist
.PHONY: carrier-eco5-cone
carrier-eco5-cone: carrier-eco5-synth carrier-eco4
	@mkdir -p $(ECO5_CARRIER_CONE)
	@$(STAGE) $(ECO5_CARRIER_KEYS)/cone $(ECO4_CARRIER_RESULTS)/6_final.v $(ECO1_CARRIER_NETLIST) $(ECO5_CARRIER_NETLIST) \
	  $(ECO1_LIBERTY) scripts/eco_clock_gates.py scripts/eco_cone.py scripts/netlist.py -- sh -c '\
	  python3 scripts/eco_clock_gates.py pair $(ECO1_CARRIER_NETLIST) $(ECO5_CARRIER_NETLIST) \
	    --out-synthesized $(ECO5_CARRIER_CONE)/synthesized.v --out-patched $(ECO5_CARRIER_CONE)/patched.v \
	    --ungated $(ECO5_CARRIER_CONE)/ungated.txt > $(ECO5_CARRIER_CONE)/gates.log 2>&1 || { tail -5 $(ECO5_CARRIER_CONE)/gates.log; exit 1; }; \
	  python3 scripts/eco_cone.py $(ECO4_CARRIER_RESULTS)/6_final.v $(ECO5_CARRIER_CONE)/synthesized.v $(ECO5_CARRIER_CONE)/patched.v \
	    --liberty $(ECO1_LIBERTY) $(ECO5_CONE_OPTIONS) --edits $(ECO5_CARRIER_CONE)/edits.tcl \
	    --report $(ECO5_CARRIER_CONE)/cone.rpt > $(ECO5_CARRIER_CONE)/cone.log 2>&1 || { tail -5 $(ECO5_CARRIER_CONE)/cone.log; exit 1; }; \
	  python3 scripts/eco_clock_gates.py check $(ECO5_CARRIER_CONE)/cone.rpt --ungated $(ECO5_CARRIER_CONE)/ungated.txt \
	    >> $(ECO5_CARRIER_CONE)/gates.log 2>&1 || { tail -5 $(ECO5_CARRIER_CONE)/gates.log; exit 1; }'
	@cat $(ECO5_CARRIER_CONE)/gates.log
	@sed -n '/^endpoints compared/p;/^endpoints whose function/p;/^endpoints restructured/p;/^estimate/p;/^note/p' \
	  $(ECO5_CARRIER_CONE)/cone.rpt

# the edits on release 1.5's final partition, by ECO 1's stage: new cells placed, repaired for setup and
# routed, every other cell kept. The patched copy of the RTL is made by the synthesis before it, so the
# partition's sign-off, which starts with the layout, finds the design's files
.PHONY: carrier-eco5-layout
carrier-eco5-layout: carrier-eco5-cone
	@mkdir -p $(ECO5_CARRIER_RESULTS) $(ECO5_CARRIER_LOGS)
	@$(STAGE) $(ECO5_CARRIER_KEYS)/eco $(ECO4_CARRIER_RESULTS)/6_final.odb $(ECO4_CARRIER_RESULTS)/6_final.sdc \
	  $(ECO5_CARRIER_CONE)/edits.tcl flow/eco/functional_eco.tcl flow/eco/write_outputs.tcl flow/carrier_rx/global_route.tcl -- sh -c '\
	  ECO_DB=$(ECO4_CARRIER_RESULTS)/6_final.odb ECO_SDC=$(ECO4_CARRIER_RESULTS)/6_final.sdc \
	  ECO_EDITS=$(ECO5_CARRIER_CONE)/edits.tcl ECO_LAYERS=flow/carrier_rx/global_route.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" $(ECO5_FILL) $(ECO5_REPAIR) \
	  ECO_DRC=$(ECO5_CARRIER_RESULTS)/5_route_drc.rpt ECO_OUT_DB=$(ECO5_CARRIER_RESULTS)/5_route.odb \
	  ECO_OUT_DEF=$(ECO5_CARRIER_RESULTS)/5_route.def ECO_OUT_VERILOG=$(ECO5_CARRIER_RESULTS)/5_route.v \
	  ECO_OUT_SDC=$(ECO5_CARRIER_RESULTS)/5_route.sdc \
	  $(LAYOUT) -exit flow/eco/functional_eco.tcl > $(ECO5_CARRIER_LOGS)/5_eco5.log 2>&1 || \
	  { grep -E "^functional eco|ERROR" $(ECO5_CARRIER_LOGS)/5_eco5.log | tail -20; exit 1; }'
	@grep -E '^functional eco: [a-z]' $(ECO5_CARRIER_LOGS)/5_eco5.log | grep -v -E '^functional eco: [^ ]+/[^ ]+ setup'

# the flow's own last steps on the edited partition, with the patched netlist
ORFS_ECO5_CARRIER = $(ORFS_CARRIER_LATE) WORK_HOME=$(abspath $(ECO5_CARRIER)) \
  CARRIER_NETLIST=$(abspath $(ECO5_CARRIER_NETLIST)) FLOW_VARIANT=eco
.PHONY: carrier-eco5
carrier-eco5: carrier-eco5-layout
	@$(STAGE) $(ECO5_CARRIER_KEYS)/eco_final $(CARRIER_SETTINGS) $(ECO5_CARRIER_RESULTS)/5_route.odb \
	  $(ECO5_CARRIER_RESULTS)/5_route.sdc -- \
	  $(ORFS_ECO5_CARRIER) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(eval $(call final_abstract,carrier-eco5-final-abstract,carrier-eco5,$(ECO5_CARRIER_KEYS)/final_abstract,$(ECO5_CARRIER_RESULTS),$(ECO5_FINAL_ABSTRACT)))

# the top's patched RTL synthesized as release 1.5's, the reference of the equivalence check
ECO5_TOP_FILES := $(addprefix $(ECO5)/,$(TOP_FILES)) $(ECO5)/rtl/lib/metal_revision.sv
$(eval $(call top_patched_synth,nolana_ulrx-eco5-synth,tools-present eco5-sources carrier-final-abstract,$(ECO5_TOP),$(ECO5_TOP_FILES)))

# the cone's reference: the same files with release 1.5's register block, whose only difference is REVISION's
# value. The cone then holds the symbol timers' change alone, and the two moved bits follow in metal, as in
# releases 1.4 and 1.5, with no cell added for them
ECO5_CONE_REFERENCE := $(ECO5_TOP)/cone_reference
ECO5_CONE_FILES := $(subst $(ECO5)/rtl/top/reg_block.sv,$(ECO4)/rtl/top/reg_block.sv,$(ECO5_TOP_FILES))
.PHONY: eco5-revision-only
eco5-revision-only: eco4-sources eco5-sources
	@mkdir -p $(ECO5_TOP)
	@diff $(ECO4)/rtl/top/reg_block.sv $(ECO5)/rtl/top/reg_block.sv | grep '^[<>]' > $(ECO5_TOP)/reg_block.diff || true
	@test "$$(grep -c 'REVISION_VALUE = ' $(ECO5_TOP)/reg_block.diff)" = 2 && \
	  test "$$(wc -l < $(ECO5_TOP)/reg_block.diff)" = 2 || \
	  { echo "FAIL: the register blocks of releases 1.5 and 1.6 differ in more than REVISION's value"; \
	    cat $(ECO5_TOP)/reg_block.diff; exit 1; }
$(eval $(call top_patched_synth,nolana_ulrx-eco5-cone-synth,tools-present eco5-revision-only carrier-final-abstract,$(ECO5_CONE_REFERENCE),$(ECO5_CONE_FILES)))

# the top's timer cones against release 1.5's final top; release 1.5's netlist is ECO 4's synthesis
.PHONY: nolana_ulrx-eco5-cone
nolana_ulrx-eco5-cone: nolana_ulrx-eco5-cone-synth nolana_ulrx-eco4-synth nolana_ulrx-eco4
	@mkdir -p $(ECO5_TOP_CONE)
	@$(STAGE) $(ECO5_TOP_KEYS)/cone $(ECO4_TOP_RESULTS)/6_final.v $(ECO4_TOP)/synth/nolana_ulrx.v \
	  $(ECO5_CONE_REFERENCE)/synth/nolana_ulrx.v $(ECO1_LIBERTY) scripts/eco_cone.py scripts/netlist.py -- sh -c '\
	  python3 scripts/eco_cone.py $(ECO4_TOP_RESULTS)/6_final.v $(ECO4_TOP)/synth/nolana_ulrx.v \
	    $(ECO5_CONE_REFERENCE)/synth/nolana_ulrx.v --liberty $(ECO1_LIBERTY) $(ECO5_TOP_CONE_OPTIONS) \
	    --edits $(ECO5_TOP_CONE)/edits.tcl --report $(ECO5_TOP_CONE)/cone.rpt > $(ECO5_TOP_CONE)/cone.log 2>&1 || \
	    { tail -5 $(ECO5_TOP_CONE)/cone.log; exit 1; }'
	@sed -n '/^endpoints compared/p;/^endpoints whose function/p;/^endpoints restructured/p;/^estimate/p;/^note/p' \
	  $(ECO5_TOP_CONE)/cone.rpt

# the timer edits on release 1.5's final top, placed, repaired for setup and routed on the partition's views
# after ECO 5, then the flow's own last steps but the GDS, as the variant functional of the release's folder
ECO5_FUNCTIONAL_TOP_RESULTS := $(ECO5_TOP)/results/ihp-sg13g2/nolana_ulrx/functional
ECO5_FUNCTIONAL_TOP_LOGS := $(ECO5_TOP)/logs/ihp-sg13g2/nolana_ulrx/functional
ECO5_FUNCTIONAL_FINAL_ABSTRACT := $(ECO5_FINAL_ABSTRACT)
.PHONY: nolana_ulrx-eco5-functional-layout
nolana_ulrx-eco5-functional-layout: nolana_ulrx-eco5-cone carrier-eco5-final-abstract
	@mkdir -p $(ECO5_FUNCTIONAL_TOP_RESULTS) $(ECO5_FUNCTIONAL_TOP_LOGS)
	@$(STAGE) $(ECO5_TOP_KEYS)/functional $(ECO4_TOP_RESULTS)/6_final.odb $(ECO4_TOP_RESULTS)/6_final.sdc \
	  $(ECO5_TOP_CONE)/edits.tcl $(ECO5_FINAL_ABSTRACT) flow/eco/functional_eco.tcl flow/eco/write_outputs.tcl \
	  flow/nolana_ulrx/global_route.tcl -- sh -c '\
	  ECO_DB=$(ECO4_TOP_RESULTS)/6_final.odb ECO_SDC=$(ECO4_TOP_RESULTS)/6_final.sdc ECO_EDITS=$(ECO5_TOP_CONE)/edits.tcl \
	  ECO_LAYERS=flow/nolana_ulrx/global_route.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(ECO5_TOP_SLOW_LIBS)" FAST_LIB_FILES="$(ECO5_TOP_FAST_LIBS)" $(ECO5_FILL) $(ECO5_TOP_REPAIR) \
	  ECO_DRC=$(ECO5_FUNCTIONAL_TOP_RESULTS)/5_route_drc.rpt ECO_OUT_DB=$(ECO5_FUNCTIONAL_TOP_RESULTS)/5_route.odb \
	  ECO_OUT_DEF=$(ECO5_FUNCTIONAL_TOP_RESULTS)/5_route.def ECO_OUT_VERILOG=$(ECO5_FUNCTIONAL_TOP_RESULTS)/5_route.v \
	  ECO_OUT_SDC=$(ECO5_FUNCTIONAL_TOP_RESULTS)/5_route.sdc \
	  $(LAYOUT) -exit flow/eco/functional_eco.tcl > $(ECO5_FUNCTIONAL_TOP_LOGS)/5_eco5.log 2>&1 || \
	  { grep -E "^functional eco|ERROR" $(ECO5_FUNCTIONAL_TOP_LOGS)/5_eco5.log | tail -20; exit 1; }'
	@grep -E '^functional eco: [a-z]' $(ECO5_FUNCTIONAL_TOP_LOGS)/5_eco5.log | grep -v -E '^functional eco: [^ ]+/[^ ]+ setup'

ORFS_ECO5_FUNCTIONAL_TOP = $(ORFS_TOP_LATE) WORK_HOME=$(abspath $(ECO5_TOP)) FLOW_VARIANT=functional \
  SLOW_LIB_FILES="$(ECO5_TOP_SLOW_LIBS)" FAST_LIB_FILES="$(ECO5_TOP_FAST_LIBS)" LIB_FILES="$(ECO5_TOP_SLOW_LIBS)" \
  PARTITION_LEF=$(abspath $(ECO5_FINAL_ABSTRACT)/carrier_rx.lef) \
  PARTITION_SLOW_LIB=$(abspath $(ECO5_FINAL_ABSTRACT)/carrier_rx_slow.lib) \
  PARTITION_FAST_LIB=$(abspath $(ECO5_FINAL_ABSTRACT)/carrier_rx_fast.lib) \
  PARTITION_GDS=$(abspath $(ECO5_CARRIER_RESULTS)/6_final.gds)
.PHONY: nolana_ulrx-eco5-functional
nolana_ulrx-eco5-functional: nolana_ulrx-eco5-functional-layout
	@$(STAGE) $(ECO5_TOP_KEYS)/functional_final $(TOP_SETTINGS) $(ECO5_FUNCTIONAL_TOP_RESULTS)/5_route.odb \
	  $(ECO5_FUNCTIONAL_TOP_RESULTS)/5_route.sdc $(ECO5_FINAL_ABSTRACT) -- \
	  $(ORFS_ECO5_FUNCTIONAL_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# the top: REVISION's bits 0 and 1 moved in metal on the edited top by the procedure of releases 1.4 and
# 1.5, its final report and the GDS merge with the new partition
$(eval $(call metal_top,eco5,ECO5,ECO5_FUNCTIONAL,nolana_ulrx-eco5-functional))
