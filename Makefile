CARRIER_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/carrier_rx.json"))["files"]))')
CARRIER_SDC ?= constraints/carrier_rx/flow.sdc

include flow/common/settings.mk
include flow/carrier_rx/settings.mk
include tools/flow.mk
-include flow/nolana_ulrx/rules.mk
-include scripts/checks.mk
include tools/handoff.mk

# clock tree, routing, gds and the final views, each stage redone only when its inputs changed
$(eval $(call carrier_late_stage,4_cts,carrier-place,$(CARRIER_PLACED) $(CARRIER_SDC) flow/carrier_rx/cts.tcl flow/carrier_rx/clock_figures.tcl,4_1_cts 4_cts))
$(eval $(call carrier_late_stage,5_1_grt,carrier-4_cts,$(CARRIER_RESULTS)/4_cts.odb flow/carrier_rx/global_route.tcl,5_1_grt))
$(eval $(call carrier_late_stage,5_2_route,carrier-5_1_grt,$(CARRIER_RESULTS)/5_1_grt.odb flow/carrier_rx/fill.tcl,5_2_route 5_3_fillcell 5_route 5_route.sdc))
$(eval $(call carrier_late_stage,6_final,carrier-5_2_route,$(CARRIER_RESULTS)/5_route.odb,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report))
$(eval $(call carrier_late_stage,gds,carrier-6_final,$(CARRIER_RESULTS)/6_final.def,gds))

.PHONY: carrier-cts carrier-grt carrier-route carrier-final
carrier-cts: carrier-4_cts
carrier-grt: carrier-5_1_grt
carrier-route: carrier-5_2_route
carrier-final: carrier-eco-final

# ECO on the routed partition, whose result the flow finishes as the variant eco
CARRIER_ECO := $(CARRIER_BUILD)/results/ihp-sg13g2/carrier_rx/eco
.PHONY: carrier-eco
carrier-eco: carrier-5_2_route
	@mkdir -p $(CARRIER_ECO) $(CARRIER_BUILD)/logs/ihp-sg13g2/carrier_rx/eco
	@$(STAGE) $(CARRIER_KEYS)/eco $(CARRIER_RESULTS)/5_route.odb $(CARRIER_RESULTS)/5_route.sdc flow/common/eco.tcl flow/carrier_rx/global_route.tcl -- sh -c '\
	  ECO_DB=$(CARRIER_RESULTS)/5_route.odb ECO_SDC=$(CARRIER_RESULTS)/5_route.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" ECO_DRC=$(CARRIER_ECO)/5_route_drc.rpt \
	  ECO_OUT_DB=$(CARRIER_ECO)/5_route.odb ECO_OUT_SDC=$(CARRIER_ECO)/5_route.sdc \
	  ECO_LAYERS=flow/carrier_rx/global_route.tcl $(LAYOUT) -exit flow/common/eco.tcl > $(CARRIER_BUILD)/logs/ihp-sg13g2/carrier_rx/eco/5_eco.log 2>&1'
	@grep -E '^(scan port|eco:)|DRT-0199|ANT-000' $(CARRIER_BUILD)/logs/ihp-sg13g2/carrier_rx/eco/5_eco.log | tail -8

.PHONY: carrier-eco-final
carrier-eco-final: carrier-eco
	@$(STAGE) $(CARRIER_KEYS)/eco_final $(CARRIER_SETTINGS) $(CARRIER_ECO)/5_route.odb $(CARRIER_ECO)/5_route.sdc -- \
	  $(ORFS_CARRIER_LATE) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# clock figures and worst paths of the routed partition, on extracted wires
.PHONY: carrier-routed-timing
carrier-routed-timing: carrier-final
	@REPORT_DB=$(CARRIER_ECO)/6_final.odb REPORT_SDC=$(CARRIER_ECO)/6_final.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" \
	  $(LAYOUT) -exit flow/carrier_rx/routed_report.tcl > $(CARRIER_BUILD)/routed_timing.rpt 2>&1
	@grep -E '^(clock |wns|tns|worst)' $(CARRIER_BUILD)/routed_timing.rpt

# early sign-off of the placed partition: constraints and taps, ideal clocks
.PHONY: carrier-early
carrier-early: carrier-views
	signoff run signoff/carrier_rx.toml -D outline=$(OUTLINE_SUFFIX) --early $(CARRIER_VIEWS)/carrier_rx.def

# the landing checks, which the README names as the test command
.PHONY: ci
ci:
	scripts/ci.sh

# the release's final layouts
.PHONY: release-partition release-top
release-partition: carrier-final-abstract
release-top: nolana_ulrx-final

# every level from the checkout to GDS, the sign-off command on each, and the project's own checks
.PHONY: signoff
signoff:
	RELEASE=$(RELEASE) scripts/signoff.sh
