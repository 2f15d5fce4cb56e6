# tools behind the flow; everything else reaches them through these variables
SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)
VIEWER := openroad
STAGE := tools/stage.sh
SIGNOFF_DIR := $(patsubst %/bin/,%,$(dir $(realpath $(shell command -v signoff))))

# the release: 1.6, laid out afresh on the compact outline from the RTL in rtl/. Releases 1.0 to 1.5 and
# their ECO stages build at commit 04bbb17. OUTLINE=base lays the same RTL out on release 1.0's outline,
# which the landing checks place
RELEASE ?= 1.6
ifneq ($(RELEASE),1.6)
$(error RELEASE is $(RELEASE): this checkout builds release 1.6; releases 1.0 to 1.5 build at commit 04bbb17)
endif
OUTLINE ?= compact
ifeq ($(filter base compact,$(OUTLINE)),)
$(error OUTLINE is $(OUTLINE), not base or compact)
endif
COMPACT := $(filter compact,$(OUTLINE))
OUTLINE_SUFFIX := $(if $(COMPACT),-compact)

# the folders of the release's final layouts, views and checks
RELEASE_SUFFIX := $(OUTLINE_SUFFIX)
CARRIER_DESIGN := designs/carrier_rx.json
TOP_DESIGN := designs/nolana_ulrx.json
CARRIER_RELEASE := build/carrier_rx$(RELEASE_SUFFIX)
CARRIER_RELEASE_RESULTS := $(CARRIER_RELEASE)/results/ihp-sg13g2/carrier_rx/eco
CARRIER_RELEASE_VIEWS := $(CARRIER_RELEASE)/final_abstract
TOP_RELEASE_RESULTS := build/nolana_ulrx$(RELEASE_SUFFIX)/results/ihp-sg13g2/nolana_ulrx/eco

# carrier_rx
CARRIER_BUILD := build/carrier_rx$(OUTLINE_SUFFIX)
CARRIER_KEYS := $(CARRIER_BUILD)/keys
CARRIER_SYNTH := $(CARRIER_BUILD)/synth
CARRIER_NETLIST := $(CARRIER_SYNTH)/carrier_rx.v
CARRIER_OUTLINE := $(CARRIER_BUILD)/outline.mk
# the synthesized area from which release 1.1 fixed the compact outline; later RTL keeps that outline
CARRIER_FROZEN_AREA := 1045668
CARRIER_RESULTS := $(CARRIER_BUILD)/results/ihp-sg13g2/carrier_rx/base
CARRIER_LOGS := $(CARRIER_BUILD)/logs/ihp-sg13g2/carrier_rx/base
CARRIER_REPORTS := $(CARRIER_BUILD)/reports/ihp-sg13g2/carrier_rx/base
CARRIER_CONFIG := flow/carrier_rx/$(if $(COMPACT),compact.mk,config.mk)
CARRIER_SETTINGS := $(CARRIER_CONFIG) $(if $(COMPACT),flow/carrier_rx/config.mk) $(CARRIER_OUTLINE)

