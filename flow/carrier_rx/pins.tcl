# every signal pin and the clock sit in the inner 150 um of the south (spine) edge,
# west to east in data-flow order: samples in, configuration, symbol stream out,
# status, then clock, reset and scan next to the logic column that carries their trunks
set pin_order {
  smp_valid smp_index smp_symbol smp_slot smp_frame smp_invalid smp_i smp_q
  cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata
  sym_req sym_grant sym_valid sym_last sym_data
  sts_idle sts_done sts_refused sts_drop sts_overrun
  core_rst_n scan_en core_clk scan_in scan_out
}
set window 150.0
set slot_pitch 1.44

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]

# bits of each port in ascending order
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base - bit
  if {$bit eq ""} { set bit 0 }
  dict lappend ports $base [list $bit $name]
}
set ordered {}
foreach base $pin_order {
  if {![dict exists $ports $base]} {
    utl::error FLW 10 "port $base of the pin order is not in the design"
  }
  foreach entry [lsort -integer -index 0 [dict get $ports $base]] {
    lappend ordered [lindex $entry 1]
  }
  dict unset ports $base
}
if {[dict size $ports] > 0} {
  utl::error FLW 11 "ports without a place in the pin order: [dict keys $ports]"
}

# pairs of pins share a slot, one on Metal2 and one on Metal4 a track to the east
set slots [expr {([llength $ordered] + 1) / 2}]
set span [expr {$slots * $slot_pitch}]
if {$span > $window - 4.0} {
  utl::error FLW 12 "[llength $ordered] pins need $span um, more than the window"
}
set start [expr {$die_width - $window + ($window - $span) / 2.0}]
set start [expr {round($start / 0.48) * 0.48}]

set index 0
foreach name $ordered {
  set slot [expr {$index / 2}]
  if {$index % 2 == 0} {
    set layer Metal2
    set x [expr {$start + $slot * $slot_pitch}]
  } else {
    set layer Metal4
    set x [expr {$start + $slot * $slot_pitch + 0.48}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x 0.48] -pin_size {0.24 0.96} -force_to_die_boundary
  incr index
}
puts "placed [llength $ordered] pins from x = $start to [expr {$start + $span}] um on the south edge"
