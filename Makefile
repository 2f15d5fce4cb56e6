CARRIER_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/carrier_rx.json"))["files"]))')
CARRIER_SDC ?= constraints/carrier_rx/flow.sdc

include tools/flow.mk
-include flow/nolana_ulrx/rules.mk
-include scripts/checks.mk

# early sign-off of the placed partition: constraints and taps, ideal clocks
.PHONY: carrier-early
carrier-early: carrier-views
	signoff run signoff/carrier_rx.toml --early $(CARRIER_VIEWS)/carrier_rx.def

# the landing checks, which the README names as the test command
.PHONY: ci
ci:
	scripts/ci.sh
