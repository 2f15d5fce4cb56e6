read_db $::env(ECO_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LAYERS)
set_thread_count 8

set db [ord::get_db]
set block [ord::get_db_block]
proc pins_of_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set found [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $found
}

# fillers
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# the layout before the edits
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wiring [pins_of_nets $block]
global_route -start_incremental

source $::env(ECO_EDITS)

# dead gates
# the sweep starts from the nets that the endpoints left and follows only logic (outputs X or Y), so
# registers, clock gates, ties and the rest of the database are never taken; a dead net's antenna
# diodes go with it
set removed {}
set work $eco_released
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set outputs [lmap mterm [[$driver getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else continue
  }]
  if {[llength $outputs] != 1 || ![regexp {^[XY]$} [lindex $outputs 0]]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [[$iterm getNet] getName] }
  }
  foreach inst [concat $diodes [list $driver]] {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# start locations
# each new cell starts at the centre of the pins that it connects to: its inputs' drivers and its
# output's loads; later passes see the cells placed after it, and settle a chain of new cells
# between its ends
set new_cells {}
foreach cell $eco_cells { dict set new_cells [$cell getName] 1 }
for {set pass 0} {$pass < 8} {incr pass} {
  foreach cell $eco_cells {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {![llength $xs]} continue
    set master [$cell getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# legalize the new cells alone
# every other cell stays LOCKED until antenna repair is over, since the repair legalizes its diodes too
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement

# nets whose pins changed
set now [pins_of_nets $block]
set rerouted 0
dict for {name pins} $now {
  if {[dict exists $wiring $name] && [dict get $wiring $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
set round 0
while {$antennas && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas]
  incr round
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# fillers back
# each old filler returns under its own name where no new cell lies; the gaps take new ones
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} { set clear 0 }
    }
  }
  if {!$clear} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
set before_fill [llength [$block getInsts]]
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
set filled [expr {[llength [$block getInsts]] - $before_fill}]
global_connect
check_placement

# report
set added {}
foreach cell $eco_cells { dict incr added [[$cell getMaster] getName] }
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  lassign [dict get $places $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set diodes 0
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] || [dict exists $new_cells [$inst getName]]} continue
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr diodes }
}
puts "functional eco: cells added [llength $eco_cells] (estimate $eco_goal_added)"
dict for {master count} [lsort -stride 2 $added] { puts "functional eco:   $master $count" }
puts "functional eco: cells removed [llength $removed] (estimate $eco_goal_removed)"
foreach cell $removed { puts "functional eco:   [lindex $cell 0] ([lindex $cell 1])" }
puts "functional eco: cells resized $resized"
puts "functional eco: cells moved $moved"
puts "functional eco: antenna diodes added $diodes"
puts "functional eco: endpoints rewired [llength $eco_released], loads moved [llength $eco_moved]"
puts "functional eco: nets rerouted $rerouted"
puts "functional eco: router violations $violations"
puts "functional eco: antenna violations $antennas"
puts "functional eco: fillers restored $restored, displaced [llength $displaced], new $filled"

source [file join [file dirname [info script]] write_outputs.tcl]

# timing on this session's extraction; sign-off times the layout again on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "functional eco: worst setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns"
foreach iterm $eco_endpoints {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts "functional eco: [get_full_name $pin] setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns"
}

if {$moved || $resized || $violations || $antennas} {
  error "functional eco: $moved cells moved, $resized resized, $violations router and $antennas antenna violations"
}