ORFS_CARRIER = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CARRIER_CONFIG)) WORK_HOME=$(abspath $(CARRIER_BUILD)) \
  CARRIER_NETLIST=$(abspath $(CARRIER_NETLIST)) CARRIER_SDC=$(abspath $(CARRIER_SDC)) \
  CARRIER_OUTLINE=$(abspath $(CARRIER_OUTLINE)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(CARRIER_THREADS)

# synthesis from a copy of the sources, so that the reference of the equivalence
# check is written from exactly what was synthesized
CARRIER_SOURCES := $(CARRIER_BUILD)/sources

.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck openroad; do \
	  command -v $$tool > /dev/null || { echo "FAULT: $$tool is not on PATH"; exit 1; }; done
	@test -d "$(FLOW_HOME)" && test -d "$(PDK_ROOT)/ihp-sg13g2" || { echo "FAULT: FLOW_HOME or PDK_ROOT is not set"; exit 1; }

# TARGET, PREREQUISITES, BUILD, SOURCE_ROOT: the partition's RTL under SOURCE_ROOT synthesized into BUILD/synth,
# with the one script and set of settings of every level
define carrier_synth
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(3)
	@$(STAGE) $(3)/keys/synth $(addprefix $(4),$(CARRIER_FILES)) $(CARRIER_SDC) tools/synth.tcl -- sh -c '\
	  rm -rf $(3)/sources && mkdir -p $(3)/sources && \
	  for file in $(CARRIER_FILES); do mkdir -p $(3)/sources/$$$$(dirname $$$$file) && \
	  cp $(4)$$$$file $(3)/sources/$$$$file && echo $(abspath $(3)/sources)/$$$$file; done > $(3)/files.f && \
	  SYNTH_TOP=carrier_rx SYNTH_FILES=$(3)/files.f SYNTH_SDC=$(CARRIER_SDC) \
	  SYNTH_OUT=$(3)/synth SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_RESETS=core_rst_n \
	  SYNTH_MACRO_LIBS="$(CARRIER_MACRO_LIBS)" $(SYNTHESIS) tools/synth.tcl > $(3)/synth.log 2>&1 || \
	  { tail -20 $(3)/synth.log; exit 1; }'
	@grep -E 'FLOW-040' $(3)/synth.log
endef
$(eval $(call carrier_synth,carrier-synth,tools-present,$(CARRIER_BUILD)))

.PHONY: carrier-outline
carrier-outline: carrier-synth
	@$(STAGE) $(CARRIER_KEYS)/outline $(CARRIER_SYNTH)/area.rpt flow/carrier_rx/outline.py -- \
	  python3 flow/carrier_rx/outline.py $(CARRIER_SYNTH)/area.rpt $(CARRIER_OUTLINE) $(if $(COMPACT),--outline compact) \
	  --frozen-area $(CARRIER_FROZEN_AREA)

# layout stages, each redone only when its inputs' content changed
define carrier_stage
.PHONY: carrier-$(1)
carrier-$(1): $(2)
	@$(STAGE) $(CARRIER_KEYS)/$(1) $(CARRIER_SETTINGS) $(3) -- $$(ORFS_CARRIER) $(foreach step,$(4),do-$(step))
endef
# the netlist enters the flow in place of the flow's own synthesis
.PHONY: carrier-1_synth
carrier-1_synth: carrier-outline
	@$(STAGE) $(CARRIER_KEYS)/1_synth $(CARRIER_SETTINGS) $(CARRIER_NETLIST) $(CARRIER_SDC) -- sh -c '\
	  mkdir -p $(CARRIER_RESULTS) && cp $(CARRIER_NETLIST) $(CARRIER_RESULTS)/1_2_yosys.v && \
	  cp $(CARRIER_SDC) $(CARRIER_RESULTS)/1_2_yosys.sdc && $(ORFS_CARRIER) do-1_synth'
$(eval $(call carrier_stage,2_1_floorplan,carrier-1_synth,$(CARRIER_RESULTS)/1_synth.odb flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/scan_swap.tcl flow/carrier_rx/pins.tcl,2_1_floorplan))
$(eval $(call carrier_stage,2_2_floorplan_macro,carrier-2_1_floorplan,$(CARRIER_RESULTS)/2_1_floorplan.odb flow/carrier_rx/macros.tcl,2_2_floorplan_macro))
$(eval $(call carrier_stage,2_3_floorplan_tapcell,carrier-2_2_floorplan_macro,$(CARRIER_RESULTS)/2_2_floorplan_macro.odb,2_3_floorplan_tapcell))
$(eval $(call carrier_stage,2_4_floorplan_pdn,carrier-2_3_floorplan_tapcell,$(CARRIER_RESULTS)/2_3_floorplan_tapcell.odb flow/carrier_rx/pdn.tcl,2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc))
$(eval $(call carrier_stage,3_1_place_gp_skip_io,carrier-2_4_floorplan_pdn,$(CARRIER_RESULTS)/2_floorplan.odb,3_1_place_gp_skip_io 3_2_place_iop))
$(eval $(call carrier_stage,3_3_place_gp,carrier-3_1_place_gp_skip_io,$(CARRIER_RESULTS)/3_2_place_iop.odb flow/common/scan_stitch.tcl flow/common/scan_ends.tcl,3_3_place_gp))
$(eval $(call carrier_stage,3_4_place_resized,carrier-3_3_place_gp,$(CARRIER_RESULTS)/3_3_place_gp.odb flow/common/repair_setup.tcl,3_4_place_resized))
$(eval $(call carrier_stage,3_5_place_dp,carrier-3_4_place_resized,$(CARRIER_RESULTS)/3_4_place_resized.odb,3_5_place_dp 3_place 3_place.sdc))

# from the clock tree on
ORFS_CARRIER_LATE = $(ORFS_CARRIER) NUM_CORES=$(CARRIER_LATE_THREADS) CTS_LIMITS="$(CARRIER_CTS_LIMITS)"
define carrier_late_stage
.PHONY: carrier-$(1)
carrier-$(1): $(2)
	@$(STAGE) $(CARRIER_KEYS)/$(1) $(CARRIER_SETTINGS) $(3) -- $$(ORFS_CARRIER_LATE) $(foreach step,$(4),do-$(step))
endef

CARRIER_PLACED := $(CARRIER_RESULTS)/3_place.odb
CARRIER_VIEWS := $(CARRIER_BUILD)/placed
CARRIER_ABSTRACT := $(CARRIER_BUILD)/abstract

.PHONY: carrier-place
carrier-place: carrier-3_5_place_dp

# placed DEF and netlist, for the early sign-off run and the equivalence check
.PHONY: carrier-views
carrier-views: carrier-place
	@$(STAGE) $(CARRIER_KEYS)/views $(CARRIER_PLACED) flow/common/write_views.tcl -- sh -c '\
	  mkdir -p $(CARRIER_VIEWS) && VIEW_DB=$(CARRIER_PLACED) VIEW_DEF=$(CARRIER_VIEWS)/carrier_rx.def \
	  VIEW_NETLIST=$(CARRIER_VIEWS)/carrier_rx.v $(LAYOUT) -exit flow/common/write_views.tcl > $(CARRIER_VIEWS)/views.log 2>&1'

# fails on an unconstrained endpoint, an sdc object that is not found, an illegal
# macro or cell, or an unconnected supply
.PHONY: carrier-check
carrier-check: carrier-place
	@mkdir -p $(CARRIER_VIEWS)
	@CHECK_DB=$(CARRIER_PLACED) CHECK_SDC=$(CARRIER_SDC) SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" \
	  FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" $(LAYOUT) -exit flow/common/check_placed.tcl \
	  > $(CARRIER_VIEWS)/check.log 2>&1 || { grep FAULT $(CARRIER_VIEWS)/check.log; exit 1; }
	@if grep -E 'STA-[0-9]+.* not found' $(CARRIER_VIEWS)/check.log; then \
	  echo "FAULT: constraints that match nothing"; exit 1; fi
	@if grep -A3 'unconstrained endpoints' $(CARRIER_VIEWS)/check.log; then \
	  echo "FAULT: unconstrained endpoints"; exit 1; fi
	@tail -1 $(CARRIER_VIEWS)/check.log

.PHONY: carrier-timing
carrier-timing: carrier-place
	@mkdir -p $(CARRIER_VIEWS)
	@REPORT_DB=$(CARRIER_PLACED) REPORT_SDC=$(CARRIER_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" \
	  $(LAYOUT) -exit flow/common/report_timing.tcl > $(CARRIER_VIEWS)/timing.rpt 2>&1
	@grep -E '^(wns|tns)' $(CARRIER_VIEWS)/timing.rpt

CARRIER_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(CARRIER_VIEWS)/carrier_rx.def \
  --config flow/carrier_rx/config.mk $(if $(COMPACT),flow/carrier_rx/compact.mk) --variant $(OUTLINE) \
  --outline $(CARRIER_OUTLINE) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CARRIER_LEFS)

.PHONY: carrier-floorplan-check carrier-floorplan-self-test
carrier-floorplan-check: carrier-views
	@$(CARRIER_FLOORPLAN_CHECK)

carrier-floorplan-self-test: carrier-views
	@$(CARRIER_FLOORPLAN_CHECK) --self-test $(CARRIER_BUILD)/floorplan_self_test

.PHONY: carrier-equivalence
carrier-equivalence: carrier-views
	@$(STAGE) $(CARRIER_KEYS)/eqcheck $(CARRIER_VIEWS)/carrier_rx.v $(CARRIER_NETLIST) $(CARRIER_SOURCES) tools/eqcheck.sh -- \
	  tools/eqcheck.sh $(CARRIER_BUILD)/eqcheck carrier_rx $(CARRIER_VIEWS)/carrier_rx.v $(CARRIER_NETLIST) \
	  $(CARRIER_BUILD)/files.f $(CARRIER_SYNTH)/hints $(CARRIER_SLOW_LIBS)

# abstract for the top: one LEF and a Liberty view a corner, each corner in a session of its own
.PHONY: carrier-abstract
carrier-abstract: carrier-place
	@mkdir -p $(CARRIER_ABSTRACT)
	@grep -v set_driving_cell $(CARRIER_SDC) > $(CARRIER_ABSTRACT)/carrier_rx.sdc
	@ABSTRACT_DB=$(CARRIER_PLACED) ABSTRACT_SDC=$(CARRIER_ABSTRACT)/carrier_rx.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  ABSTRACT_LIBS="$(CARRIER_SLOW_LIBS)" ABSTRACT_NAME=carrier_rx_slow ABSTRACT_LIB=$(CARRIER_ABSTRACT)/carrier_rx_slow.lib \
	  ABSTRACT_LEF=$(CARRIER_ABSTRACT)/carrier_rx.lef $(LAYOUT) -exit flow/common/abstract.tcl > $(CARRIER_ABSTRACT)/slow.log 2>&1
	@ABSTRACT_DB=$(CARRIER_PLACED) ABSTRACT_SDC=$(CARRIER_ABSTRACT)/carrier_rx.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  ABSTRACT_LIBS="$(CARRIER_FAST_LIBS)" ABSTRACT_NAME=carrier_rx_fast ABSTRACT_LIB=$(CARRIER_ABSTRACT)/carrier_rx_fast.lib \
	  $(LAYOUT) -exit flow/common/abstract.tcl > $(CARRIER_ABSTRACT)/fast.log 2>&1
	@ABSTRACT_DB=$(CARRIER_PLACED) ABSTRACT_SDC=$(CARRIER_ABSTRACT)/carrier_rx.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  ABSTRACT_LIBS="$(CARRIER_TYP_LIBS)" ABSTRACT_NAME=carrier_rx_typ ABSTRACT_LIB=$(CARRIER_ABSTRACT)/carrier_rx_typ.lib \
	  $(LAYOUT) -exit flow/common/abstract.tcl > $(CARRIER_ABSTRACT)/typ.log 2>&1
	@ls $(CARRIER_ABSTRACT)/carrier_rx.lef $(CARRIER_ABSTRACT)/carrier_rx_slow.lib $(CARRIER_ABSTRACT)/carrier_rx_typ.lib \
	  $(CARRIER_ABSTRACT)/carrier_rx_fast.lib

# the same views of the routed partition after its ECO, on its built tree: each corner's parasitics
# extracted from the routed database, then that corner's Liberty in a session of its own, as the
# hand-off takes them
CARRIER_FINAL_ABSTRACT := $(CARRIER_BUILD)/final_abstract
CARRIER_ECO_RESULTS := $(CARRIER_BUILD)/results/ihp-sg13g2/carrier_rx/eco

# TARGET, PREREQUISITE, KEY, RESULTS, VIEWS: the views of RESULTS/6_final.odb written into VIEWS
define final_abstract
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(5)
	@grep -v set_driving_cell $(CARRIER_SDC) > $(5)/carrier_rx.sdc
	@$(STAGE) $(3) $(4)/6_final.odb $(EXTRACT_RULES) $(EXTRACT_TECH_LEF) \
	  $(5)/carrier_rx.sdc flow/common/extract.tcl flow/common/abstract.tcl -- sh -c '\
	  rm -f $(5)/failed_*; for corner in slow fast typ; do \
	  case $$$$corner in slow) libs="$(CARRIER_SLOW_LIBS)";; fast) libs="$(CARRIER_FAST_LIBS)";; typ) libs="$(CARRIER_TYP_LIBS)";; esac; \
	  lef=; [ $$$$corner = slow ] && lef=$(5)/carrier_rx.lef; \
	  { env EXTRACT_DB=$(4)/6_final.odb EXTRACT_TECH_LEF=$(EXTRACT_TECH_LEF) EXTRACT_RULES=$(EXTRACT_RULES) \
	    EXTRACT_CORNER=$$$$corner EXTRACT_SPEF=$(5)/carrier_rx_$$$$corner.spef \
	    $(LAYOUT) -exit flow/common/extract.tcl > $(5)/extract_$$$$corner.log 2>&1 && \
	  env ABSTRACT_DB=$(4)/6_final.odb ABSTRACT_SPEF=$(5)/carrier_rx_$$$$corner.spef \
	    ABSTRACT_SDC=$(5)/carrier_rx.sdc PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LIBS="$$$$libs" \
	    ABSTRACT_NAME=carrier_rx_$$$$corner ABSTRACT_LIB=$(5)/carrier_rx_$$$$corner.lib \
	    $$$${lef:+ABSTRACT_LEF=$$$$lef} $(LAYOUT) -exit flow/common/abstract.tcl > $(5)/$$$$corner.log 2>&1 || \
	    echo $$$$corner > $(5)/failed_$$$$corner; } & done; wait; \
	  if ls $(5)/failed_* > /dev/null 2>&1; then rm -f $(5)/failed_*; exit 1; fi'
	@ls $(5)/carrier_rx.lef $(5)/carrier_rx_slow.lib $(5)/carrier_rx_typ.lib $(5)/carrier_rx_fast.lib
endef
$(eval $(call final_abstract,carrier-final-abstract,carrier-final,$(CARRIER_KEYS)/final_abstract,$(CARRIER_ECO_RESULTS),$(CARRIER_FINAL_ABSTRACT)))

# the router draws no picture: the viewer takes the placed DEF
.PHONY: carrier-image
carrier-image: carrier-views
	@mkdir -p $(CARRIER_BUILD)/runtime
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(CARRIER_BUILD)/runtime) PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE_LEFS="$(CARRIER_LEFS)" IMAGE_DEF=$(CARRIER_VIEWS)/carrier_rx.def IMAGE_PNG=$(abspath $(CARRIER_VIEWS)/carrier_rx.png) \
	  $(VIEWER) -exit flow/common/save_image.tcl > $(CARRIER_VIEWS)/image.log 2>&1
	@ls $(CARRIER_VIEWS)/carrier_rx.png

