set_thread_count $::env(HOLD_THREADS)
set out [open $::env(HOLD_OUT) w]

proc emit {args} {
  puts $::out [join $args " "]
}

# the libraries come first, since the parasitics are written in their units
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
emit linked [$block getName] [llength [get_cells *]]

# the layout's parasitics; a driver whose net reaches another pin must be annotated
read_spef $::env(HOLD_SPEF)
report_parasitic_annotation -report_unannotated > $::env(HOLD_OUT).annotation
set annotation [open $::env(HOLD_OUT).annotation]
set unloaded 0
foreach line [split [read $annotation] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set loads [llength [[$bterm getNet] getITerms]]
  } else {
    # an output that no net takes, as a spare cell's, reads as the net NULL
    set net [get_nets -of_objects [get_pins $name]]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    emit unannotated $name
  } else {
    incr unloaded
  }
}
close $annotation
emit unloaded $unloaded

# constraints of the mode, with the tree built so that port budgets count from the mean register arrival
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HOLD_SDC)} message]} {
  emit sdc_error [string map {"\n" " "} $message]
}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} {
    set_propagated_clock $clock
  }
  emit clock [get_name $clock] [get_property $clock period]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
emit worst [worst_slack -min]

proc plain {name} {
  string map {\\ ""} $name
}

set partition_master $::env(HOLD_PARTITION)
set gate_masters {sg13g2_slgcp* sg13g2_lgcp*}
set tree_masters {sg13g2_buf* sg13g2_inv* sg13g2_dlygate* sg13g2_mux2*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# register clock pins, as the timer knows them
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# functional clock trees, walked from each functional clock's port: every sink gets its clock and
# whether a clock gate stands between it and the port. The clock muxes pass the walk on their data
# inputs, so the same walk holds in shift, where scan_clk drives every tree.
set sinks [dict create]
foreach root $::env(HOLD_CLOCKS) {
  lassign [split $root :] domain port
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    emit sdc_error "no port $port for $domain"
    continue
  }
  set queue [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name [plain [$inst getName]]
      if {[matches $master $::gate_masters]} {
        if {$pin ne "CLK"} {
          emit stray $name/$pin $domain
          continue
        }
        dict lappend sinks $name [list $pin $domain $gated $master]
        set next 1
      } elseif {[matches $master $::tree_masters]} {
        if {[string match sg13g2_mux2* $master] && $pin ni {A0 A1}} {
          emit stray $name/$pin $domain
          continue
        }
        set next $gated
      } elseif {[dict exists $clock_pins $name/$pin]} {
        dict lappend sinks $name [list $pin $domain $gated $master]
        continue
      } else {
        emit stray $name/$pin $domain
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
}
dict for {name entries} $sinks {
  foreach entry $entries {
    lassign $entry pin domain gated master
    emit sink $name $pin $domain [lindex {free gated} $gated] $master
  }
}

# a spare flop whose clock a tie-low cell holds; one that a metal change clocks is reached like any other
proc tied_spare {name} {
  set inst [$::block findInst $name]
  if {![string match spare_* $name] || $inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
dict for {pin _} $clock_pins {
  set split [string last / $pin]
  set name [string range $pin 0 [expr {$split - 1}]]
  set found 0
  if {[dict exists $sinks $name]} {
    foreach entry [dict get $sinks $name] {
      if {[lindex $entry 0] eq [string range $pin [expr {$split + 1}] end]} { set found 1 }
    }
  }
  if {!$found && [tied_spare $name]} {
    emit spare $pin
  } elseif {!$found} {
    emit unreached $pin
  }
}

# in func every sink must carry exactly the clock of its tree
if {$::env(HOLD_MODE) eq "func"} {
  dict for {name entries} $sinks {
    foreach entry $entries {
      lassign $entry pin domain
      set clocks [lsort [lmap clock [get_property [get_pins $name/$pin] clocks] {get_name $clock}]]
      if {$clocks ne [list $domain]} {
        emit clock_mismatch $name/$pin $domain [join $clocks ,]
      }
    }
  }
}

# gating of the partition's own ports, from the partition's run
set port_gating [dict create]
if {$::env(HOLD_PARTITION_PORTS) ne ""} {
  set handle [open $::env(HOLD_PARTITION_PORTS)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set port_gating {*}$line
    }
  }
  close $handle
}

# a sink's clock and gating; a partition pin adds the gating behind it inside the partition
proc sink_of {name pin} {
  if {![dict exists $::sinks $name]} {
    return {none -}
  }
  set entries [dict get $::sinks $name]
  if {[llength $entries] > 1} {
    set prefix [lindex [split $pin _] 0]_
    set entries [lsearch -all -inline -glob $entries "$prefix*"]
  }
  if {[llength $entries] != 1} {
    return {none -}
  }
  lassign [lindex $entries 0] clock_pin domain gated master
  set gating [lindex {free gated} $gated]
  if {$master eq $::partition_master && !$gated} {
    if {![dict exists $::port_gating $pin] || [dict get $::port_gating $pin] ni {gated free mixed}} {
      return {none -}
    }
    set gating [dict get $::port_gating $pin]
  }
  return [list $domain $gating]
}

# start groups: input ports, and registers, latches, SRAM clock pins and partition outputs by
# clock and gating
set groups [dict create]
dict set groups port [all_inputs -no_clocks]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$master eq $partition_master} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lassign [sink_of $name [get_property $pin lib_pin_name]] domain gated
      dict lappend groups reg:$domain:$gated $pin
    }
  } elseif {[dict exists $sinks $name] && [llength [dict get $sinks $name]] > 1} {
    foreach entry [dict get $sinks $name] {
      lassign $entry clock_pin domain gated
      dict lappend groups reg:$domain:[lindex {free gated} $gated] [get_pins $name/$clock_pin]
    }
  } else {
    lassign [sink_of $name ""] domain gated
    dict lappend groups reg:$domain:$gated $cell
  }
}

