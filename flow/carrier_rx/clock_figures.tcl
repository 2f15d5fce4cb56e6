proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match RM_* $master] || [string match *lgcp* $master]} continue
    lappend pins $pin
  }
  return $pins
}

proc sram_clock_pins {} {
  lmap cell [get_cells -filter "ref_name =~ RM_*" *] { get_pins -of_objects $cell -filter "lib_pin_name == A_CLK" }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# insertion and spread over register clock pins, the srams apart
proc report_clock_figures {} {
  set registers [register_clock_pins]
  foreach corner {slow fast} {
    set times [lsort -real [lmap pin $registers { clock_arrival $pin $corner }]]
    set average [mean $times]
    puts [format "clock %s: %d register pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $corner [llength $times] [lindex $times 0] [lindex $times end] $average [expr {[lindex $times end] - [lindex $times 0]}]]
    foreach pin [sram_clock_pins] {
      set time [clock_arrival $pin $corner]
      puts [format "clock %s: %s %.3f ns, %+.3f ns from the mean" $corner [get_full_name $pin] $time [expr {$time - $average}]]
    }
  }
}
