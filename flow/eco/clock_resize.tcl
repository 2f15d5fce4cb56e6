read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
set work $::env(ECO_WORK)
file mkdir $work

set sizes $::env(RESIZE_SIZES)
set clock_slew $::env(RESIZE_CLOCK_SLEW)
set window $::env(RESIZE_WINDOW)
set hold_floor $::env(RESIZE_HOLD_FLOOR)
set setup_floor $::env(RESIZE_SETUP_FLOOR)

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} { return [$iterm getNet] }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc tree_below {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net level]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} continue
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      dict set found [$inst getName] [expr {$level + 1}]
      lappend queue $next [expr {$level + 1}]
    }
  }
  return $found
}

# main tree: the buffers below the entry clock gate
set root NULL
set tree {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set below [tree_below [output_net $inst]]
  if {[dict size $below] > [dict size $tree]} {
    set tree $below
    set root $inst
  }
}
if {$root eq "NULL"} { error "clock resize: no clock gate with a tree below it" }

# leaves, their sinks and the sinks' registers behind clock gates and their own trees
set leaves {}
set sram_leaves {}
dict for {name level} $tree {
  set inst [$block findInst $name]
  set net [output_net $inst]
  set sinks {}
  set branch 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $tree [$load getName]]} { set branch 1 }
    if {[[$load getMaster] isBlock]} { set macro 1 }
    lappend sinks [$load getName]
  }
  if {$branch} continue
  if {$macro} {
    lappend sram_leaves $name
    continue
  }
  dict set leaves $name $sinks
}
set upper [expr {[dict size $tree] - [dict size $leaves] - [llength $sram_leaves]}]
puts "clock resize: entry gate [$root getName], [dict size $tree] tree cells, $upper upper, [dict size $leaves] leaves, [llength $sram_leaves] leaves to SRAM clock pins kept"

proc size_index {master} {
  return [lsearch -exact $::sizes $master]
}

set candidates {}
set original {}
foreach name [dict keys $leaves] {
  set master [[[$block findInst $name] getMaster] getName]
  dict set original $name $master
  if {[size_index $master] > 0} { lappend candidates $name }
}
puts "clock resize: [llength $candidates] leaves above the smallest size"

# timing: the three corners, and typical again with the spare-flop load on every candidate's net
set spare_nets [open $work/spare_nets.txt w]
foreach name $candidates { puts $spare_nets [[output_net [$block findInst $name]] getName] }
close $spare_nets
exec python3 [file dirname [info script]]/spare_load_spef.py $::env(ECO_SPEF_DIR)/carrier_rx_typ.spef \
  $work/spare_nets.txt $work/carrier_rx_spare.spef --cap $::env(RESIZE_SPARE_LOAD) >@ stdout

define_corners slow fast typ spare
foreach corner {slow fast typ} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
foreach lib $::env(TYP_LIB_FILES) { read_liberty -corner spare $lib }

# split windows: the port budgets count from the register nearest the mean arrival, which moves with the
# resizes, so the committed constraints are read with the tree built, as sign-off reads them, and read
# again as the mean moves
set split [info exists ::env(RESIZE_CONSTRAINTS)]
foreach corner {slow fast typ} { read_spef -corner $corner $::env(ECO_SPEF_DIR)/carrier_rx_$corner.spef }
read_spef -corner spare $work/carrier_rx_spare.spef
if {$split} {
  set ::clock_tree_built 1
  read_sdc $::env(RESIZE_CONSTRAINTS)
} else {
  read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LAYERS)
# the scan enable is a constant in both modes of sign-off, but free in the flow's constraints
set_false_path -from [get_ports scan_en]

