set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# the partitions are not placed yet, so the gaps between them follow from their size: the logic
# columns and the spine in release 1.0, the centre column and the channel in the compact outline
set master [[ord::get_db] findMaster $::env(PARTITION_CELL)]
set part_w [expr {[$master getWidth] / double($dbu)}]
set part_h [expr {[$master getHeight] / double($dbu)}]
set spine_y0 [expr {$core_y0 + $part_h}]
set spine_y1 [expr {$core_y1 - $part_h}]
set column_x0 [expr {$core_x0 + $part_w}]
set column_x1 [expr {$core_x1 - $part_w}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

if {[info exists ::env(LAYOUT_OUTLINE)] && $::env(LAYOUT_OUTLINE) eq "compact"} {
  # across both ends of the centre column, and the front end and the decoder at the channel
  set north [span [expr {$column_x0 + 10}] [expr {$column_x1 - 10}]]
  set south $north
  set west [span [expr {$spine_y0 + 2}] [expr {$spine_y1 - 2}]]
  set east $west
} else {
  # across the upper and lower logic columns, the front end at the spine and the decoder in the sram
  # pin band
  set north [span [expr {$column_x0 - 20}] [expr {$column_x1 + 20}]]
  set south [span $column_x0 $column_x1]
  set west [span [expr {$spine_y0 + 40}] [expr {$spine_y1 - 40}]]
  set east [span [expr {$spine_y0 + 5}] [expr {$spine_y0 + 75}]]
}

set_io_pin_constraint -region top:$north -pin_names [port_names {s_axi_* irq idle}]
set_io_pin_constraint -region bottom:$south -pin_names [port_names {*_clk *_rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region left:$west -pin_names [port_names {fe_*}] -group -order
set_io_pin_constraint -region right:$east -pin_names [port_names {dec_valid dec_data* dec_last dec_ready}] \
  -group -order
