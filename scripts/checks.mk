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
