# nolana_ulrx: synthesis with the partitions as black boxes, floorplan and placement
# the design's file list without the partition, which enters as its abstract
TOP_FILES ?= $(filter-out rtl/carrier/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nolana_ulrx.json"))["files"]))'))
TOP_SDC ?= constraints/nolana_ulrx/flow.sdc
TOP_SHIFT_SDC := constraints/nolana_ulrx/shift.sdc
TOP_BUILD := build/nolana_ulrx$(OUTLINE_SUFFIX)
TOP_KEYS := $(TOP_BUILD)/keys
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/nolana_ulrx.v
TOP_OUTLINE := $(TOP_BUILD)/outline.mk
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/nolana_ulrx/base
TOP_REPORTS := $(TOP_BUILD)/reports/ihp-sg13g2/nolana_ulrx/base
TOP_CONFIG := flow/nolana_ulrx/$(if $(COMPACT),compact.mk,config.mk)
TOP_SETTINGS := $(TOP_CONFIG) $(if $(COMPACT),flow/nolana_ulrx/config.mk) $(TOP_OUTLINE)
# the floorplan scripts of the outline
TOP_PINS := flow/nolana_ulrx/pins.tcl
TOP_MACROS := $(addprefix flow/nolana_ulrx/,macro_place.tcl $(if $(COMPACT),compact_regions.tcl,regions.tcl) \
  region_procs.tcl)
TOP_PDN := flow/nolana_ulrx/pdn.tcl
TOP_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

# the partition's views: those of its routed layout after the ECO, or with TOP_PARTITION_VIEWS set to
# $(CARRIER_ABSTRACT) those of its placement, as the landing checks take them
TOP_PARTITION_VIEWS ?= $(CARRIER_FINAL_ABSTRACT)
TOP_PARTITION_TARGET = $(if $(filter $(CARRIER_ABSTRACT),$(TOP_PARTITION_VIEWS)),carrier-abstract,carrier-final-abstract)
TOP_PARTITION_GDS ?= $(CARRIER_ECO_RESULTS)/6_final.gds
TOP_PARTITION_LEF = $(TOP_PARTITION_VIEWS)/carrier_rx.lef
TOP_PARTITION_SLOW = $(TOP_PARTITION_VIEWS)/carrier_rx_slow.lib
TOP_PARTITION_FAST = $(TOP_PARTITION_VIEWS)/carrier_rx_fast.lib
TOP_VIEWS = $(TOP_PARTITION_LEF) $(TOP_PARTITION_SLOW) $(TOP_PARTITION_FAST)
TOP_MACRO_LIBS = $(SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(abspath $(TOP_PARTITION_SLOW))

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_OUTLINE=$(abspath $(TOP_OUTLINE)) PARTITION_LEF=$(abspath $(TOP_PARTITION_LEF)) \
  PARTITION_SLOW_LIB=$(abspath $(TOP_PARTITION_SLOW)) PARTITION_FAST_LIB=$(abspath $(TOP_PARTITION_FAST)) \
  PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=4

# synthesis; the partition RTL stays out, so carrier_rx comes from its timing view
$(TOP_BUILD)/files.f: $(TOP_FILES)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(abspath $(TOP_FILES)) > $@

.PHONY: nolana_ulrx-synth
nolana_ulrx-synth: $(TOP_BUILD)/files.f $(TOP_PARTITION_TARGET)
	@$(STAGE) $(TOP_KEYS)/synth $(TOP_FILES) $(TOP_SDC) $(TOP_PARTITION_SLOW) tools/synth.tcl -- \
	  env SYNTH_TOP=nolana_ulrx SYNTH_FILES=$(TOP_BUILD)/files.f SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(TOP_SYNTH) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  SYNTH_RESETS="core_rst_n axi_rst_n dfe_rst_n dec_rst_n" \
	  sh -c '$(SYNTHESIS) tools/synth.tcl > $(TOP_SYNTH).log 2>&1 || { tail -20 $(TOP_SYNTH).log; exit 1; }'

.PHONY: nolana_ulrx-outline
nolana_ulrx-outline: nolana_ulrx-synth
	@$(STAGE) $(TOP_KEYS)/outline $(TOP_NETLIST) $(TOP_PARTITION_LEF) flow/nolana_ulrx/outline.py -- \
	  python3 flow/nolana_ulrx/outline.py $(TOP_NETLIST) $(TOP_OUTLINE) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(TOP_PARTITION_LEF) \
	  --lef $(SRAM_VIEWS)/lef/$(TOP_SRAM).lef $(if $(COMPACT),--outline compact)

# layout stages, each redone only when its inputs' content changed
define top_stage
.PHONY: nolana_ulrx-$(1)
nolana_ulrx-$(1): $(2)
	@$(STAGE) $(TOP_KEYS)/$(1) $(TOP_SETTINGS) $(3) -- $$(ORFS_TOP) $(foreach step,$(4),do-$(step))
endef
# the netlist enters the flow in place of the flow's own synthesis
.PHONY: nolana_ulrx-1_synth
nolana_ulrx-1_synth: nolana_ulrx-outline
	@$(STAGE) $(TOP_KEYS)/1_synth $(TOP_SETTINGS) $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) -- sh -c '\
	  mkdir -p $(TOP_RESULTS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && $(ORFS_TOP) do-1_synth'
$(eval $(call top_stage,2_1_floorplan,nolana_ulrx-1_synth,$(TOP_RESULTS)/1_synth.odb flow/nolana_ulrx/revision_ties.tcl flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/scan_swap.tcl $(TOP_PINS),2_1_floorplan))
$(eval $(call top_stage,2_2_floorplan_macro,nolana_ulrx-2_1_floorplan,$(TOP_RESULTS)/2_1_floorplan.odb $(TOP_MACROS),2_2_floorplan_macro))
$(eval $(call top_stage,2_3_floorplan_tapcell,nolana_ulrx-2_2_floorplan_macro,$(TOP_RESULTS)/2_2_floorplan_macro.odb flow/nolana_ulrx/tapcell.tcl,2_3_floorplan_tapcell))
$(eval $(call top_stage,2_4_floorplan_pdn,nolana_ulrx-2_3_floorplan_tapcell,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb $(TOP_PDN),2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc))
$(eval $(call top_stage,3_1_place_gp_skip_io,nolana_ulrx-2_4_floorplan_pdn,$(TOP_RESULTS)/2_floorplan.odb flow/nolana_ulrx/scan_stitch.tcl flow/common/scan_ends.tcl flow/nolana_ulrx/scan_enable.tcl,3_1_place_gp_skip_io 3_2_place_iop))
$(eval $(call top_stage,3_3_place_gp,nolana_ulrx-3_1_place_gp_skip_io,$(TOP_RESULTS)/3_2_place_iop.odb,3_3_place_gp))
$(eval $(call top_stage,3_4_place_resized,nolana_ulrx-3_3_place_gp,$(TOP_RESULTS)/3_3_place_gp.odb,3_4_place_resized))
$(eval $(call top_stage,3_5_place_dp,nolana_ulrx-3_4_place_resized,$(TOP_RESULTS)/3_4_place_resized.odb,3_5_place_dp 3_place.sdc))

# the placement's own timing repair reads 3_5_place_dp.odb, and its result is the 3_place.odb that the
# clock tree reads, so this stage alone writes that file
.PHONY: nolana_ulrx-3_6_place_repair_timing
nolana_ulrx-3_6_place_repair_timing: nolana_ulrx-3_5_place_dp
	@$(STAGE) $(TOP_KEYS)/3_6_place_repair_timing $(TOP_SETTINGS) $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/3_place.sdc -- \
	  sh -c '$(ORFS_TOP) do-3_6_place_repair_timing && \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb'

.PHONY: nolana_ulrx-floorplan nolana_ulrx-place
nolana_ulrx-floorplan: nolana_ulrx-2_4_floorplan_pdn
nolana_ulrx-place: nolana_ulrx-3_6_place_repair_timing

TOP_PLACED := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_VIEWS_DIR := $(TOP_BUILD)/placed
TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(TOP_PARTITION_SLOW)
TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(TOP_PARTITION_FAST)
TOP_LEFS = $(SRAM_VIEWS)/lef/$(TOP_SRAM).lef $(TOP_PARTITION_LEF)

# placed DEF and netlist, for the early sign-off run and the picture
.PHONY: nolana_ulrx-def
nolana_ulrx-def: nolana_ulrx-place
	@$(STAGE) $(TOP_KEYS)/views $(TOP_PLACED) flow/common/write_views.tcl -- sh -c '\
	  mkdir -p $(TOP_VIEWS_DIR) && VIEW_DB=$(TOP_PLACED) VIEW_DEF=$(TOP_VIEWS_DIR)/nolana_ulrx.def \
	  VIEW_NETLIST=$(TOP_VIEWS_DIR)/nolana_ulrx.v $(LAYOUT) -exit flow/common/write_views.tcl > $(TOP_VIEWS_DIR)/views.log 2>&1'

# fails on an unconstrained endpoint, an sdc object that is not found, an illegal
# macro or cell, or an unconnected supply
.PHONY: nolana_ulrx-check
nolana_ulrx-check: nolana_ulrx-place
	@mkdir -p $(TOP_VIEWS_DIR)
	@CHECK_DB=$(TOP_PLACED) CHECK_SDC=$(TOP_SDC) SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" \
	  FAST_LIB_FILES="$(TOP_FAST_LIBS)" $(LAYOUT) -exit flow/common/check_placed.tcl \
	  > $(TOP_VIEWS_DIR)/check.log 2>&1 || { grep FAULT $(TOP_VIEWS_DIR)/check.log; exit 1; }
	@if grep -E 'STA-[0-9]+.* not found' $(TOP_VIEWS_DIR)/check.log; then \
	  echo "FAULT: constraints that match nothing"; exit 1; fi
	@if grep -A3 'unconstrained endpoints' $(TOP_VIEWS_DIR)/check.log; then \
	  echo "FAULT: unconstrained endpoints"; exit 1; fi
	@tail -1 $(TOP_VIEWS_DIR)/check.log

# slack at the slow corner, the worst paths, and the global route's overflow
.PHONY: nolana_ulrx-timing
nolana_ulrx-timing: nolana_ulrx-place
	@mkdir -p $(TOP_VIEWS_DIR)
	@REPORT_DB=$(TOP_PLACED) REPORT_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	  $(LAYOUT) -exit flow/nolana_ulrx/report.tcl > $(TOP_VIEWS_DIR)/timing.rpt 2>&1
	@grep -E '^(wns|tns|functional wns|utilization|cells)' $(TOP_VIEWS_DIR)/timing.rpt

# the compact outline's placed top held to its floorplan and scan targets
TOP_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(TOP_VIEWS_DIR)/nolana_ulrx.def --level top --variant compact \
  --config flow/nolana_ulrx/config.mk flow/nolana_ulrx/compact.mk --outline $(TOP_OUTLINE) \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS)

