# ECO 1, release 1.2, on release 1.1's layouts
ECO1 := build/eco1
ECO1_PATCH := eco/eco1.patch
ECO1_CARRIER := $(CARRIER_BUILD)-eco1
ECO1_CARRIER_KEYS := $(ECO1_CARRIER)/keys
ECO1_CARRIER_SYNTH := $(ECO1_CARRIER)/synth
ECO1_CARRIER_NETLIST := $(ECO1_CARRIER_SYNTH)/carrier_rx.v
ECO1_CARRIER_RESULTS := $(ECO1_CARRIER)/results/ihp-sg13g2/carrier_rx/eco
ECO1_CARRIER_LOGS := $(ECO1_CARRIER)/logs/ihp-sg13g2/carrier_rx/eco
ECO1_CARRIER_CONE := $(ECO1_CARRIER)/cone
ECO1_FINAL_ABSTRACT := $(ECO1_CARRIER)/final_abstract
ECO1_TOP := $(TOP_BUILD)-eco1
ECO1_TOP_KEYS := $(ECO1_TOP)/keys
ECO1_TOP_RESULTS := $(ECO1_TOP)/results/ihp-sg13g2/nolana_ulrx/eco
ECO1_TOP_LOGS := $(ECO1_TOP)/logs/ihp-sg13g2/nolana_ulrx/eco

# release 1.1 is the compact outline, and the ECO is made on it alone
.PHONY: eco1-outline
eco1-outline:
	@test -n "$(COMPACT)" || { echo "FAIL: ECO 1 is made on release 1.1, the compact outline; set OUTLINE=compact"; exit 1; }

# patched copy of the RTL, which release 1.2's design descriptions name
.PHONY: eco1-sources
eco1-sources: eco1-outline
	@$(STAGE) $(ECO1)/keys/sources rtl $(ECO1_PATCH) -- sh -c '\
	  mkdir -p $(ECO1) && rm -rf $(ECO1)/rtl && cp -r rtl $(ECO1)/ && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1) < $(ECO1_PATCH)'

# synthesis of the patched RTL with the script, settings and constraints of release 1.1
$(eval $(call carrier_synth,carrier-eco1-synth,tools-present eco1-sources,$(ECO1_CARRIER),$(ECO1)/))

# changed cones, and the edits that copy them into release 1.1's routed partition; the estimate is
# the goal that the layout stage reports against
.PHONY: carrier-eco1-cone
carrier-eco1-cone: carrier-eco1-synth carrier-final
	@mkdir -p $(ECO1_CARRIER_CONE)
	@$(STAGE) $(ECO1_CARRIER_KEYS)/cone $(CARRIER_ECO_RESULTS)/6_final.v $(CARRIER_NETLIST) $(ECO1_CARRIER_NETLIST) \
	  $(ECO1_LIBERTY) scripts/eco_cone.py scripts/netlist.py -- sh -c '\
	  python3 scripts/eco_cone.py $(CARRIER_ECO_RESULTS)/6_final.v $(CARRIER_NETLIST) $(ECO1_CARRIER_NETLIST) \
	  --liberty $(ECO1_LIBERTY) $(ECO1_CONE_OPTIONS) --edits $(ECO1_CARRIER_CONE)/edits.tcl \
	  --report $(ECO1_CARRIER_CONE)/cone.rpt > $(ECO1_CARRIER_CONE)/cone.log 2>&1 || { tail -5 $(ECO1_CARRIER_CONE)/cone.log; exit 1; }'
	@sed -n '/^endpoints compared/,/^endpoints restructured/p;/^edit/p;/^estimate/p;/^note/p' $(ECO1_CARRIER_CONE)/cone.rpt

