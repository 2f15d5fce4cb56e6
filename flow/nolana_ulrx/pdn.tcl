# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, Metal5 and TopMetal1 in the spine and channels (the centre column and channel of the compact
# outline), TopMetal2 over the whole block
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# each Metal5 stripe lies over a rail of its own net, so that no rail loses its vias to TopMetal1
add_pdn_stripe -grid top -layer Metal5 -width 2.0 -pitch 75.6 -spacing 32.02 -offset 1.78 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

if {[info exists ::env(LAYOUT_OUTLINE)] && $::env(LAYOUT_OUTLINE) eq "compact"} {
  # soft-bit srams, turned R90: their Metal4 supply pins run east to west, 4.42 um wide and 17.68 um
  # apart a net, in two arrays of 16 pairs whose pitch does not carry across the middle. Metal5 is
  # laid over each pin of both arrays, along it, and joined to it down its length and to TopMetal1
  # where that crosses; a stripe's offset is its centre line, the pin's centre
  define_pdn_grid -name softbit_sram -macro -cells $::env(SOFTBIT_SRAM_CELL) -orient R90 \
    -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid softbit_sram -layer Metal5 -width 4.42 -spacing 4.42 -pitch 17.68 -offset 8.355 \
    -number_of_straps 16 -starts_with POWER
  add_pdn_stripe -grid softbit_sram -layer Metal5 -width 4.42 -spacing 4.42 -pitch 17.68 -offset 403.095 \
    -number_of_straps 16 -starts_with GROUND
} else {
  # soft-bit srams: Metal5 stripes across their Metal4 supply pins
  define_pdn_grid -name softbit_sram -macro -cells $::env(SOFTBIT_SRAM_CELL) \
    -voltage_domains CORE
  add_pdn_stripe -grid softbit_sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 6.0
}
add_pdn_connect -grid softbit_sram -layers {Metal4 Metal5}
add_pdn_connect -grid softbit_sram -layers {Metal5 TopMetal1}

# partitions: their TopMetal1 supply pins joined from TopMetal2
define_pdn_grid -name partition -macro -cells $::env(PARTITION_CELL) \
  -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