.PHONY: ci-flow
ci-flow: carrier-check carrier-timing carrier-floorplan-check carrier-equivalence

# pictures of the final layouts for a run record, e.g. make run-pictures RUN_PICTURES=runs/NAME; they
# take the layouts in build/ as they stand and never start a stage, so build both levels first
RUN_PICTURES ?= build/pictures
PICTURES_WORK := build/pictures/work

.PHONY: carrier-routed-picture
carrier-routed-picture:
	@mkdir -p $(RUN_PICTURES) $(PICTURES_WORK)
	@test -f $(CARRIER_RELEASE_RESULTS)/6_final.def || { echo "FAULT: $(CARRIER_RELEASE_RESULTS)/6_final.def is missing"; exit 1; }
	@klayout -zz -r flow/common/routed_image.py -rd def_file=$(CARRIER_RELEASE_RESULTS)/6_final.def \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CARRIER_LEFS)" \
	  -rd png=$(RUN_PICTURES)/carrier_rx_routed.png -rd title="carrier_rx, final layout after the ECO" \
	  > $(PICTURES_WORK)/carrier_rx_routed.log 2>&1 || { grep -v '^Warning' $(PICTURES_WORK)/carrier_rx_routed.log | tail -5; exit 1; }
	@tail -1 $(PICTURES_WORK)/carrier_rx_routed.log

