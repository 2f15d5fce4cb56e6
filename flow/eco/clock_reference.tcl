# clock arrival at every register at the slow and fast corners, late and early with the derates, as the
# resize stage reads them
read_db $::env(ECO_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF_DIR)/carrier_rx_$corner.spef }

set channel [open $::env(ECO_ARRIVALS) w]
foreach pin [all_registers -clock_pins] {
  puts $channel "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
close $channel
