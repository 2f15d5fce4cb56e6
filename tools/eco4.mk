# ECO 4, release 1.5, on release 1.4's layouts
ECO4 := build/eco4
ECO4_PATCHES := $(ECO3_PATCHES) eco/eco4.patch

# patched copy of the RTL, all four patches in order, which release 1.5's design descriptions name
$(eval $(call patched_sources,eco4-sources,$(ECO4),$(ECO4_PATCHES)))

ECO4_CARRIER := $(CARRIER_BUILD)-eco4
ECO4_CARRIER_KEYS := $(ECO4_CARRIER)/keys
ECO4_CARRIER_RESULTS := $(ECO4_CARRIER)/results/ihp-sg13g2/carrier_rx/eco
ECO4_CARRIER_LOGS := $(ECO4_CARRIER)/logs/ihp-sg13g2/carrier_rx/eco
ECO4_FINAL_ABSTRACT := $(ECO4_CARRIER)/final_abstract
ECO4_REFERENCE := $(ECO4_CARRIER)/reference
ECO4_TOP := $(TOP_BUILD)-eco4
ECO4_TOP_KEYS := $(ECO4_TOP)/keys
ECO4_TOP_RESULTS := $(ECO4_TOP)/results/ihp-sg13g2/nolana_ulrx/eco
ECO4_TOP_LOGS := $(ECO4_TOP)/logs/ihp-sg13g2/nolana_ulrx/eco
ECO4_METAL := $(ECO4_TOP)/metal

# the top's patched RTL synthesized as release 1.4's, the reference of the equivalence check
ECO4_TOP_FILES := $(addprefix $(ECO4)/,$(TOP_FILES)) $(ECO4)/rtl/lib/metal_revision.sv
$(eval $(call top_patched_synth,nolana_ulrx-eco4-synth,tools-present eco4-sources carrier-final-abstract,$(ECO4_TOP),$(ECO4_TOP_FILES)))

# the windows' reference: every register's clock arrival on release 1.3's final partition, as the resize
# stage reads it; and the clock check's arrivals at slow on release 1.4's, the start of the skew cap
.PHONY: carrier-eco4-reference
carrier-eco4-reference: carrier-eco3-final-abstract
	@mkdir -p $(ECO4_REFERENCE)
	@$(STAGE) $(ECO4_CARRIER_KEYS)/reference $(addprefix $(ECO2_CARRIER_RESULTS)/6_final.,odb sdc) \
	  $(addprefix $(ECO2_FINAL_ABSTRACT)/carrier_rx_,slow.spef fast.spef) $(addprefix $(ECO3_CARRIER_RESULTS)/6_final.,odb spef) \
	  $(CARRIER_SDC) flow/eco/clock_reference.tcl scripts/clock_arrivals.tcl -- sh -c '\
	  ECO_DB=$(ECO2_CARRIER_RESULTS)/6_final.odb ECO_SDC=$(ECO2_CARRIER_RESULTS)/6_final.sdc ECO_SPEF_DIR=$(ECO2_FINAL_ABSTRACT) \
	    SLOW_LIB_FILES="$(CARRIER_SLOW_LIBS)" FAST_LIB_FILES="$(CARRIER_FAST_LIBS)" ECO_ARRIVALS=$(ECO4_REFERENCE)/release_1.3.txt \
	    $(LAYOUT) -exit flow/eco/clock_reference.tcl > $(ECO4_REFERENCE)/release_1.3.log 2>&1 || \
	    { tail -5 $(ECO4_REFERENCE)/release_1.3.log; exit 1; }; \
	  CLOCK_DB=$(ECO3_CARRIER_RESULTS)/6_final.odb CLOCK_LIBS="$(CARRIER_SLOW_LIBS)" CLOCK_SDC=$(CARRIER_SDC) \
	    CLOCK_SPEF=$(ECO3_CARRIER_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_OUT=$(ECO4_REFERENCE)/clock_slow.txt \
	    $(LAYOUT) -exit scripts/clock_arrivals.tcl > $(ECO4_REFERENCE)/clock_slow.log 2>&1 || \
	    { tail -5 $(ECO4_REFERENCE)/clock_slow.log; exit 1; }'

# the partition: clock buffers resized on release 1.4's final database under the split windows, timed on
# its extracted views, in sessions that each start from that database until the routed layout keeps them
$(eval $(call resize_partition,eco4,ECO4,carrier-eco4-reference eco4-sources,\
  $(ECO3_CARRIER_RESULTS)/6_final.odb $(CARRIER_SDC) $(ECO4_REFERENCE)/release_1.3.txt $(ECO4_REFERENCE)/clock_slow.txt \
  $(addprefix $(ECO3_FINAL_ABSTRACT)/carrier_rx_,slow.spef fast.spef typ.spef),\
  ECO_DB=$(ECO3_CARRIER_RESULTS)/6_final.odb RESIZE_CONSTRAINTS=$(CARRIER_SDC) \
  RESIZE_REFERENCE=$(ECO4_REFERENCE)/release_1.3.txt RESIZE_SKEW_BASE=$(ECO4_REFERENCE)/clock_slow.txt \
  ECO_SPEF_DIR=$(ECO3_FINAL_ABSTRACT)))
$(eval $(call final_abstract,carrier-eco4-final-abstract,carrier-eco4,$(ECO4_CARRIER_KEYS)/final_abstract,$(ECO4_CARRIER_RESULTS),$(ECO4_FINAL_ABSTRACT)))

# the top: REVISION's bit 0 moved in metal on release 1.4's final database, by the procedure of release 1.4
$(eval $(call metal_top,eco4,ECO4,ECO3,nolana_ulrx-eco3))