# registers on port paths, functional mode: reached from the inputs given, or reaching an output
proc inputs_but {skipped} {
  set pins {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} { lappend pins $port }
  }
  return $pins
}
proc port_path_registers {pins} {
  set registers {}
  foreach pin [get_fanout -from $pins -endpoints_only] {
    dict set registers [get_full_name [get_property $pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set registers [get_full_name [get_property $pin instance]] 1
  }
  return $registers
}
set port_registers [port_path_registers [inputs_but {core_clk scan_clk scan_en}]]

# register clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_property $pin instance]] [get_full_name $pin]
}
set port_count 0
dict for {register _} $port_registers {
  if {[dict exists $clock_pins $register]} { incr port_count }
}
puts "clock resize: [dict size $clock_pins] registers, $port_count on port paths"

# the window of each register on a port path: one for all, or with split windows one for the registers on
# data ports and a wider one for those that the reset alone reaches
set window_of {}
if {!$split} {
  dict for {register _} $port_registers {
    if {[dict exists $clock_pins $register]} { dict set window_of $register $window }
  }
} else {
  set reset_window $::env(RESIZE_RESET_WINDOW)
  set data_pins [inputs_but {core_clk scan_clk scan_en core_rst_n}]
  set data_registers [port_path_registers $data_pins]
  set reset_registers {}
  set reset_pins {}
  foreach pin [get_fanout -from [get_ports core_rst_n] -endpoints_only] {
    if {[get_property $pin lib_pin_name] eq "RESET_B"} { lappend reset_pins $pin }
    set register [get_full_name [get_property $pin instance]]
    if {![dict exists $data_registers $register]} { dict set reset_registers $register 1 }
  }
  foreach {name registers limit} [list data $data_registers $window reset $reset_registers $reset_window] {
    set channel [open $work/${name}_registers.txt w]
    set count 0
    dict for {register _} $registers {
      if {![dict exists $clock_pins $register]} continue
      dict set window_of $register $limit
      puts $channel [dict get $clock_pins $register]
      incr count
    }
    close $channel
    puts "clock resize: $count registers on $name ports, window [format %.3f $limit] ns"
  }
}

# arrivals, slacks and power before
proc arrivals {} {
  return [arrivals_of [dict keys $::clock_pins]]
}
proc arrivals_of {registers} {
  set result {}
  foreach register $registers {
    set pin [get_pins [dict get $::clock_pins $register]]
    dict set result $register [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $result
}
proc group_power {name} {
  set corner [sta::find_corner typ]
  set total [lindex [sta::instance_power [get_cells $name] $corner] 3]
  foreach sink [dict get $::leaves $name] {
    set total [expr {$total + [lindex [sta::instance_power [get_cells $sink] $corner] 3]}]
  }
  return $total
}
set arrival_before [arrivals]
if {$split} {
  # the windows count from release 1.3's arrivals, the skew cap from the own clock check's measure of the
  # start, which is slow and without derates on the final extraction, moved by the stage's own shifts
  set start_arrival $arrival_before
  set arrival_before {}
  set pin_register {}
  dict for {register pin} $clock_pins { dict set pin_register $pin $register }
  set channel [open $::env(RESIZE_REFERENCE)]
  while {[gets $channel line] >= 0} {
    lassign $line pin late early
    if {[dict exists $pin_register $pin]} { dict set arrival_before [dict get $pin_register $pin] [list $late $early] }
  }
  close $channel
  set skew_base {}
  set channel [open $::env(RESIZE_SKEW_BASE)]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "register"} continue
    set pin [lindex $line 1]
    if {![dict exists $pin_register $pin]} { error "clock resize: $pin of the clock check is no register here" }
    dict set skew_base [dict get $pin_register $pin] [lindex $line 2]
  }
  close $channel
  dict for {register _} $window_of {
    if {![dict exists $arrival_before $register]} { error "clock resize: no reference arrival for $register" }
  }
  set late_derate $::env(RESIZE_LATE_DERATE)
  set early_derate $::env(RESIZE_EARLY_DERATE)
}
set design_before [lindex [sta::design_power [sta::find_corner typ]] 3]
set power_before {}
foreach name $candidates { dict set power_before $name [group_power $name] }
set worst_setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "clock resize: before, worst setup [format %.3f $worst_setup_before] ns, hold [format %.3f $worst_hold_before] ns"

proc resize {name master} {
  set inst [$::block findInst $name]
  if {[[$inst getMaster] getName] eq $master} return
  $inst swapMaster [$::db findMaster $master]
}

# violations of one report of report_check_types, as pins
proc violators {args} {
  set file $::work/violators.rpt
  report_check_types {*}$args -violators -digits 4 > $file
  set pins {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      lappend pins [list $pin $limit]
    }
  }
  close $channel
  return $pins
}

