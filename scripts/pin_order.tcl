read_db $::env(PIN_DB)
foreach lib $::env(PIN_LIBS) {
  read_liberty $lib
}

# every port of the database with its shapes, in microns
if {[info exists ::env(PIN_LIST)]} {
  set out [open $::env(PIN_LIST) w]
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  puts $out "die [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]"
  foreach bterm [$block getBTerms] {
    puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        puts $out "shape $layer [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]"
      }
    }
  }
  puts $out "ports [llength [$block getBTerms]]"
  close $out
}

# the mode's constraints as the timer holds them, one command a port; before the clock tree the
# port delays count from the clock's edge, so they are the budgets as written
read_sdc $::env(PIN_SDC)
write_sdc $::env(PIN_SDC_OUT)
