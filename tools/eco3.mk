# ECO 3, release 1.4, on release 1.3's layouts
ECO3 := build/eco3
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3.patch

# patched copy of the RTL, all three patches in order, which release 1.4's design descriptions name
.PHONY: eco3-sources
eco3-sources: eco1-outline
	@$(STAGE) $(ECO3)/keys/sources rtl $(ECO3_PATCHES) -- sh -c '\
	  mkdir -p $(ECO3) && rm -rf $(ECO3)/rtl && cp -r rtl $(ECO3)/ && \
	  for patch in $(ECO3_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO3) < $$patch || exit 1; done'
