CARRIER_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/carrier_rx.json"))["files"]))')
CARRIER_SDC ?= constraints/carrier_rx/flow.sdc

include tools/flow.mk