# worst hold path of every endpoint, and of every endpoint from each group
proc end_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [list out - - port -]
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {$master eq $::partition_master} {
    if {[string match scan_in* $lib_pin]} {
      return [list pscan - - $master $lib_pin]
    }
    return [list reg {*}[sink_of $name $lib_pin] $master $lib_pin]
  }
  if {[string match RM_* $master]} {
    return [list sram:$master - - $master $lib_pin]
  }
  if {$lib_pin eq "SCD" || ($lib_pin eq "D" && [string match scan_lockup* $name])} {
    return [list scan - - $master $lib_pin]
  }
  return [list reg {*}[sink_of $name $lib_pin] $master $lib_pin]
}

foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  emit end [get_full_name $pin] [get_property $path slack] {*}[end_kind $pin]
}
dict for {group objects} $groups {
  emit group $group [llength $objects]
  if {$group in $::env(HOLD_SKIP_GROUPS) || [llength $objects] == 0} continue
  foreach path [find_timing_paths -path_delay min -from $objects -group_path_count 100000000 -endpoint_path_count 1] {
    emit from $group [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
}

# asynchronous crossings: the paths under each max-delay bound, which must carry no hold check
if {$::env(HOLD_CROSSINGS) ne ""} {
  foreach pair $::env(HOLD_CROSSINGS) {
    lassign [split $pair :] launch capture
    set setup [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
                 -group_path_count 100000000 -endpoint_path_count 1]
    set worst none
    foreach path $setup {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    set count [llength $setup]
    set hold [llength [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
                         -group_path_count 100000000 -endpoint_path_count 1]]
    emit crossing $launch $capture $count $worst $hold
  }
}

# removal on the core reset: from the port in the partition, and at the top from whatever drives the
# partitions' reset pins. The partition's view models its removal checks as a hold check on its pin, so
# those pins count with the top's own removal endpoints.
set reset_port $::env(HOLD_RESET)
set reset_pins {}
set partition_cells [get_cells -quiet -filter "ref_name == $partition_master" *]
if {[llength $partition_cells] > 0} {
  set reset_pins [get_pins -of_objects $partition_cells -filter "lib_pin_name == $reset_port"]
}
set reset_names [lmap pin $reset_pins {get_full_name $pin}]
if {[llength $reset_pins] == 0} {
  set reset_from [get_ports -quiet $reset_port]
} else {
  # registers and ports only, since a pin that a constant holds is a startpoint of its own
  set reset_from {}
  foreach pin [get_fanin -flat -to $reset_pins -startpoints_only] {
    if {[$pin is_top_level_port] || [dict exists $clock_pins [get_full_name $pin]]} {
      lappend reset_from $pin
    }
  }
}
foreach pin $reset_pins {
  emit reset_pin [get_full_name $pin] [sta::pin_sim_logic_value $pin]
}
foreach object $reset_from {
  emit reset_from [get_full_name $object]
}
if {[llength $reset_from] > 0} {
  foreach path [find_timing_paths -path_delay min -from $reset_from -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set role [$path check_role]
    if {$role eq "removal" || $pin in $reset_names} {
      emit removal $pin [get_property $path slack] $role
    }
  }
}

# the structure below is the same in every session, so one session of a level writes it
if {$::env(HOLD_STRUCTURE) eq "1"} {
  set dbu [$block getDbUnitsPerMicron]
  set sequential [dict create]
  foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
  }
  foreach name [dict keys $sinks] {
    dict set sequential $name 1
  }

  # the first timing points next to a net through combinational cells, downstream (endpoints, as
  # instance/pin) or upstream (startpoints, as instances)
  proc timing_points {nets direction} {
    if {$direction eq "after"} {
      set port_type OUTPUT
      set reads isInputSignal
      set passes isOutputSignal
    } else {
      set port_type INPUT
      set reads isOutputSignal
      set passes isInputSignal
    }
    set found {}
    set seen [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $port_type} {
          lappend found [plain [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm $reads]} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        # an antenna diode on the net neither passes nor takes data
        if {[string match *ANTENNA* [[$inst getMaster] getType]]} continue
        if {[dict exists $::sequential $name] || [[$inst getMaster] getType] ne "CORE"} {
          if {$direction eq "after"} {
            lappend found $name/[[$iterm getMTerm] getName]
          } else {
            lappend found $name
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next $passes]} {
            lappend nets [$next getNet]
          }
        }
      }
    }
    return [lsort -unique $found]
  }

  # hold cells as the hold-buffer figure counts them: the repair's cells named holdN, and the delay
  # cells in chains that end on an SRAM's DIN, BM or ADDR pin
  set delay_cells [dict create]
  foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_(DIN|BM|ADDR)\M} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal] && [string match sg13g2_dlygate* [[[$candidate getInst] getMaster] getName]]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "NULL" || [dict exists $delay_cells [$driver getName]]} break
        dict set delay_cells [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $delay_cells $name]} {
      set kind delay
    } elseif {[regexp {^hold\d+$} $name]} {
      set kind hold
    } else {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    emit holdcell [plain $name] [$master getName] [format %.4f $area] $kind
    emit holdend [plain $name] {*}[timing_points $outputs after]
    emit holdstart [plain $name] {*}[timing_points $inputs before]
  }

  # the registers behind each of the level's own data ports, for the level above
  foreach bterm [$block getBTerms] {
    set type [$bterm getIoType]
    if {$type eq "INPUT"} {
      set neighbours [lmap pin [timing_points [list [$bterm getNet]] after] {lindex [split $pin /] 0}]
    } elseif {$type eq "OUTPUT"} {
      set neighbours [timing_points [list [$bterm getNet]] before]
    } else {
      continue
    }
    set states {}
    foreach name [lsort -unique $neighbours] {
      if {[dict exists $sinks $name]} {
        lappend states [lindex [dict get $sinks $name] 0 2]
      } else {
        lappend states unknown
      }
    }
    switch -- [lsort -unique $states] {
      {} { set gating none }
      0 { set gating free }
      1 { set gating gated }
      {0 1} { set gating mixed }
      default { set gating unknown }
    }
    emit port [plain [$bterm getName]] [string tolower $type] $gating
  }
}
emit done
close $out
