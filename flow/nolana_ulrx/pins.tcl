set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# the partitions are not placed yet, so the spine and columns follow from their size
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

# north, across the top of the upper logic column
set_io_pin_constraint -region top:[span [expr {$column_x0 - 20}] [expr {$column_x1 + 20}]] \
  -pin_names [port_names {s_axi_* irq idle}]

# south, across the bottom of the lower logic column
set_io_pin_constraint -region bottom:[span $column_x0 $column_x1] \
  -pin_names [port_names {*_clk *_rst_n test_mode scan_en scan_in* scan_out*}]

# west, the front end at the spine
set_io_pin_constraint -region left:[span [expr {$spine_y0 + 40}] [expr {$spine_y1 - 40}]] \
  -pin_names [port_names {fe_*}] -group -order

# east, the decoder in the sram pin band
set_io_pin_constraint -region right:[span [expr {$spine_y0 + 5}] [expr {$spine_y0 + 75}]] \
  -pin_names [port_names {dec_valid dec_data* dec_last dec_ready}] -group -order
