proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# register clock pins of one clock, without srams, partitions and clock gates
proc register_clock_pins {clock {pattern *}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_property $pin instance]
    set master [get_property $instance ref_name]
    if {[string match RM_* $master] || $master eq "carrier_rx" || [string match *lgcp* $master]} continue
    if {![string match $pattern [get_full_name $instance]]} continue
    lappend pins $pin
  }
  return $pins
}

proc partition_clock_pins {} {
  lmap cell [get_cells -filter "ref_name == carrier_rx" *] { get_pins [get_full_name $cell]/core_clk }
}

# each sram port with the clock that drives it
proc sram_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ RM_*" *] {
    lappend pins [list [get_pins [get_full_name $cell]/A_CLK] core_clk] [list [get_pins [get_full_name $cell]/B_CLK] dec_clk]
  }
  return $pins
}

proc report_spread {label pins clock corner} {
  set times [lsort -real [lmap pin $pins { clock_arrival $pin $clock $corner }]]
  if {[llength $times] == 0} {
    puts "clock $corner $label: no pins"
    return ""
  }
  set average [mean $times]
  puts [format "clock %s %s: %d pins, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $corner $label \
    [llength $times] [lindex $times 0] [lindex $times end] $average [expr {[lindex $times end] - [lindex $times 0]}]]
  return $average
}

# registers of each clock, the bridge's two halves, partitions and srams
proc report_clock_figures {} {
  foreach corner {slow fast} {
    foreach clock {core_clk axi_clk dfe_clk dec_clk} {
      set mean($clock) [report_spread "$clock registers" [register_clock_pins $clock] $clock $corner]
    }
    set core_bridge [report_spread "core_clk at u_axi_bridge" [register_clock_pins core_clk u_axi_bridge*] core_clk $corner]
    set axi_bridge [report_spread "axi_clk at u_axi_bridge" [register_clock_pins axi_clk u_axi_bridge*] axi_clk $corner]
    if {$core_bridge ne "" && $axi_bridge ne ""} {
      puts [format "clock %s bridge: axi_clk %+.3f ns from core_clk" $corner [expr {$axi_bridge - $core_bridge}]]
    }
    foreach pin [partition_clock_pins] {
      set time [clock_arrival $pin core_clk $corner]
      puts [format "clock %s partition %s %.3f ns, %+.3f ns from the core_clk registers' mean" $corner \
        [get_full_name $pin] $time [expr {$time - $mean(core_clk)}]]
    }
    foreach item [sram_clock_pins] {
      lassign $item pin clock
      set time [clock_arrival $pin $clock $corner]
      if {$time eq ""} continue
      puts [format "clock %s sram %s %.3f ns, %+.3f ns from the %s registers' mean" $corner \
        [get_full_name $pin] $time [expr {$time - $mean($clock)}] $clock]
    }
  }
}
