read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]

set source [open $::env(HANDOFF_SDC_IN)]
set lines [split [read $source] "\n"]
close $source

# mean clock arrival over the rising-edge registers, as the port budgets count it, for both edges,
# early and late; macros and clock gates are no sinks of the tree
set macros [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      dict set macros [$master getName] 1
    }
  }
}
proc mean_arrivals {name} {
  set clock [get_clocks $name]
  set edges [dict create rise [sta::time_sta_ui [lindex [$clock waveform] 0]] fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
  set sums [dict create]
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[dict exists $::macros [get_property $cell ref_name]]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    with_output_to_variable text {report_arrival -digits 6 $pin}
    foreach {edge mark} {rise ^ fall v} {
      set head "($name $mark) "
      set at [string first $head $text]
      set times [regexp -inline -all -- {-?[0-9][0-9.]*:-?[0-9][0-9.]*} [lindex [split [string range $text $at end] "\n"] 0]]
      if {$at < 0 || [llength $times] != 1} {
        error "no single $edge arrival of $name at [get_full_name $pin]"
      }
      foreach side {early late} time [split [lindex $times 0] :] {
        set sum [expr {[dict exists $sums "$edge $side"] ? [dict get $sums "$edge $side"] : 0.0}]
        dict set sums "$edge $side" [expr {$sum + $time - [dict get $edges $edge]}]
      }
    }
    incr count
  }
  if {$count == 0} {
    error "$name reaches no register"
  }
  set means [dict map {key sum} $sums {expr {$sum / $count}}]

  # the midpoint of the rising edge must agree with the helper that the constraints themselves use,
  # which here also counts the SRAM clock pins, a few among thousands
  set helper [mean_clock_arrival $name]
  set middle [expr {([dict get $means "rise early"] + [dict get $means "rise late"]) / 2}]
  if {abs($helper - $middle) > 0.005} {
    error "mean arrival of $name: $middle ns here, $helper ns by mean_clock_arrival"
  }
  puts "arrival $name [join [lmap {key mean} $means {format "%s %.3f" $key $mean}] {, }], registers $count"
  return $means
}

set arrivals [dict create]
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable name]} {
    dict set arrivals $variable [list $name [mean_arrivals $name]]
  }
}

set corner $::env(HANDOFF_CORNER)
set out [list "# $::env(HANDOFF_MODE) constraints of $::env(HANDOFF_LEVEL) at the $corner corner, from $::env(HANDOFF_SDC_IN)," \
  "# with each clock's mean arrival at the registers, early and late, written as a number" ""]
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "the constraints source $file, which the hand-off views do not hold"
    }
    lappend out "# the port delays below count the clock tree's own latency" {set_propagated_clock [all_clocks]}
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable name]} {
    lassign [dict get $arrivals $variable] name means
    lappend out "# mean arrival of $name at its registers after the port, early and late: rising edge" \
      "# [format %.3f [dict get $means {rise early}]] and [format %.3f [dict get $means {rise late}]] ns, falling edge [format %.3f [dict get $means {fall early}]] and [format %.3f [dict get $means {fall late}]] ns"
    continue
  }
  if {[regexp {\{\*\}\$(\w+)} $line -> variable] && [dict exists $arrivals $variable]} {
    lassign [dict get $arrivals $variable] name means
    if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
      error "an arrival outside a port delay: $line"
    }
    if {[regexp -all {\s-(max|min)\s} $line] != 1 || ![regexp {\s-(max|min)\s+(-?[0-9.]+)\s} $line -> side budget]} {
      error "no single -max or -min budget: $line"
    }
    # a maximum delay counts from the late arrival and a minimum one from the early, inputs and
    # outputs alike, as the timer does with the reference register of the committed constraints
    set edge [expr {[regexp {\s-clock_fall\s} $line] ? "fall" : "rise"}]
    set arrival [dict get $means "$edge [expr {$side eq "max" ? "late" : "early"}]"]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    set line [regsub {(\s-(max|min)\s+)-?[0-9.]+(\s)} [string map [list "{*}\$$variable" "-clock $name"] $line] "\\1[format %.3f $delay]\\3"]
  }
  if {![regexp {^\s*#} $line] && [regexp {at_mean_arrival|mean_clock_arrival|::clock_arrival|\msource\M} $line]} {
    error "left unresolved: $line"
  }
  lappend out $line
}

set file [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $file [join $out "\n"]
close $file
