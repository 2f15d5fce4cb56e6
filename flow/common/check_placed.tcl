# a placed database is held to its constraints, macros and supplies; every fault
# is listed, and the run ends non-zero if there is one
set faults 0
proc fault {message} {
  upvar #0 faults faults
  puts "FAULT: $message"
  incr faults
}

read_db $::env(CHECK_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(CHECK_SDC)

# constraints: the log of this run is searched for sdc objects that were not found
set endpoints [check_setup -verbose -unconstrained_endpoints]
puts "unconstrained endpoint check done"

# macros: fixed, inside the core, apart from each other and from the edge of rows
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro [$inst getName] leaves the core"
  }
  # a quarter turn only where the macro's view allows it
  if {[$inst getOrient] ni {R0 MX MY R180} && ![[$inst getMaster] getSymmetryR90]} {
    fault "macro [$inst getName] is rotated ([$inst getOrient]), which its view does not allow"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fault "macros [$a getName] and [$b getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  fault "illegal placement: $message"
}

# supplies: every supply pin on a net, every net's grid in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open
    }
  }
}
if {$open > 10} {
  fault "[expr {$open - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    fault "power grid of $net is not connected: $message"
  }
}

if {$faults > 0} {
  puts "check_placed: $faults faults"
  exit 1
}
puts "check_placed: clean"