.PHONY: nolana_ulrx-floorplan-check nolana_ulrx-floorplan-self-test
nolana_ulrx-floorplan-check: nolana_ulrx-def
	@test -n "$(COMPACT)" || { echo "FAIL: the top's floorplan check holds the compact outline; set OUTLINE=compact"; exit 1; }
	@$(TOP_FLOORPLAN_CHECK)

nolana_ulrx-floorplan-self-test: nolana_ulrx-def
	@test -n "$(COMPACT)" || { echo "FAIL: the top's floorplan check holds the compact outline; set OUTLINE=compact"; exit 1; }
	@$(TOP_FLOORPLAN_CHECK) --self-test $(TOP_BUILD)/floorplan_self_test

# the router draws no picture: the viewer takes the placed DEF
.PHONY: nolana_ulrx-image
nolana_ulrx-image: nolana_ulrx-def
	@mkdir -p $(TOP_BUILD)/runtime
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP_BUILD)/runtime) PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE_LEFS="$(abspath $(TOP_LEFS))" IMAGE_DEF=$(TOP_VIEWS_DIR)/nolana_ulrx.def \
	  IMAGE_PNG=$(abspath $(TOP_VIEWS_DIR)/nolana_ulrx.png) \
	  $(VIEWER) -exit flow/nolana_ulrx/image.tcl > $(TOP_VIEWS_DIR)/image.log 2>&1
	@ls $(TOP_VIEWS_DIR)/nolana_ulrx.png

