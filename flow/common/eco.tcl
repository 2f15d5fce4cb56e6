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
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
proc connections {block} {
  set found {}
  foreach inst [$block getInsts] {
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set found [$inst getName] $place
  }
  return $found
}
proc pins_of_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return $found
}

remove_fillers
set places [connections $block]
set wiring [pins_of_nets $block]
global_route -start_incremental

# buffers at the scan ports
# the chains are stitched after the flow has buffered its ports, so each scan port still meets its
# first flop or its last lockup latch directly
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {[$box xCenter] / 1000.0}]
  set y [expr {max([$box yCenter] / 1000.0, 12.0)}]
  # the stitch keeps these nets and the lockup latches from repair: freed for the edit, kept after it
  set kept [lmap iterm [$net getITerms] { if {[[$iterm getInst] isDoNotTouch]} { $iterm getInst } else continue }]
  foreach inst $kept { $inst setDoNotTouch 0 }
  $net setDoNotTouch 0
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
    -buffer_name scan_port -net_name scan_port
  foreach inst $kept { $inst setDoNotTouch 1 }
  puts "scan port buffer: [get_full_name $port]"
}

# inputs whose net meets a logic gate beside the port's buffer: the gate moves behind the buffer;
# antenna diodes and delay cells stay on the port's net
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set buffer ""
  set others {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(antenna|dlygate)} $master]} continue
    if {![string match sg13g2_buf_* $master]} {
      lappend others $iterm
    } elseif {$buffer eq ""} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || $others eq ""} continue
  set output [[$buffer findITerm X] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $output
  }
  puts "eco: port [$bterm getName] meets [llength $others] gates beside its buffer, moved behind it"
}

# antenna diodes at the hardened blocks' inputs
# the router's own antenna check passes nets that end at the blocks' pins where sign-off counts the
# gates inside over the rule (a ratio of 214 against 200 on a Metal4 run to u_carrier3/cfg_wdata[27]),
# though the abstracts give those pins their gate area; each long net's input but the clock gets a
# diode just outside the block's edge
if {[info exists ::env(ECO_DIODE_BLOCKS)] && $::env(ECO_DIODE_BLOCKS) ne ""} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_DIODE_BLOCKS)} continue
    set edge [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "core_clk"} continue
      # the scan_en trunk is fixed, and short at the pins
      if {[[$iterm getNet] isDoNotTouch]} continue
      # the rule allows 200 times the gate area, about 36 um2 of metal on a buffer's input, which a
      # net that spans under 150 um does not reach; a diode on every input left the router 11
      # violations that it did not clear, and a span of 500 um left five nets over the rule
      set span [[$iterm getNet] getTermBBox]
      if {[$span dx] + [$span dy] < 150000} continue
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [expr {abs([$box yMax] - [$edge yMax]) < abs([$box yMin] - [$edge yMin]) ? [$edge yMax] + 1000 : [$edge yMin] - 5000}]
      # a pin on a side edge gets its diode beside that edge, at the pin's height
      set side [expr {min([$box xMin] - [$edge xMin], [$edge xMax] - [$box xMax])}]
      if {$side < min([$box yMin] - [$edge yMin], [$edge yMax] - [$box yMax])} {
        set x [expr {[$box xMax] - [$edge xMax] > [$edge xMin] - [$box xMin] ? [$edge xMax] + 1000 : [$edge xMin] - 5000}]
        set y [$box yCenter]
      }
      # no brackets in the name, which readers of the netlist would take for a bus bit
      set pin [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
      set diode [odb::dbInst_create $block $diode_master "[$inst getName]_diode_$pin"]
      [$diode findITerm A] connect [$iterm getNet]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      # a diode that lands in a fenced region joins its group, or legalization takes it out of the
      # fence, 75 to 200 um from its pin, where it no longer guards the run into the block
      foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach fence [$region getBoundaries] {
          if {[$fence xMin] <= $x && $x <= [$fence xMax] && [$fence yMin] <= $y && $y <= [$fence yMax]} {
            $group addInst $diode
          }
        }
      }
      incr diodes
    }
  }
  puts "eco: $diodes antenna diodes at block inputs"
}

# capacitance against the slow corner's extraction
# sign-off times the slow corner with 1.12 times the nominal capacitance, so loads keep 12 % in hand
repair_design -cap_margin 12

# setup against the slow corner's extraction
# sign-off reads the slow corner with 1.12 times the nominal capacitance, which set a partition path
# 0.35 ns later than this session's extraction, so the repair reads a copy of the parasitics with the
# capacitance unit scaled so, and keeps 0.4 ns, since the nets that the repair changes are timed on
# estimated wires until they are routed again, and sign-off found paths up to 0.29 ns later than the
# copy had them. scan_en is held, as every sign-off mode holds it: the flow's
# constraints leave it free, and its paths would otherwise take the repair from the functional ones
set nominal [file rootname $::env(ECO_OUT_DB)]_nominal.spef
set scaled [file rootname $::env(ECO_OUT_DB)]_slow.spef
write_spef $nominal
set in [open $nominal]
set text [read $in]
close $in
if {![regsub -line {^\*C_UNIT 1 (\w+)$} $text {*C_UNIT 1.12 \1} text]} {
  error "eco: no capacitance unit in $nominal"
}
set out [open $scaled w]
puts -nonewline $out $text
close $out
read_spef $scaled
set_case_analysis 0 [get_ports scan_en]

# weak drivers of long routed wires
# a net that crosses the SRAM column runs round its end, which estimated wires do not show: the
# partition's one setup miss (-0.33 ns at sign-off) was a buf_2 driving 297 fF of such a detour, and
# repair_timing left it. Each buffer or inverter of drive 1 to 2 whose output slews over 0.5 ns on the
# extracted wires, on a path with under 0.4 ns to spare, takes drive 8; its net keeps its extraction
set upsized 0
foreach inst [get_cells *] {
  if {![regexp {^sg13g2_(buf|inv)_(1|2)$} [get_property $inst ref_name] -> kind]} continue
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set slew [get_property $out slew_max]
  set slack [get_property $out slack_max]
  if {$slew eq "" || $slack eq "" || $slew <= 0.5 || $slack >= 0.4} continue
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
  replace_cell $inst sg13g2_${kind}_8
  puts "eco: upsized [get_full_name $inst] to sg13g2_${kind}_8 (slew $slew ns, slack $slack ns)"
  incr upsized
}
puts "eco: $upsized weak drivers of long wires upsized"

repair_timing -setup -setup_margin 0.4
unset_case_analysis [get_ports scan_en]
read_spef $nominal

# hold against both corners' extraction
# sign-off reads the fast corner with 0.88 times the nominal capacitance, which the margin covers
repair_timing -hold -hold_margin 0.03

detailed_placement
check_placement

# rewire the nets whose cells moved, changed or came
set touched {}
set now [pins_of_nets $block]
dict for {name place} [connections $block] {
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
  }
}
dict for {name pins} $now {
  if {![dict exists $wiring $name] || [dict get $wiring $name] ne $pins} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rewired"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT_DB)
write_sdc $::env(ECO_OUT_SDC)