# the slew at every leaf's loads at typical with the spare flop's load on the leaf
proc spare_headroom {} {
  set worst {0 none}
  dict for {name _} $::leaves {
    foreach iterm [[output_net [$::block findInst $name]] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      sta::redirect_string_begin
      report_slews -corner spare -digits 4 [get_pins $pin]
      set text [sta::redirect_string_end]
      foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        if {[string is double -strict $value] && $value > [lindex $worst 0]} { set worst [list $value $pin] }
      }
    }
  }
  return $worst
}

# checks shared by the choice of sizes and the routed layout
proc revert {name reason} {
  if {![dict exists $::size $name]} return
  resize $name [dict get $::original $name]
  dict unset ::size $name
  dict set ::reverted $name $reason
}
proc window_fault {} {
  set arrival_now [arrivals_of $::port_list]
  foreach register $::port_list {
    set limit [dict get $::window_of $register]
    lassign [dict get $::arrival_before $register] late early
    lassign [dict get $arrival_now $register] late_now early_now
    if {abs($late_now - $late) > $limit || abs($early_now - $early) > $limit} { return 1 }
  }
  return 0
}

# split windows: the clock check's spread and latest register, and the mean's shift at slow and fast, from
# the arrivals without the derates
proc clock_figures {} {
  set arrival_now [arrivals_of [dict keys $::skew_base]]
  set earliest 1e9
  set latest -1e9
  set late_sum 0.0
  set early_sum 0.0
  dict for {register base} $::skew_base {
    lassign [dict get $::start_arrival $register] late early
    lassign [dict get $arrival_now $register] late_now early_now
    set late_shift [expr {($late_now - $late) / $::late_derate}]
    set arrival [expr {$base + $late_shift}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    set late_sum [expr {$late_sum + $late_shift}]
    set early_sum [expr {$early_sum + ($early_now - $early) / $::early_derate}]
  }
  set count [dict size $::skew_base]
  return [list $earliest $latest [expr {$late_sum / $count}] [expr {$early_sum / $count}]]
}
proc clock_fault {} {
  lassign [clock_figures] earliest latest slow fast
  if {$latest > $::latest_cap || $latest - $earliest > $::spread_cap} { return skew }
  if {abs($slow) > $::mean_limit || abs($fast) > $::mean_limit} { return mean }
  return ""
}

# the committed constraints read again: the port budgets then count from the register now nearest the mean
proc port_slacks {} {
  set removal [find_timing_paths -path_delay min -corner fast -from [get_ports core_rst_n] -to $::reset_pins]
  set removal_slack [get_property [lindex $removal 0] slack]
  set port_slack 1e9
  foreach path [concat [find_timing_paths -path_delay min -corner fast -from $::data_pins] \
    [find_timing_paths -path_delay min -corner fast -from [get_ports core_rst_n]] \
    [find_timing_paths -path_delay min -corner fast -to [all_outputs]]] {
    set port_slack [expr {min($port_slack, [get_property $path slack])}]
  }
  return [list $removal_slack $port_slack]
}
proc read_constraints {label} {
  read_sdc $::env(RESIZE_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  if {$::clock_slew_set} { set_max_transition $::clock_slew -clock_path [get_clocks core_clk] }
  lassign [clock_figures] earliest latest slow fast
  set ::read_shift [list $slow $fast]
  if {$label eq ""} return
  lassign [port_slacks] removal port
  puts "clock resize: constraints read $label, reference [get_full_name [lindex $::outside 3]],\
    mean [format %.4f [mean_clock_arrival core_clk slow]] ns at slow and [format %.4f [mean_clock_arrival core_clk fast]] ns\
    at fast (shift [format %+.4f $slow] and [format %+.4f $fast] ns), worst removal [format %.4f $removal] ns and\
    port-path hold [format %.4f $port] ns at fast, clock check [format %.3f $earliest] to [format %.3f $latest] ns"
}
proc reference_drifted {} {
  lassign [clock_figures] earliest latest slow fast
  lassign $::read_shift read_slow read_fast
  return [expr {abs($slow - $read_slow) > $::reread_shift || abs($fast - $read_fast) > $::reread_shift}]
}
proc low_ends {delay floor} {
  set result {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    dict set result [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $result
}
proc floor_fault {delay floor} {
  dict for {pin slack} [low_ends $delay $floor] {
    if {![dict exists $::low_before $delay $pin] || $slack < [dict get $::low_before $delay $pin] - 0.0005} { return 1 }
  }
  return 0
}
proc trial_fault {name} {
  if {[group_power $name] >= [dict get $::power_before $name]} { return power }
  if {[window_fault]} { return window }
  if {$::split} {
    set fault [clock_fault]
    if {$fault ne ""} { return $fault }
  }
  if {[floor_fault min $::hold_floor]} { return hold }
  if {[floor_fault max $::setup_floor]} { return setup }
  return ""
}
set port_list [dict keys $window_of]
set list [open $work/port_registers.txt w]
foreach register $port_list { puts $list [dict get $clock_pins $register] }
close $list
set clock_slew_set 0
if {$split} {
  set reread_shift $::env(RESIZE_REREAD_SHIFT)
  set mean_bound 1e9
  set mean_limit 1e9
  set latest_cap 1e9
  set spread_cap 1e9
  read_constraints "at the start"
  lassign [port_slacks] removal port
  set mean_bound [expr {min($removal, $port) - $hold_floor}]
  set mean_limit [expr {$mean_bound - $::env(RESIZE_MEAN_MARGIN)}]
  puts "clock resize: the mean may move by [format %.4f $mean_bound] ns at slow and fast, by\
    [format %.4f $mean_limit] ns before routing"
  lassign [spare_headroom] slew pin
  puts "clock resize: worst leaf load slew of the start at typical with the spare flop's load, [format %.1f [expr {$slew * 1000}]] ps at $pin"

  # the room in each set after the start's shifts, and the clock check's figures of the start
  foreach name {data reset} limit [list $window $reset_window] {
    set worst 0.0
    set count 0
    dict for {register own} $window_of {
      if {$own != $limit} continue
      lassign [dict get $arrival_before $register] late early
      lassign [dict get $start_arrival $register] late_now early_now
      set worst [expr {max($worst, abs($late_now - $late), abs($early_now - $early))}]
      incr count
    }
    puts "clock resize: $name set, $count registers, worst shift from the reference [format %.4f $worst] ns,\
      room [format %.4f [expr {$limit - $worst}]] ns"
  }
  # skew must not grow: the caps are the start's figures, which must be those of the clock check
  lassign [clock_figures] earliest latest
  set latest_cap $latest
  set spread_cap [expr {$latest - $earliest}]
  if {abs($latest_cap - $::env(RESIZE_LATEST)) > 0.0005 || abs($spread_cap - $::env(RESIZE_SPREAD)) > 0.0005} {
    error "clock resize: the clock check of the start gives [format %.4f $latest_cap] and [format %.4f $spread_cap] ns,\
      not $::env(RESIZE_LATEST) and $::env(RESIZE_SPREAD) ns"
  }
  set direct_min 1e9
  set direct_max -1e9
  dict for {register _} $skew_base {
    set late [expr {[lindex [dict get $start_arrival $register] 0] / $late_derate}]
    set direct_min [expr {min($direct_min, $late)}]
    set direct_max [expr {max($direct_max, $late)}]
  }
  puts "clock resize: clock check of the start [format %.4f $earliest] to [format %.4f $latest] ns, spread\
    [format %.4f [expr {$latest - $earliest}]] ns, the caps;\
    the stage's own extraction without derates gives [format %.4f $direct_min] to [format %.4f $direct_max] ns"

  # removal checks among the minimum-delay endpoints
  set ends 0
  set removals 0
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    incr ends
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "RESET_B"} { incr removals }
  }
  puts "clock resize: $ends minimum-delay endpoints, $removals of them removal checks at reset pins"
}
set low_before [dict create min [low_ends min $hold_floor] max [low_ends max $setup_floor]]
puts "clock resize: [dict size [dict get $low_before min]] endpoints under the hold floor,\
  [dict size [dict get $low_before max]] under the setup floor"

# the sizes are chosen once; a later session takes them from the plan, less the resizes that the routed
# check took back
set plan_file $work/plan.txt
set back_file $work/taken_back.txt
set taken_back {}
if {[file exists $back_file]} {
  set channel [open $back_file]
  while {[gets $channel line] >= 0} { dict set taken_back [lindex $line 0] [lrange $line 1 end] }
  close $channel
}
set reverted {}
set kept {}
if {![file exists $plan_file]} {
  # the leaf whose pins or net a pin belongs to
  set pin_leaf {}
  foreach name $candidates {
    foreach iterm [[output_net [$block findInst $name]] getITerms] {
      dict set pin_leaf "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
    }
    dict set pin_leaf "$name/A" $name
  }

  # sizes: every candidate from the smallest up, one size a round, until the limits hold
  set_max_transition $clock_slew -clock_path [get_clocks core_clk]
  set clock_slew_set 1
  set size {}
  foreach name $candidates {
    dict set size $name 0
    resize $name [lindex $sizes 0]
  }
  set kept {}
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    set grow {}
    # Liberty's and the SDC's limits at every corner; rows at the clock-slew limit belong to the spare corner
    foreach corner {slow fast typ} {
      foreach row [violators -max_slew -max_capacitance -max_fanout -corner $corner] {
        lassign $row pin limit
        if {abs($limit - $clock_slew) < 1e-6} continue
        if {[dict exists $pin_leaf $pin]} { dict set grow [dict get $pin_leaf $pin] limits }
      }
    }
    foreach row [violators -max_slew -corner spare] {
      lassign $row pin limit
      if {[dict exists $pin_leaf $pin]} { dict set grow [dict get $pin_leaf $pin] spare }
    }
    if {![dict size $grow]} break
    dict for {name reason} $grow {
      if {![dict exists $size $name]} continue
      set next [expr {[dict get $size $name] + 1}]
      if {$next >= [size_index [dict get $original $name]]} {
        resize $name [dict get $original $name]
        dict unset size $name
        dict set kept $name $reason
        set candidates [lsearch -all -inline -not -exact $candidates $name]
      } else {
        dict set size $name $next
        resize $name [lindex $sizes $next]
      }
    }
    puts "clock resize: limits round $round, [dict size $grow] leaves grown"
  }

  # one leaf at a time, from the largest power of a leaf with its sinks: the smallest size that the limits
  # allow and that keeps the port-register window, the hold and setup floors and a lower power of the group
  set smallest $size
  dict for {name _} $smallest { resize $name [dict get $original $name] }
  set size {}
  set reverted {}
  set order [lsort -real -decreasing -index 1 [lmap name [dict keys $smallest] { list $name [dict get $power_before $name] }]]
  foreach entry $order {
    set name [lindex $entry 0]
    set fault ""
    for {set index [dict get $smallest $name]} {$index < [size_index [dict get $original $name]]} {incr index} {
      resize $name [lindex $sizes $index]
      set fault [trial_fault $name]
      if {$fault eq ""} break
    }
    if {$fault eq "" && $split && [reference_drifted]} {
      read_constraints ""
      if {[floor_fault min $hold_floor]} {
        set fault "hold (reference)"
      } elseif {[floor_fault max $setup_floor]} {
        set fault "setup (reference)"
      }
      if {$fault ne ""} {
        resize $name [dict get $original $name]
        read_constraints ""
      }
    }
    if {$fault eq ""} {
      dict set size $name $index
    } else {
      resize $name [dict get $original $name]
      dict set reverted $name $fault
    }
  }
  puts "clock resize: [dict size $size] leaves resized one at a time, [dict size $reverted] kept"
  if {$split} {
    read_constraints "after the leaves"
    if {[floor_fault min $hold_floor] || [floor_fault max $setup_floor]} {
      error "clock resize: a floor is missed once the constraints are read again after the leaves"
    }
  }

  # upper levels, deepest first: the same trial, with every limit read again and the power of the whole
  # partition in place of the group's
  proc limit_rows {} {
    set rows {}
    foreach corner {slow fast typ} {
      foreach row [violators -max_slew -max_capacitance -max_fanout -corner $corner] {
        lassign $row pin limit
        if {abs($limit - $::clock_slew) < 1e-6} continue
        dict set rows "$corner $pin" 1
      }
    }
    foreach row [violators -max_slew -corner spare] {
      if {[dict exists $::pin_leaf [lindex $row 0]]} { dict set rows "spare [lindex $row 0]" 1 }
    }
    return $rows
  }
  proc design_power {} {
    return [lindex [sta::design_power [sta::find_corner typ]] 3]
  }
  set limit_before [limit_rows]
  set power_now [design_power]
  set uppers {}
  dict for {name level} $tree {
    if {[dict exists $leaves $name] || $name in $sram_leaves} continue
    set master [[[$block findInst $name] getMaster] getName]
    if {[size_index $master] <= 0} continue
    dict set original $name $master
    lappend uppers [list $name $level]
  }
  set upper_resized 0
  foreach entry [lsort -integer -decreasing -index 1 $uppers] {
    set name [lindex $entry 0]
    set fault ""
    for {set index 0} {$index < [size_index [dict get $original $name]]} {incr index} {
      resize $name [lindex $sizes $index]
      set fault ""
      dict for {row _} [limit_rows] {
        if {![dict exists $limit_before $row]} { set fault limits; break }
      }
      if {$fault eq ""} {
        set power [design_power]
        if {$power >= $power_now} { set fault power }
      }
      if {$fault eq "" && [window_fault]} { set fault window }
      if {$fault eq "" && $split} { set fault [clock_fault] }
      if {$fault eq "" && [floor_fault min $hold_floor]} { set fault hold }
      if {$fault eq "" && [floor_fault max $setup_floor]} { set fault setup }
      if {$fault eq "" && $split} {
        read_constraints "after $name"
        if {[floor_fault min $hold_floor]} {
          set fault "hold (reference)"
        } elseif {[floor_fault max $setup_floor]} {
          set fault "setup (reference)"
        }
        if {$fault ne ""} {
          resize $name [dict get $original $name]
          read_constraints ""
          break
        }
      }
      if {$fault eq ""} break
    }
    if {$fault eq ""} {
      dict set size $name $index
      set power_now $power
      incr upper_resized
    } else {
      resize $name [dict get $original $name]
      dict set reverted $name "$fault (upper)"
    }
  }
  puts "clock resize: [llength $uppers] upper buffers tried, $upper_resized resized"

  # antenna rule on the leaves' input nets with the smaller gates
  for {set round 0} {$round < 4} {incr round} {
    set antennas [check_antennas -report_file $work/antenna_$round.rpt]
    if {!$antennas} break
    set channel [open $work/antenna_$round.rpt]
    set nets {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*Net:?\s+(\S+)} $line -> net]} { dict set nets $net 1 }
    }
    close $channel
    if {![dict size $nets]} { error "clock resize: $antennas antenna violations, no net read from the report" }
    dict for {name _} $size {
      set inst [$block findInst $name]
      if {[dict exists $nets [[input_net $inst] getName]] || [dict exists $nets [[output_net $inst] getName]]} {
        revert $name antenna
      }
    }
  }
  if {$antennas} { error "clock resize: $antennas antenna violations left before routing" }

  # estimate
  set changes {}
  dict for {name index} $size {
    dict incr changes "[dict get $original $name] [lindex $sizes $index]"
  }
  set report [open $work/resize.rpt w]
  puts "clock resize: estimate, cells resized [dict size $size], cells added 0"
  lassign [spare_headroom] slew pin
  puts "clock resize: worst leaf load slew at typical with the spare flop's [format %.0f [expr {$::env(RESIZE_SPARE_LOAD) * 1000}]] fF, [format %.1f [expr {$slew * 1000}]] ps at $pin"
  dict for {change count} [lsort -stride 2 $changes] {
    puts "clock resize:   [lindex $change 0] to [lindex $change 1] $count"
  }
  dict for {name reason} $kept { puts $report "kept $name [dict get $original $name] $reason" }
  dict for {name reason} $reverted { puts $report "reverted $name [dict get $original $name] $reason" }
  set saved 0.0
  dict for {name index} $size {
    if {![dict exists $power_before $name]} {
      puts $report "resized $name [dict get $original $name] [lindex $sizes $index] upper"
      continue
    }
    set after [group_power $name]
    set before [dict get $power_before $name]
    set saved [expr {$saved + $before - $after}]
    puts $report "resized $name [dict get $original $name] [lindex $sizes $index]\
      [format %.3f [expr {$before * 1e6}]] [format %.3f [expr {$after * 1e6}]] uW"
  }
  close $report
  set reasons {}
  dict for {name reason} $reverted { dict incr reasons $reason }
  dict for {name reason} $kept { dict incr reasons "kept: $reason" }
  dict for {reason count} $reasons { puts "clock resize:   not resized, $reason: $count" }
  set design_after [lindex [sta::design_power [sta::find_corner typ]] 3]
  puts "clock resize: estimated saving [format %.3f [expr {($design_before - $design_after) * 1e3}]] mW of\
    [format %.3f [expr {$design_before * 1e3}]] mW at typical, the whole partition at the timer's default activity"
  puts "clock resize: estimated saving [format %.3f [expr {$saved * 1e3}]] mW at typical, resized leaves with their sinks"
  set arrival_after [arrivals]
  set late_min 1e9
  set late_max 0
  dict for {register pair} $arrival_after {
    set late [lindex $pair 0]
    if {![string is double -strict $late] || abs($late) > 1e3} continue
    set late_min [expr {min($late_min, $late)}]
    set late_max [expr {max($late_max, $late)}]
  }
  puts "clock resize: insertion [format %.3f $late_min] to [format %.3f $late_max] ns, worst setup\
    [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
  set channel [open $plan_file w]
  dict for {name index} $size { puts $channel "$name [dict get $original $name] [lindex $sizes $index]" }
  close $channel
} else {
  set size {}
  set channel [open $plan_file]
  while {[gets $channel line] >= 0} {
    lassign $line name master target
    dict set original $name $master
    if {[dict exists $taken_back $name]} {
      dict set reverted $name [dict get $taken_back $name]
      continue
    }
    dict set size $name [size_index $target]
    resize $name $target
  }
  close $channel
  puts "clock resize: plan read again, [dict size $size] resized, [dict size $taken_back] taken back after routing"
}