# early sign-off of the placed top: constraints and taps, ideal clocks, the partition's views
.PHONY: nolana_ulrx-early
nolana_ulrx-early: nolana_ulrx-def
	signoff run signoff/nolana_ulrx.toml -D outline=$(OUTLINE_SUFFIX) -D partition_views=$(TOP_PARTITION_VIEWS) \
	  --early $(TOP_VIEWS_DIR)/nolana_ulrx.def

# the readme's picture: the final top with each partition's own layout in its place
README_TOP_DEF ?= $(TOP_RELEASE_RESULTS)/6_final.def
README_PARTITION_DEF ?= $(CARRIER_RELEASE_RESULTS)/6_final.def
.PHONY: nolana_ulrx-readme-image
README_IMAGE := doc/images/nolana_ulrx-release$(RELEASE)_final.png
nolana_ulrx-readme-image: release-top
	@mkdir -p doc/images
	@klayout -zz -r flow/nolana_ulrx/readme_image.py -rd top_def=$(README_TOP_DEF) \
	  -rd partition_def=$(README_PARTITION_DEF) -rd png=$(README_IMAGE) \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(CARRIER_LEFS)" \
	  > $(TOP_BUILD)/readme_image.log 2>&1
	@ls $(README_IMAGE)

# from the clock tree on: both corners, 8 threads, and the tree builder held to a skew bound
TOP_CTS_LIMITS := -max_skew 0.3
TOP_CORNER_LIBS = CORNER= CORNERS="slow fast" \
  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" LIB_FILES="$(TOP_SLOW_LIBS)"
