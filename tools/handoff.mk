# hand-off views of both levels from their final databases after the ECO, each step redone only when
# its inputs changed; make -j 3 runs the corners side by side
HANDOFF := build/handoff$(RELEASE_SUFFIX)
HANDOFF_RUN ?= unnamed run
export HANDOFF_RUN
HANDOFF_KEYS := $(HANDOFF)/keys
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_LEVELS := carrier_rx nolana_ulrx
HANDOFF_CORNERS := slow typ fast
HANDOFF_CHECKER := $(VIEWER) -no_splash -no_init -threads 1 -exit

# the final databases and layouts
HANDOFF_carrier_rx_RESULTS ?= $(CARRIER_RELEASE_RESULTS)
HANDOFF_nolana_ulrx_RESULTS ?= $(TOP_RELEASE_RESULTS)

# timing views by corner; the top takes the partition's own hand-off Liberty
HANDOFF_carrier_rx_slow_LIBS = $(CARRIER_SLOW_LIBS)
HANDOFF_carrier_rx_typ_LIBS = $(CARRIER_TYP_LIBS)
HANDOFF_carrier_rx_fast_LIBS = $(CARRIER_FAST_LIBS)
HANDOFF_nolana_ulrx_slow_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(HANDOFF)/carrier_rx/carrier_rx_slow.lib
HANDOFF_nolana_ulrx_typ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(HANDOFF)/carrier_rx/carrier_rx_typ.lib
HANDOFF_nolana_ulrx_fast_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(HANDOFF)/carrier_rx/carrier_rx_fast.lib
HANDOFF_carrier_rx_LEFS = $(EXTRACT_TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CARRIER_LEFS)
HANDOFF_nolana_ulrx_LEFS = $(EXTRACT_TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_VIEWS)/lef/$(TOP_SRAM).lef $(HANDOFF)/carrier_rx/carrier_rx.lef

# one step: KEY, OUTPUTS, INPUTS, COMMAND; a missing output or record clears the key, so the step runs
# again. The inputs are looked for here, because the stage keys only warn of a missing one. Called
# inside the level and corner rules, whose text is expanded twice
define handoff_step
	@for file in $(3); do test -e $$$$file || { echo "FAIL: $(1): no input $$$$file"; exit 1; }; done
	@for file in $(2) $(HANDOFF_LOGS)/$(1).cmd; do test -f $$$$file || rm -f $(HANDOFF_KEYS)/$(1); done
	@$(STAGE) $(HANDOFF_KEYS)/$(1) $(3) -- tools/handoff_run.sh $(HANDOFF_LOGS) $(1) $(2) -- $(4)
endef

# views of one level that need no corner: GDS, LEF and both netlists
define handoff_level
.PHONY: handoff-$(1)-layout
handoff-$(1)-layout:
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_KEYS)
$(call handoff_step,$(1)_gds,$(HANDOFF)/$(1)/$(1).gds,$(HANDOFF_$(1)_RESULTS)/6_final.gds,\
  cp $(HANDOFF_$(1)_RESULTS)/6_final.gds $(HANDOFF)/$(1)/$(1).gds)