# layout: every cell stays where it stood; the nets of the resized cells are routed again
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# a register's clock path: the nets from its clock pin up to the entry gate
proc path_nets {register} {
  set nets {}
  set pin_name [lindex [split [dict get $::clock_pins $register] /] end]
  set net [[[$::block findInst $register] findITerm $pin_name] getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || $driver eq $::root} break
    if {![is_tree_cell $driver] && ![string match sg13g2_slgcp* [[$driver getMaster] getName]]} break
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
    }
  }
  return $nets
}

# the resized cells' nets routed anew, every other wire as it was
global_route -start_incremental
set rerouted {}
dict for {name _} $size {
  set inst [$block findInst $name]
  foreach net [list [input_net $inst] [output_net $inst]] {
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
# antennas are cured by metal bridges alone, since the stage adds no cell
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -bridge_antennas -verbose 1
set violations [detailed_route_num_drvs]

# the routed nets' own parasitics, by corner as the partition's views take them: the technology LEF's via
# resistances for the extraction alone, the nominal rules, and the capacitance scaled for slow and fast
set cut_layers {}
set channel [open $::env(EXTRACT_TECH_LEF)]
set layer ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cut_layers $layer $ohms
  }
}
close $channel
define_process_corner -ext_model_index 0 X
proc extract_corners {} {
  set kept {}
  dict for {layer ohms} $::cut_layers {
    dict set kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  dict for {layer ohms} $kept { $layer setResistance $ohms }
  write_spef $::work/routed.spef
  foreach {corner scale} {slow 1.115 fast 0.884 typ 1} {
    set in [open $::work/routed.spef]
    set out [open $::work/routed_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} { set line "*C_UNIT $scale PF" }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $::work/routed_$corner.spef
  }
}

# registers on port paths outside the window once routed, or under the hold floor, take back the resizes
# on their clock paths, the cells on them and those that load them. A clock net routed again around the
# others comes out longer, so the next session starts again from release 1.3's wires
set routed_window $::env(RESIZE_ROUTED_WINDOW)
extract_corners
# the constraints' own variable outside is the list of registers below, so they are read first
if {$split} { read_constraints "once routed" }
set arrival_now [arrivals_of $port_list]
set outside {}
set worst 0.0
set worst_of {}
foreach register $port_list {
  set limit $routed_window
  set name port
  if {$split} {
    set name data
    if {[dict get $window_of $register] == $reset_window} {
      set limit $::env(RESIZE_RESET_ROUTED_WINDOW)
      set name reset
    }
  }
  lassign [dict get $arrival_before $register] late early
  lassign [dict get $arrival_now $register] late_now early_now
  set shift [expr {max(abs($late_now - $late), abs($early_now - $early))}]
  set worst [expr {max($worst, $shift)}]
  if {![dict exists $worst_of $name] || $shift > [lindex [dict get $worst_of $name] 0]} {
    dict set worst_of $name [list $shift $limit]
  }
  if {$shift > $limit} { lappend outside $register }
}
if {$split} {
  dict for {name pair} $worst_of {
    lassign $pair shift limit
    puts "clock resize: routed, $name set, worst shift [format %.4f $shift] ns against [format %.3f $limit] ns"
  }
  lassign [clock_figures] earliest latest slow fast
  if {abs($slow) > $mean_bound || abs($fast) > $mean_bound} {
    error "clock resize: the mean moved by [format %.4f $slow] ns at slow and [format %.4f $fast] ns at fast once routed"
  }
  set arrival_all [arrivals_of [dict keys $skew_base]]
  dict for {register base} $skew_base {
    set arrival [expr {$base + ([lindex [dict get $arrival_all $register] 0] - [lindex [dict get $start_arrival $register] 0]) / $late_derate}]
    if {$arrival > $latest_cap || $arrival > $earliest + $spread_cap} { lappend outside $register }
  }
}
set hold_low [floor_fault min $hold_floor]
puts "clock resize: routed, worst port-register shift [format %.4f $worst] ns, [llength $outside] registers outside\
  [expr {$split ? "their windows or the skew cap" : "[format %.3f $routed_window] ns"}], hold floor [expr {$hold_low ? "missed" : "kept"}]"
if {[llength $outside] || $hold_low} {
  set back {}
  set suspects $outside
  if {$hold_low} {
    foreach end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      set register [get_full_name [get_property $pin instance]]
      if {[dict exists $clock_pins $register]} { lappend suspects $register }
    }
  }
  foreach register $suspects {
    foreach net [path_nets $register] {
      foreach iterm [[$block findNet $net] getITerms] {
        set cell [[$iterm getInst] getName]
        if {[dict exists $size $cell]} { dict set back $cell [expr {$register in $outside ? "routed window" : "routed hold"}] }
      }
    }
  }
  if {![dict size $back]} {
    error "clock resize: [llength $suspects] registers outside the window or under the hold floor with no resize on their clock paths"
  }
  set channel [open $back_file a]
  dict for {name reason} $back { puts $channel [list $name $reason] }
  close $channel
  puts "clock resize: [dict size $back] resizes taken back, the layout is made again from the plan"
  exit 0
}
set antennas [check_antennas -report_file $work/antenna_routed.rpt]

# fill in the gaps that the smaller cells leave
set before_fill [llength [$block getInsts]]
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
set filled [expr {[llength [$block getInsts]] - $before_fill}]
global_connect
check_placement

# report
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr added }
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} { incr moved }
  if {[dict exists $original $name] && [[$inst getMaster] getName] ne [dict get $original $name]} { incr resized }
}
puts "clock resize: cells resized $resized, added $added, moved $moved, [dict size $taken_back] resizes taken back after routing"
puts "clock resize: nets rerouted [dict size $rerouted]"
puts "clock resize: router violations $violations"
puts "clock resize: antenna violations $antennas"
puts "clock resize: fill cells added $filled"

source [file join [file dirname [info script]] write_outputs.tcl]

if {$added || $moved || $violations || $antennas || $resized != [dict size $size]} {
  error "clock resize: $added cells added, $moved moved, $violations router and $antennas antenna violations"
}