ORFS_TOP_LATE = $(ORFS_TOP) NUM_CORES=8 CTS_LIMITS="$(TOP_CTS_LIMITS)" $(TOP_CORNER_LIBS)
define top_late_stage
.PHONY: nolana_ulrx-$(1)
nolana_ulrx-$(1): $(2)
	@$(STAGE) $(TOP_KEYS)/$(1) $(TOP_SETTINGS) $(3) -- $$(ORFS_TOP_LATE) $(foreach step,$(4),do-$(step))
endef
$(eval $(call top_late_stage,4_cts,nolana_ulrx-place,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) flow/nolana_ulrx/cts.tcl flow/nolana_ulrx/clock_figures.tcl,4_1_cts 4_cts))
$(eval $(call top_late_stage,5_1_grt,nolana_ulrx-4_cts,$(TOP_RESULTS)/4_cts.odb flow/nolana_ulrx/global_route.tcl,5_1_grt))
$(eval $(call top_late_stage,5_2_route,nolana_ulrx-5_1_grt,$(TOP_RESULTS)/5_1_grt.odb flow/nolana_ulrx/fill.tcl,5_2_route 5_3_fillcell 5_route 5_route.sdc))

# ECO on the routed top, whose result the flow finishes as the variant eco
TOP_ECO := $(TOP_BUILD)/results/ihp-sg13g2/nolana_ulrx/eco
TOP_ECO_LOGS := $(TOP_BUILD)/logs/ihp-sg13g2/nolana_ulrx/eco
.PHONY: nolana_ulrx-eco
nolana_ulrx-eco: nolana_ulrx-5_2_route
	@mkdir -p $(TOP_ECO) $(TOP_ECO_LOGS)
	@$(STAGE) $(TOP_KEYS)/eco $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_VIEWS) flow/common/eco.tcl \
	  flow/nolana_ulrx/global_route.tcl -- sh -c '\
	  ECO_DB=$(TOP_RESULTS)/5_route.odb ECO_SDC=$(TOP_RESULTS)/5_route.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" ECO_DRC=$(TOP_ECO)/5_route_drc.rpt \
	  ECO_OUT_DB=$(TOP_ECO)/5_eco.odb ECO_OUT_SDC=$(TOP_ECO)/5_eco.sdc ECO_LAYERS=flow/nolana_ulrx/global_route.tcl \
	  ECO_DIODE_BLOCKS=carrier_rx \
	  $(LAYOUT) -exit flow/common/eco.tcl > $(TOP_ECO_LOGS)/5_eco.log 2>&1'
	@grep -E '^(scan port|eco:)|DRT-0199|ANT-000' $(TOP_ECO_LOGS)/5_eco.log | tail -8