# the edits on release 1.1's final database: new cells placed and routed, every other cell kept
.PHONY: carrier-eco1-layout
carrier-eco1-layout: carrier-eco1-cone
	@mkdir -p $(ECO1_CARRIER_RESULTS) $(ECO1_CARRIER_LOGS)
	@$(STAGE) $(ECO1_CARRIER_KEYS)/eco $(CARRIER_ECO_RESULTS)/6_final.odb $(CARRIER_ECO_RESULTS)/6_final.sdc \
	  $(ECO1_CARRIER_CONE)/edits.tcl flow/eco/functional_eco.tcl flow/eco/write_outputs.tcl flow/carrier_rx/global_route.tcl -- sh -c '\
	  ECO_DB=$(CARRIER_ECO_RESULTS)/6_final.odb ECO_SDC=$(CARRIER_ECO_RESULTS)/6_final.sdc \
	  ECO_EDITS=$(ECO1_CARRIER_CONE)/edits.tcl ECO_LAYERS=flow/carrier_rx/global_route.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" \
	  $(ECO1_FILL) \
	  ECO_DRC=$(ECO1_CARRIER_RESULTS)/5_route_drc.rpt ECO_OUT_DB=$(ECO1_CARRIER_RESULTS)/5_route.odb \
	  ECO_OUT_DEF=$(ECO1_CARRIER_RESULTS)/5_route.def ECO_OUT_VERILOG=$(ECO1_CARRIER_RESULTS)/5_route.v \
	  ECO_OUT_SDC=$(ECO1_CARRIER_RESULTS)/5_route.sdc \
	  $(LAYOUT) -exit flow/eco/functional_eco.tcl > $(ECO1_CARRIER_LOGS)/5_eco1.log 2>&1 || \
	  { grep -E "^functional eco|ERROR" $(ECO1_CARRIER_LOGS)/5_eco1.log | tail -20; exit 1; }'
	@grep -E '^functional eco: [a-z]' $(ECO1_CARRIER_LOGS)/5_eco1.log

# the flow's own last steps on the edited database, as the variant eco of a build folder of its own
ORFS_ECO1_CARRIER = $(ORFS_CARRIER_LATE) WORK_HOME=$(abspath $(ECO1_CARRIER)) \
  CARRIER_NETLIST=$(abspath $(ECO1_CARRIER_NETLIST)) FLOW_VARIANT=eco
.PHONY: carrier-eco1
carrier-eco1: carrier-eco1-layout
	@$(STAGE) $(ECO1_CARRIER_KEYS)/eco_final $(CARRIER_SETTINGS) $(ECO1_CARRIER_RESULTS)/5_route.odb \
	  $(ECO1_CARRIER_RESULTS)/5_route.sdc -- \
	  $(ORFS_ECO1_CARRIER) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# views of the edited partition by corner, made as those of release 1.1
$(eval $(call final_abstract,carrier-eco1-final-abstract,carrier-eco1,$(ECO1_CARRIER_KEYS)/final_abstract,$(ECO1_CARRIER_RESULTS),$(ECO1_FINAL_ABSTRACT)))

# the top keeps release 1.1's database, netlist and placement; only its GDS is merged again, with the
# edited partition's GDS and LEF in place of release 1.1's
ECO1_TOP_FINAL := $(addprefix $(TOP_ECO)/6_final.,odb def v sdc spef)
ORFS_ECO1_TOP = $(ORFS_TOP_LATE) WORK_HOME=$(abspath $(ECO1_TOP)) FLOW_VARIANT=eco \
  PARTITION_LEF=$(abspath $(ECO1_FINAL_ABSTRACT)/carrier_rx.lef) \
  PARTITION_SLOW_LIB=$(abspath $(ECO1_FINAL_ABSTRACT)/carrier_rx_slow.lib) \
  PARTITION_FAST_LIB=$(abspath $(ECO1_FINAL_ABSTRACT)/carrier_rx_fast.lib) \
  PARTITION_GDS=$(abspath $(ECO1_CARRIER_RESULTS)/6_final.gds)
.PHONY: nolana_ulrx-eco1
nolana_ulrx-eco1: nolana_ulrx-final carrier-eco1-final-abstract
	@$(STAGE) $(ECO1_TOP_KEYS)/gds $(TOP_SETTINGS) $(ECO1_TOP_FINAL) $(ECO1_CARRIER_RESULTS)/6_final.gds \
	  $(ECO1_FINAL_ABSTRACT)/carrier_rx.lef -- sh -c '\
	  mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_LOGS) && cp $(ECO1_TOP_FINAL) $(ECO1_TOP_RESULTS)/ && \
	  $(ORFS_ECO1_TOP) do-gds'
	@ls $(addprefix $(ECO1_TOP_RESULTS)/6_final.,odb def v sdc gds)
