read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# arrivals are read at the corner without the OCV derates, which belong to the timing checks
unset_timing_derate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set out [open $::env(CLOCK_OUT) w]
set block [ord::get_db_block]

# clock network from the port: buffers and the largest fanout
set root [[$block findBTerm core_clk] getNet]
set queue [list $root]
set seen [dict create $root 1]
set buffers 0
set largest 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master] &&
        ![string match sg13g2_slgcp* $master] && ![string match sg13g2_mux2* $master]} continue
    if {![string match sg13g2_slgcp* $master] && ![string match sg13g2_mux2* $master]} {
      incr buffers
    }
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  if {$sinks > $largest} {
    set largest $sinks
  }
}
puts $out "tree $buffers $largest"

# sinks: registers, SRAM clock pins and partition clock pins
# a two-port SRAM is listed with both its clock pins, so each pin's own clocks decide
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set master [get_property [get_property $pin instance] ref_name]
  # a partition's view times its clock pin like a register's; its pin is listed below instead
  if {$master eq "carrier_rx"} continue
  set kind [expr {[string match RM_IHPSG13* $master] ? "sram" : "register"}]
  puts $out "$kind [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "carrier_rx"} continue
  set pin [get_pins [$inst getName]/core_clk]
  puts $out "partition [get_full_name $pin] [get_property $pin arrival_max_rise]"
}

# spare flops with their clock on a tie-low cell are off the tree; one that a metal change clocks is
# listed as a register above
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      puts $out "spare [$inst getName]/CLK"
    }
  }
}
close $out
