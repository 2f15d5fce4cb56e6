# views by corner
CARRIER_MACRO_LIBS := $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                      $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
CARRIER_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CARRIER_MACRO_LIBS)
CARRIER_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                     $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
CARRIER_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                    $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
CARRIER_LEFS := $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# threads up to placement, and from the clock tree on
CARRIER_THREADS := 4
CARRIER_LATE_THREADS := 8

# the tree builder is held to a skew bound, since it otherwise spends skew on the data paths
CARRIER_CTS_LIMITS := -max_skew 0.3
