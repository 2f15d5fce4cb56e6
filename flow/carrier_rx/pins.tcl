# every signal pin and the clock sit in the inner 150 um of the edge that faces the top's logic, in
# data-flow order: samples in, configuration, symbol stream out, status, then clock, reset and scan.
# In release 1.0 that is the south (spine) edge, west to east; in the compact outline the east edge,
# south to north from the channel corner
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

set compact [expr {[info exists ::env(LAYOUT_OUTLINE)] && $::env(LAYOUT_OUTLINE) eq "compact"}]

# pairs of pins share a slot, one on Metal2 and one on Metal4 a track to the east; in the compact
# outline one on Metal3 and one on Metal5 a track to the north, all on the horizontal tracks so that
# the mirrored copies' pins stay on them too
if {$compact} {
  set track 0.42
  set slot_pitch [expr {3 * $track}]
}
set slots [expr {([llength $ordered] + 1) / 2}]
set span [expr {$slots * $slot_pitch}]
if {$span > $window - 4.0} {
  utl::error FLW 12 "[llength $ordered] pins need $span um, more than the window"
}
if {$compact} {
  set start [expr {($window - $span) / 2.0}]
  set start [expr {round($start / $track) * $track}]
} else {
  set start [expr {$die_width - $window + ($window - $span) / 2.0}]
  set start [expr {round($start / 0.48) * 0.48}]
}

set index 0
foreach name $ordered {
  set slot [expr {$index / 2}]
  set offset [expr {$start + $slot * $slot_pitch}]
  if {$compact} {
    set layer [expr {$index % 2 == 0 ? "Metal3" : "Metal5"}]
    set y [expr {$index % 2 == 0 ? $offset : $offset + $track}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.48}] $y] -pin_size {0.96 0.24} \
      -force_to_die_boundary
  } else {
    set layer [expr {$index % 2 == 0 ? "Metal2" : "Metal4"}]
    set x [expr {$index % 2 == 0 ? $offset : $offset + 0.48}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.48] -pin_size {0.24 0.96} -force_to_die_boundary
  }
  incr index
}
puts "placed [llength $ordered] pins from [expr {$compact ? "y" : "x"}] = $start to [expr {$start + $span}] um on the [expr {$compact ? "east" : "south"}] edge"
