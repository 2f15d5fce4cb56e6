CARRIER_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/carrier_rx.json"))["files"]))')
CARRIER_SDC ?= constraints/carrier_rx/flow.sdc

include tools/flow.mk
-include flow/nolana_ulrx/rules.mk
-include scripts/checks.mk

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
carrier-final: carrier-gds

# early sign-off of the placed partition: constraints and taps, ideal clocks
.PHONY: carrier-early
carrier-early: carrier-views
	signoff run signoff/carrier_rx.toml --early $(CARRIER_VIEWS)/carrier_rx.def

# the landing checks, which the README names as the test command
.PHONY: ci
ci:
	scripts/ci.sh