$(call handoff_step,$(1)_views,$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v,\
  $(HANDOFF_$(1)_RESULTS)/6_final.odb flow/handoff/views.tcl,\
  env HANDOFF_DB=$(HANDOFF_$(1)_RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v \
  $(LAYOUT) -exit flow/handoff/views.tcl)
endef

# each mode's constraints at one corner, with the clock arrivals as numbers
define handoff_sdc
$(call handoff_step,$(1)_sdc_$(3)_$(2),$(HANDOFF)/$(1)/$(1)_$(3)_$(2).sdc,\
  $(HANDOFF_$(1)_RESULTS)/6_final.odb $(HANDOFF)/$(1)/$(1)_$(2).spef constraints/$(1)/$(3).sdc \
  $(HANDOFF_$(1)_$(2)_LIBS) flow/handoff/sdc.tcl,\
  env HANDOFF_DB=$(HANDOFF_$(1)_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
  HANDOFF_LIBS="$(HANDOFF_$(1)_$(2)_LIBS)" HANDOFF_SDC_IN=constraints/$(1)/$(3).sdc \
  HANDOFF_SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(3)_$(2).sdc HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
  HANDOFF_LEVEL=$(1) $(LAYOUT) -exit flow/handoff/sdc.tcl)
endef

# each mode's constraints read in a fresh session with the hand-off netlist, LEF, Liberty and parasitics,
# and the committed constraints beside them in a session of their own, for comparison
define handoff_read
$(call handoff_step,$(1)_check_$(3)_$(2),,\
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF)/$(1)/$(1)_$(3)_$(2).sdc \
  $(HANDOFF_$(1)_LEFS) $(HANDOFF_$(1)_$(2)_LIBS) flow/handoff/read_check.tcl,\
  env HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
  HANDOFF_LEFS="$(HANDOFF_$(1)_LEFS)" HANDOFF_LIBS="$(HANDOFF_$(1)_$(2)_LIBS)" \
  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(3)_$(2).sdc $(HANDOFF_CHECKER) flow/handoff/read_check.tcl)
$(call handoff_step,$(1)_reference_$(3)_$(2),,\
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(2).spef constraints/$(1)/$(3).sdc \
  $(HANDOFF_$(1)_LEFS) $(HANDOFF_$(1)_$(2)_LIBS) flow/handoff/read_check.tcl,\
  env HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
  HANDOFF_LEFS="$(HANDOFF_$(1)_LEFS)" HANDOFF_LIBS="$(HANDOFF_$(1)_$(2)_LIBS)" HANDOFF_REFERENCE=1 \
  HANDOFF_SDC=constraints/$(1)/$(3).sdc $(HANDOFF_CHECKER) flow/handoff/read_check.tcl)
endef

# the partition's parasitics and Liberty at one corner are those that the top was signed off with
define handoff_views_carrier_rx
$(call handoff_step,$(1)_spef_$(2),$(HANDOFF)/$(1)/$(1)_$(2).spef,$(CARRIER_RELEASE_VIEWS)/$(1)_$(2).spef,\
  cp $(CARRIER_RELEASE_VIEWS)/$(1)_$(2).spef $(HANDOFF)/$(1)/$(1)_$(2).spef)
$(call handoff_step,$(1)_lib_$(2),$(HANDOFF)/$(1)/$(1)_$(2).lib,$(CARRIER_RELEASE_VIEWS)/$(1)_$(2).lib,\
  cp $(CARRIER_RELEASE_VIEWS)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2).lib)
endef

# the top's parasitics, then Liberty from a copy of the flow's constraints without the port driver
# (kept beside the stage keys), one corner a session
define handoff_views_nolana_ulrx
$(call handoff_step,$(1)_spef_$(2),$(HANDOFF)/$(1)/$(1)_$(2).spef,\
  $(HANDOFF_$(1)_RESULTS)/6_final.odb $(EXTRACT_RULES) $(EXTRACT_TECH_LEF) flow/common/extract.tcl,\
  env EXTRACT_DB=$(HANDOFF_$(1)_RESULTS)/6_final.odb EXTRACT_TECH_LEF=$(EXTRACT_TECH_LEF) \
  EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_CORNER=$(2) EXTRACT_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
  $(LAYOUT) -exit flow/common/extract.tcl)
	@grep -v set_driving_cell $(3) > $(HANDOFF_KEYS)/$(1)_liberty_$(2).sdc
$(call handoff_step,$(1)_lib_$(2),$(HANDOFF)/$(1)/$(1)_$(2).lib,\
  $(HANDOFF_$(1)_RESULTS)/6_final.odb $(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF_KEYS)/$(1)_liberty_$(2).sdc \
  $(HANDOFF_$(1)_$(2)_LIBS) flow/common/abstract.tcl,\
  env ABSTRACT_DB=$(HANDOFF_$(1)_RESULTS)/6_final.odb ABSTRACT_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
  ABSTRACT_SDC=$(HANDOFF_KEYS)/$(1)_liberty_$(2).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  ABSTRACT_LIBS="$(HANDOFF_$(1)_$(2)_LIBS)" ABSTRACT_NAME=$(1)_$(2) ABSTRACT_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib \
  $(LAYOUT) -exit flow/common/abstract.tcl)
endef

# one level at one corner: parasitics and Liberty, then each mode's constraints
define handoff_corner
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(3)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_KEYS)
$(call handoff_views_$(1),$(1),$(2),$(4))
$(call handoff_sdc,$(1),$(2),func)
$(call handoff_sdc,$(1),$(2),shift)

.PHONY: handoff-$(1)-$(2)-check
handoff-$(1)-$(2)-check: handoff-$(1)-$(2) handoff-$(1)-layout $(5)
$(call handoff_read,$(1),$(2),func)
$(call handoff_read,$(1),$(2),shift)
endef

