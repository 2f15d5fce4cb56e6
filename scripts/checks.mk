# the project's own checks beside the sign-off command; each has a self-test that
# must see it fail on a bad input
CHECKS_BUILD := build/checks$(RELEASE_SUFFIX)
CHECK_SIMULATOR := tools/checks/simulate.sh

# a level's DEF and netlist: the placed views, or those of a later stage named by CHECK_STAGE
# (4_1_cts, 5_1_grt, 6_final)
CHECK_STAGE ?=
CARRIER_CHECK_DEF = $(if $(CHECK_STAGE),$(CHECKS_BUILD)/carrier_rx/$(CHECK_STAGE).def,$(CARRIER_VIEWS)/carrier_rx.def)
TOP_CHECK_DEF = $(if $(CHECK_STAGE),$(CHECKS_BUILD)/nolana_ulrx/$(CHECK_STAGE).def,$(TOP_VIEWS_DIR)/nolana_ulrx.def)
CARRIER_CHECK_VIEWS = $(if $(CHECK_STAGE),$(CARRIER_CHECK_DEF),carrier-views)
TOP_CHECK_VIEWS = $(if $(CHECK_STAGE),$(TOP_CHECK_DEF),nolana_ulrx-def)

$(CHECKS_BUILD)/carrier_rx/%.def: $(CARRIER_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	@VIEW_DB=$< VIEW_DEF=$@ VIEW_NETLIST=$(basename $@).v $(LAYOUT) -exit flow/common/write_views.tcl > $(basename $@).log 2>&1

$(CHECKS_BUILD)/nolana_ulrx/%.def: $(TOP_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	@VIEW_DB=$< VIEW_DEF=$@ VIEW_NETLIST=$(basename $@).v $(LAYOUT) -exit flow/common/write_views.tcl > $(basename $@).log 2>&1

# scan shift through every chain, from an idle partition with its clock gated
CARRIER_SCAN_NETLIST ?= $(basename $(CARRIER_CHECK_DEF)).v
TOP_SCAN_NETLIST ?= $(basename $(TOP_CHECK_DEF)).v
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator $(CHECK_SIMULATOR)

.PHONY: carrier-scan-shift nolana_ulrx-scan-shift scan-shift-self-test
carrier-scan-shift: $(CARRIER_CHECK_VIEWS)
	@$(SCAN_SHIFT) $(CARRIER_SCAN_NETLIST) --top carrier_rx --bench tb/scan/carrier_rx_scan_tb.sv \
	  --work $(CHECKS_BUILD)/scan/carrier_rx

nolana_ulrx-scan-shift: $(TOP_CHECK_VIEWS) $(CARRIER_CHECK_VIEWS)
	@$(SCAN_SHIFT) $(TOP_SCAN_NETLIST) $(CARRIER_SCAN_NETLIST) --top nolana_ulrx \
	  --bench tb/scan/nolana_ulrx_scan_tb.sv --work $(CHECKS_BUILD)/scan/nolana_ulrx

scan-shift-self-test: $(CARRIER_CHECK_VIEWS)
	@$(SCAN_SHIFT) $(CARRIER_SCAN_NETLIST) --top carrier_rx --bench tb/scan/carrier_rx_scan_tb.sv \
	  --work $(CHECKS_BUILD)/scan/self_test --self-test

# no control output unknown after each reset at its minimum length, from X
RESET_UNKNOWN = python3 scripts/reset_unknown.py --simulator $(CHECK_SIMULATOR)

.PHONY: carrier-reset-unknown nolana_ulrx-reset-unknown reset-unknown-self-test
carrier-reset-unknown:
	@$(RESET_UNKNOWN) $(CARRIER_DESIGN) --bench tb/scan/carrier_rx_reset_tb.sv --work $(CHECKS_BUILD)/reset/carrier_rx

nolana_ulrx-reset-unknown:
	@$(RESET_UNKNOWN) $(TOP_DESIGN) --bench tb/scan/nolana_ulrx_reset_tb.sv --work $(CHECKS_BUILD)/reset/nolana_ulrx

reset-unknown-self-test:
	@$(RESET_UNKNOWN) designs/nolana_ulrx.json --bench tb/scan/nolana_ulrx_reset_tb.sv \
	  --work $(CHECKS_BUILD)/reset/self_test --self-test

# core and decoder resets at their minimum length in each cycle of a packet crossing the soft-bit
# buffer, alone and together; two simulations at a time on one thread each
SOFTBIT_RESET = SIMULATE_THREADS=1 python3 scripts/softbit_reset.py --simulator $(CHECK_SIMULATOR) --jobs 2

.PHONY: softbit-reset softbit-reset-self-test
softbit-reset:
	@$(SOFTBIT_RESET) --work $(CHECKS_BUILD)/softbit_reset

softbit-reset-self-test:
	@$(SOFTBIT_RESET) --work $(CHECKS_BUILD)/softbit_reset/self_test --self-test

# hold repair cells and SRAM input delay cells against 10% of the standard-cell area
HOLD_AREA = python3 scripts/hold_area.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: carrier-hold-area nolana_ulrx-hold-area hold-area-self-test
carrier-hold-area: $(CARRIER_CHECK_VIEWS)
	@$(HOLD_AREA) $(CARRIER_CHECK_DEF)

nolana_ulrx-hold-area: $(TOP_CHECK_VIEWS)
	@$(HOLD_AREA) $(TOP_CHECK_DEF)

hold-area-self-test: carrier-views
	@$(HOLD_AREA) $(CARRIER_VIEWS)/carrier_rx.def --self-test --work $(CHECKS_BUILD)/hold/self_test

# core_clk skew and insertion over register clock pins with a built tree, SRAM clock
# pins apart, one corner a session; the block adds each partition's arrivals to its pin's
CLOCK_STAGE = $(or $(CHECK_STAGE),4_1_cts)
CARRIER_CLOCK_DB ?= $(CARRIER_RESULTS)/$(CLOCK_STAGE).odb
TOP_CLOCK_DB ?= $(TOP_RESULTS)/$(CLOCK_STAGE).odb
CLOCK_CHECKS := $(CHECKS_BUILD)/clock

define clock_arrivals
	@mkdir -p $(CLOCK_CHECKS)
	@test -f $(2) || { echo "FAIL: no database $(2)"; exit 1; }
	@CLOCK_DB=$(2) CLOCK_LIBS="$(3)" CLOCK_SDC=$(4) CLOCK_SPEF=$(wildcard $(basename $(2)).spef) \
	  PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_OUT=$(CLOCK_CHECKS)/$(1).txt \
	  $(LAYOUT) -exit scripts/clock_arrivals.tcl > $(CLOCK_CHECKS)/$(1).log 2>&1 || \
	  { tail -5 $(CLOCK_CHECKS)/$(1).log; echo "FAIL: clock arrivals of $(1)"; exit 1; }
endef

.PHONY: carrier-clock-arrivals nolana_ulrx-clock-arrivals carrier-clock-tree nolana_ulrx-clock-tree clock-tree-self-test
carrier-clock-arrivals:
	$(call clock_arrivals,carrier_rx_slow,$(CARRIER_CLOCK_DB),$(CARRIER_SLOW_LIBS),$(CARRIER_SDC))
	$(call clock_arrivals,carrier_rx_fast,$(CARRIER_CLOCK_DB),$(CARRIER_FAST_LIBS),$(CARRIER_SDC))

nolana_ulrx-clock-arrivals:
	$(call clock_arrivals,nolana_ulrx_slow,$(TOP_CLOCK_DB),$(TOP_SLOW_LIBS),$(TOP_SDC))
	$(call clock_arrivals,nolana_ulrx_fast,$(TOP_CLOCK_DB),$(TOP_FAST_LIBS),$(TOP_SDC))

carrier-clock-tree: carrier-clock-arrivals
	@status=0; for corner in slow fast; do echo "$$corner corner"; \
	  python3 scripts/clock_tree.py $(CLOCK_CHECKS)/carrier_rx_$$corner.txt || status=1; done; exit $$status

nolana_ulrx-clock-tree: carrier-clock-arrivals nolana_ulrx-clock-arrivals
	@status=0; for corner in slow fast; do echo "$$corner corner"; \
	  python3 scripts/clock_tree.py $(CLOCK_CHECKS)/carrier_rx_$$corner.txt \
	  --top $(CLOCK_CHECKS)/nolana_ulrx_$$corner.txt || status=1; done; exit $$status

clock-tree-self-test:
	$(call clock_arrivals,placed_slow,$(CARRIER_PLACED),$(CARRIER_SLOW_LIBS),$(CARRIER_SDC))
	@python3 scripts/clock_tree.py $(CLOCK_CHECKS)/placed_slow.txt --self-test --work $(CLOCK_CHECKS)/self_test

# idle against full-load standard-cell power: the top bench's idle and workload runs on
# the netlists, activity by pin, the typical corner
POWER_NETLISTS ?= $(basename $(TOP_CHECK_DEF)).v $(basename $(CARRIER_CHECK_DEF)).v
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
IDLE_POWER = python3 scripts/idle_power.py $(POWER_NETLISTS) --activity tools/checks/activity.sh \
  --layout $(LAYOUT) --libs "$(POWER_LIBS)" --sdc constraints/nolana_ulrx/func.sdc --work $(CHECKS_BUILD)/power

.PHONY: nolana_ulrx-idle-power idle-power-self-test
nolana_ulrx-idle-power: $(TOP_CHECK_VIEWS) $(CARRIER_CHECK_VIEWS)
	@$(IDLE_POWER)

idle-power-self-test:
	@$(IDLE_POWER) --self-test

# flat timing of both levels' netlists and parasitics together, so that the top sees the partitions'
# own clock trees and paths: setup at the slow corner and hold at both, in both modes
FLAT_BUILD ?= $(CHECKS_BUILD)/flat
FLAT_CARRIER_DB ?= $(CARRIER_RELEASE_RESULTS)/6_final.odb
FLAT_TOP_DB ?= $(TOP_RELEASE_RESULTS)/6_final.odb
FLAT_SLOW_LIBS = $(CARRIER_SLOW_LIBS) $(SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
FLAT_FAST_LIBS = $(CARRIER_FAST_LIBS) $(SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
FLAT_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/flat_timing.py --layout $(LAYOUT) --carrier-db $(FLAT_CARRIER_DB) \
  --rules $(PLATFORM_DIR)/rcx_patterns.rules --slow-libs "$(FLAT_SLOW_LIBS)" --fast-libs "$(FLAT_FAST_LIBS)"

# FLAT_TRIAL=1 times the top's latest database before routing on estimated parasitics, and never passes
FLAT_TRIAL ?=
FLAT_TRIAL_DB ?= $(or $(lastword $(wildcard $(TOP_PLACED) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_1_grt.odb)),$(TOP_PLACED))
FLAT_TOP = $(if $(FLAT_TRIAL),$(FLAT_TRIAL_DB) --trial,$(FLAT_TOP_DB))

.PHONY: flat-timing flat-timing-self-test
flat-timing:
	@$(FLAT_TIMING) --top-db $(FLAT_TOP) --work $(FLAT_BUILD)

# the self-test takes the trial top while the routed one is missing, since it judges only the
# partition copy whose parasitics it leaves out
flat-timing-self-test:
	@$(FLAT_TIMING) --top-db $(if $(wildcard $(FLAT_TOP_DB)),$(FLAT_TOP_DB),$(FLAT_TRIAL_DB) --trial) \
	  --work $(FLAT_BUILD)/self_test --self-test

# hold closure by class on the final layouts, with the sign-off command's parasitics: worst hold slack of
# each class of paths in both modes at both corners, its endpoints and its hold cells, held to the
# hold-buffer figure and to the sign-off command's worst hold slack. The sign-off run's layouts are read by
# default, and with CHECK_STAGE the stage's databases of CARRIER_RESULTS and TOP_RESULTS.
HOLD_SIGNOFF ?= build/signoff
HOLD_CLASSES_BUILD ?= build/hold_classes$(RELEASE_SUFFIX)
HOLD_TIMER ?= $(if $(CHECK_STAGE),$(LAYOUT),openroad)
HOLD_CARRIER_DB ?= $(if $(CHECK_STAGE),$(CARRIER_RESULTS)/$(CHECK_STAGE).odb,$(HOLD_SIGNOFF)/carrier_rx$(RELEASE_SUFFIX)/layout/final.odb)
HOLD_TOP_DB ?= $(if $(CHECK_STAGE),$(TOP_RESULTS)/$(CHECK_STAGE).odb,$(HOLD_SIGNOFF)/nolana_ulrx$(RELEASE_SUFFIX)/layout/final.odb)
HOLD_CARRIER_DEF ?= $(if $(CHECK_STAGE),$(CARRIER_CHECK_DEF),$(HOLD_SIGNOFF)/carrier_rx$(RELEASE_SUFFIX)/layout/final.def)
HOLD_TOP_DEF ?= $(if $(CHECK_STAGE),$(TOP_CHECK_DEF),$(HOLD_SIGNOFF)/nolana_ulrx$(RELEASE_SUFFIX)/layout/final.def)
# the top is timed on the release's own partition views, as its sign-off run is
HOLD_TOP_SLOW_LIBS = $(subst $(TOP_PARTITION_SLOW),$(CARRIER_RELEASE_VIEWS)/carrier_rx_slow.lib,$(TOP_SLOW_LIBS))
HOLD_TOP_FAST_LIBS = $(subst $(TOP_PARTITION_FAST),$(CARRIER_RELEASE_VIEWS)/carrier_rx_fast.lib,$(TOP_FAST_LIBS))
HOLD_CLASSES = python3 scripts/hold_classes.py --timer $(HOLD_TIMER) --jobs 2 \
  --signoff $(HOLD_SIGNOFF) $(if $(RELEASE_SUFFIX),--suffix=$(RELEASE_SUFFIX)) --flat $(FLAT_BUILD) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --carrier-db $(HOLD_CARRIER_DB) --carrier-def $(HOLD_CARRIER_DEF) --top-db $(HOLD_TOP_DB) --top-def $(HOLD_TOP_DEF) \
  --carrier-slow-libs "$(CARRIER_SLOW_LIBS)" --carrier-fast-libs "$(CARRIER_FAST_LIBS)" \
  --top-slow-libs "$(HOLD_TOP_SLOW_LIBS)" --top-fast-libs "$(HOLD_TOP_FAST_LIBS)"

.PHONY: hold-classes hold-classes-self-test
hold-classes: $(if $(CHECK_STAGE),$(CARRIER_CHECK_DEF) $(TOP_CHECK_DEF))
	@$(HOLD_CLASSES) --work $(HOLD_CLASSES_BUILD)

# the partition's run without its fast parasitics, and one session on cut parasitics without the input
# ports' paths, must both fail
hold-classes-self-test: $(if $(CHECK_STAGE),$(CARRIER_CHECK_DEF) $(TOP_CHECK_DEF))
	@$(HOLD_CLASSES) --work $(HOLD_CLASSES_BUILD)/self_test --self-test

# every REVISION bit of the final top netlist is read through the register block from one cell of its
# tie pair, with both cells kept, and the bits give the release's value
REVISION_VALUE := 0x0106
REVISION_NETLIST ?= $(TOP_RELEASE_RESULTS)/6_final.v
REVISION_CHECK = python3 scripts/revision_check.py $(REVISION_NETLIST) \
  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --expected $(REVISION_VALUE)

.PHONY: nolana_ulrx-revision nolana_ulrx-revision-self-test
nolana_ulrx-revision:
	@$(REVISION_CHECK)

nolana_ulrx-revision-self-test:
	@$(REVISION_CHECK) --self-test --work $(CHECKS_BUILD)/revision/self_test

.PHONY: checks checks-self-test
checks: carrier-scan-shift nolana_ulrx-scan-shift carrier-reset-unknown nolana_ulrx-reset-unknown \
  softbit-reset carrier-hold-area nolana_ulrx-hold-area nolana_ulrx-clock-tree nolana_ulrx-idle-power flat-timing \
  nolana_ulrx-revision
checks-self-test: scan-shift-self-test reset-unknown-self-test softbit-reset-self-test hold-area-self-test \
  clock-tree-self-test idle-power-self-test flat-timing-self-test nolana_ulrx-revision-self-test

# the partition's power at the workload by group and clock-tree level, from its sign-off run's instance
# power; figures only, for triage
.PHONY: carrier-power-breakdown
carrier-power-breakdown:
	@python3 scripts/power_breakdown.py build/signoff/carrier_rx$(RELEASE_SUFFIX)/power/instances.tsv \
	  $(CARRIER_RELEASE_RESULTS)/6_final.v --def $(CARRIER_RELEASE_RESULTS)/6_final.def