# hold in shift on the routed top, by the functional ECO stage with the shift constraints; the layout
# keeps the functional constraints
.PHONY: nolana_ulrx-shift-hold
nolana_ulrx-shift-hold: nolana_ulrx-eco
	@$(STAGE) $(TOP_KEYS)/shift_hold $(TOP_ECO)/5_eco.odb $(TOP_ECO)/5_eco.sdc $(TOP_VIEWS) $(TOP_SHIFT_SDC) \
	  flow/nolana_ulrx/shift_hold.tcl flow/eco/functional_eco.tcl flow/eco/write_outputs.tcl flow/nolana_ulrx/global_route.tcl -- sh -c '\
	  ECO_DB=$(TOP_ECO)/5_eco.odb ECO_SDC=$(TOP_SHIFT_SDC) ECO_EDITS=flow/nolana_ulrx/shift_hold.tcl \
	  SHIFT_HOLD_MARGIN=0.030 SHIFT_HOLD_CELL=sg13g2_dlygate4sd1_1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" ECO_FILL_PREFIX=shift_fill_ \
	  ECO_LAYERS=flow/nolana_ulrx/global_route.tcl ECO_DRC=$(TOP_ECO)/5_shift_hold_drc.rpt \
	  ECO_OUT_DB=$(TOP_ECO)/5_route.odb ECO_OUT_DEF=$(TOP_ECO)/5_route.def ECO_OUT_VERILOG=$(TOP_ECO)/5_route.v \
	  ECO_OUT_SDC=$(TOP_ECO)/5_shift_hold.sdc \
	  $(LAYOUT) -exit flow/eco/functional_eco.tcl > $(TOP_ECO_LOGS)/5_shift_hold.log 2>&1 || \
	  { grep -E "^(shift hold|functional eco)|ERROR" $(TOP_ECO_LOGS)/5_shift_hold.log | tail -20; exit 1; } ; \
	  cp $(TOP_ECO)/5_eco.sdc $(TOP_ECO)/5_route.sdc'
	@grep -E '^(shift hold: [0-9]|functional eco: (cells|router|antenna|worst))' $(TOP_ECO_LOGS)/5_shift_hold.log

.PHONY: nolana_ulrx-eco-final
nolana_ulrx-eco-final: nolana_ulrx-shift-hold
	@$(STAGE) $(TOP_KEYS)/eco_final $(TOP_SETTINGS) $(TOP_ECO)/5_route.odb $(TOP_ECO)/5_route.sdc $(TOP_PARTITION_GDS) -- \
	  $(ORFS_TOP_LATE) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: nolana_ulrx-cts nolana_ulrx-grt nolana_ulrx-route nolana_ulrx-final
nolana_ulrx-cts: nolana_ulrx-4_cts
nolana_ulrx-grt: nolana_ulrx-5_1_grt
nolana_ulrx-route: nolana_ulrx-5_2_route
nolana_ulrx-final: nolana_ulrx-eco-final
