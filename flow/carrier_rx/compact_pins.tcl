# every signal pin and the clock sit in the inner 150 um of the east edge, the one facing the top's
# centre column, south to north in data-flow order from the channel corner: samples in,
# configuration, symbol stream out, status, then clock, reset and scan
set pin_order {
  smp_valid smp_index smp_symbol smp_slot smp_frame smp_invalid smp_i smp_q
  cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata
  sym_req sym_grant sym_valid sym_last sym_data
  sts_idle sts_done sts_refused sts_drop sts_overrun
  core_rst_n scan_en core_clk scan_in scan_out
}
set window 150.0
set track 0.42
set slot_pitch [expr {3 * $track}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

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

# pairs of pins share a slot, one on Metal3 and one on Metal5 a track to the north, all on the
# horizontal tracks so that the mirrored copies' pins stay on them too
set slots [expr {([llength $ordered] + 1) / 2}]
set span [expr {$slots * $slot_pitch}]
if {$span > $window - 4.0} {
  utl::error FLW 12 "[llength $ordered] pins need $span um, more than the window"
}
set start [expr {($window - $span) / 2.0}]
set start [expr {round($start / $track) * $track}]

set index 0
foreach name $ordered {
  set slot [expr {$index / 2}]
  if {$index % 2 == 0} {
    set layer Metal3
    set y [expr {$start + $slot * $slot_pitch}]
  } else {
    set layer Metal5
    set y [expr {$start + $slot * $slot_pitch + $track}]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.48}] $y] -pin_size {0.96 0.24} \
    -force_to_die_boundary
  incr index
}
puts "placed [llength $ordered] pins from y = $start to [expr {$start + $span}] um on the east edge"