$(eval $(call handoff_level,carrier_rx))
$(eval $(call handoff_level,nolana_ulrx))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,carrier_rx,$(corner),,$(CARRIER_SDC),)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,nolana_ulrx,$(corner),handoff-carrier_rx-$(corner),$(TOP_SDC),handoff-carrier_rx-layout)))

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),handoff-$(level)-$(corner)-check))
HANDOFF_SIGNOFF := $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=build/signoff/$(level)$(RELEASE_SUFFIX)/report.json)
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),--input $(HANDOFF_$(level)_RESULTS)/6_final.odb \
  --input $(HANDOFF_$(level)_RESULTS)/6_final.gds)

# the views' own check, then the manifest of every file
.PHONY: handoff
handoff: $(HANDOFF_CHECKS)
	@tools/handoff_run.sh $(HANDOFF_LOGS) check -- python3 flow/handoff/check.py $(HANDOFF) $(HANDOFF_LEVELS) \
	  && cat $(HANDOFF_LOGS)/check.log
	@python3 flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_LEVELS) --run "$(HANDOFF_RUN)" $(HANDOFF_INPUTS) \
	  $(HANDOFF_SIGNOFF) --check $(HANDOFF_LOGS)/check.log --out $(HANDOFF)/MANIFEST.rst

# the views' check must pass on the views and fail on broken copies of them
.PHONY: handoff-self-test
handoff-self-test:
	@python3 flow/handoff/check.py $(HANDOFF) $(HANDOFF_LEVELS) --self-test $(HANDOFF)/self_test

# the pin order table from both levels' final layouts and func constraints
PIN_ORDER := build/pin_order$(RELEASE_SUFFIX)
PIN_ORDER_DOC ?= doc/pin_order$(if $(COMPACT),_compact).rst
PIN_ORDER_INPUTS = --level carrier_rx $(CARRIER_RELEASE_RESULTS)/6_final.def $(PIN_ORDER)/carrier_rx.pins \
  $(PIN_ORDER)/carrier_rx_func.sdc $(PIN_ORDER)/carrier_rx_shift.sdc signoff/carrier_rx.common.toml \
  --level nolana_ulrx $(TOP_RELEASE_RESULTS)/6_final.def $(PIN_ORDER)/nolana_ulrx.pins \
  $(PIN_ORDER)/nolana_ulrx_func.sdc $(PIN_ORDER)/nolana_ulrx_shift.sdc signoff/nolana_ulrx.common.toml

.PHONY: pin-order-inputs pin-order pin-order-self-test
pin-order-inputs:
	@for mode in func shift; do \
	  tools/handoff_run.sh $(PIN_ORDER) carrier_rx_$$mode $(PIN_ORDER)/carrier_rx_$$mode.sdc -- \
	  env PIN_DB=$(CARRIER_RELEASE_RESULTS)/6_final.odb PIN_LIBS="$(CARRIER_SLOW_LIBS)" PIN_LIST=$(PIN_ORDER)/carrier_rx.pins \
	  PIN_SDC=constraints/carrier_rx/$$mode.sdc PIN_SDC_OUT=$(PIN_ORDER)/carrier_rx_$$mode.sdc \
	  $(LAYOUT) -exit scripts/pin_order.tcl || exit 1; \
	  tools/handoff_run.sh $(PIN_ORDER) nolana_ulrx_$$mode $(PIN_ORDER)/nolana_ulrx_$$mode.sdc -- \
	  env PIN_DB=$(TOP_RELEASE_RESULTS)/6_final.odb PIN_LIBS="$(TOP_SLOW_LIBS)" PIN_LIST=$(PIN_ORDER)/nolana_ulrx.pins \
	  PIN_SDC=constraints/nolana_ulrx/$$mode.sdc PIN_SDC_OUT=$(PIN_ORDER)/nolana_ulrx_$$mode.sdc \
	  $(LAYOUT) -exit scripts/pin_order.tcl || exit 1; done

pin-order: pin-order-inputs
	@python3 scripts/pin_order.py --run "$(HANDOFF_RUN)" --out $(PIN_ORDER_DOC) --outline $(OUTLINE) $(PIN_ORDER_INPUTS)

pin-order-self-test: pin-order-inputs
	@python3 scripts/pin_order.py --run "$(HANDOFF_RUN)" --out $(PIN_ORDER_DOC) $(PIN_ORDER_INPUTS) \
	  --self-test $(PIN_ORDER)/self_test
