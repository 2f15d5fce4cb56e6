# the project's own checks beside the sign-off command; each has a self-test that
# must see it fail on a bad input
CHECKS_BUILD := build/checks
CHECK_SIMULATOR := tools/checks/simulate.sh

# scan shift through every chain, from an idle partition with its clock gated
CARRIER_SCAN_NETLIST ?= $(CARRIER_VIEWS)/carrier_rx.v
TOP_SCAN_NETLIST ?= $(TOP_VIEWS_DIR)/nolana_ulrx.v
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator $(CHECK_SIMULATOR)

.PHONY: carrier-scan-shift nolana_ulrx-scan-shift scan-shift-self-test
carrier-scan-shift: carrier-views
	@$(SCAN_SHIFT) $(CARRIER_SCAN_NETLIST) --top carrier_rx --bench tb/scan/carrier_rx_scan_tb.sv \
	  --work $(CHECKS_BUILD)/scan/carrier_rx

nolana_ulrx-scan-shift: nolana_ulrx-def carrier-views
	@$(SCAN_SHIFT) $(TOP_SCAN_NETLIST) $(CARRIER_SCAN_NETLIST) --top nolana_ulrx \
	  --bench tb/scan/nolana_ulrx_scan_tb.sv --work $(CHECKS_BUILD)/scan/nolana_ulrx

scan-shift-self-test: carrier-views
	@$(SCAN_SHIFT) $(CARRIER_SCAN_NETLIST) --top carrier_rx --bench tb/scan/carrier_rx_scan_tb.sv \
	  --work $(CHECKS_BUILD)/scan/self_test --self-test

# no control output unknown after each reset at its minimum length, from X
RESET_UNKNOWN = python3 scripts/reset_unknown.py --simulator $(CHECK_SIMULATOR)

.PHONY: carrier-reset-unknown nolana_ulrx-reset-unknown reset-unknown-self-test
carrier-reset-unknown:
	@$(RESET_UNKNOWN) designs/carrier_rx.json --bench tb/scan/carrier_rx_reset_tb.sv --work $(CHECKS_BUILD)/reset/carrier_rx

nolana_ulrx-reset-unknown:
	@$(RESET_UNKNOWN) designs/nolana_ulrx.json --bench tb/scan/nolana_ulrx_reset_tb.sv --work $(CHECKS_BUILD)/reset/nolana_ulrx

reset-unknown-self-test:
	@$(RESET_UNKNOWN) designs/nolana_ulrx.json --bench tb/scan/nolana_ulrx_reset_tb.sv \
	  --work $(CHECKS_BUILD)/reset/self_test --self-test

# a level's DEF: the placed view, or that of a later stage named by CHECK_STAGE (4_1_cts, 6_final)
CHECK_STAGE ?=
CARRIER_CHECK_DEF = $(if $(CHECK_STAGE),$(CHECKS_BUILD)/carrier_rx/$(CHECK_STAGE).def,$(CARRIER_VIEWS)/carrier_rx.def)
TOP_CHECK_DEF = $(if $(CHECK_STAGE),$(CHECKS_BUILD)/nolana_ulrx/$(CHECK_STAGE).def,$(TOP_VIEWS_DIR)/nolana_ulrx.def)

$(CHECKS_BUILD)/carrier_rx/%.def: $(CARRIER_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	@VIEW_DB=$< VIEW_DEF=$@ VIEW_NETLIST=$(basename $@).v $(LAYOUT) -exit flow/common/write_views.tcl > $(basename $@).log 2>&1

$(CHECKS_BUILD)/nolana_ulrx/%.def: $(TOP_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	@VIEW_DB=$< VIEW_DEF=$@ VIEW_NETLIST=$(basename $@).v $(LAYOUT) -exit flow/common/write_views.tcl > $(basename $@).log 2>&1

# hold repair cells and SRAM input delay cells against 10% of the standard-cell area
HOLD_AREA = python3 scripts/hold_area.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: carrier-hold-area nolana_ulrx-hold-area hold-area-self-test
carrier-hold-area: $(if $(CHECK_STAGE),$(CARRIER_CHECK_DEF),carrier-views)
	@$(HOLD_AREA) $(CARRIER_CHECK_DEF)

nolana_ulrx-hold-area: $(if $(CHECK_STAGE),$(TOP_CHECK_DEF),nolana_ulrx-def)
	@$(HOLD_AREA) $(TOP_CHECK_DEF)

hold-area-self-test: carrier-views
	@$(HOLD_AREA) $(CARRIER_VIEWS)/carrier_rx.def --self-test --work $(CHECKS_BUILD)/hold/self_test