# the global route leaves each tile's usage and capacity in the database: the router writes them out and
# KLayout draws them, since the viewer reads no database of the router's and refuses labels without a display
define congestion_picture
.PHONY: $(1)-congestion-picture
$(1)-congestion-picture:
	@mkdir -p $$(RUN_PICTURES) $$(PICTURES_WORK)
	@test -f $(3) || { echo "FAULT: $(3) is missing"; exit 1; }
	@CONGESTION_DB=$(3) CONGESTION_MAP=$$(PICTURES_WORK)/$(2).map $$(LAYOUT) -exit flow/common/congestion_map.tcl \
	  > $$(PICTURES_WORK)/$(2)_map.log 2>&1 || { tail -5 $$(PICTURES_WORK)/$(2)_map.log; exit 1; }
	@klayout -zz -r flow/common/congestion_image.py -rd congestion=$$(PICTURES_WORK)/$(2).map \
	  -rd png=$$(RUN_PICTURES)/$(2)_congestion.png -rd title="$(2), final layout after the ECO" \
	  -rd hotspots=$$(PICTURES_WORK)/$(2)_hotspots.txt > $$(PICTURES_WORK)/$(2)_image.log 2>&1 || \
	  { tail -5 $$(PICTURES_WORK)/$(2)_image.log; exit 1; }
	@sed 's/^/$(2): /' $$(PICTURES_WORK)/$(2)_hotspots.txt
endef
$(eval $(call congestion_picture,carrier,carrier_rx,$(CARRIER_RELEASE_RESULTS)/6_final.odb))
$(eval $(call congestion_picture,nolana_ulrx,nolana_ulrx,$(TOP_RELEASE_RESULTS)/6_final.odb))

.PHONY: run-pictures
run-pictures: carrier-routed-picture carrier-congestion-picture nolana_ulrx-congestion-picture
	@ls -l $(RUN_PICTURES)/carrier_rx_routed.png $(RUN_PICTURES)/carrier_rx_congestion.png \
	  $(RUN_PICTURES)/nolana_ulrx_congestion.png
