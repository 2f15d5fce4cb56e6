set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# the partitions are not placed yet, so the column and channel follow from their size
set master [[ord::get_db] findMaster $::env(PARTITION_CELL)]
set part_w [expr {[$master getWidth] / double($dbu)}]
set part_h [expr {[$master getHeight] / double($dbu)}]
set column_x0 [expr {$core_x0 + $part_w}]
set column_x1 [expr {$core_x1 - $part_w}]
set channel_y0 [expr {$core_y0 + $part_h}]
set channel_y1 [expr {$core_y1 - $part_h}]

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

# north, across the top of the centre column
set_io_pin_constraint -region top:[span [expr {$column_x0 + 10}] [expr {$column_x1 - 10}]] \
  -pin_names [port_names {s_axi_* irq idle}]

# south, across the bottom of the centre column
set_io_pin_constraint -region bottom:[span [expr {$column_x0 + 10}] [expr {$column_x1 - 10}]] \
  -pin_names [port_names {*_clk *_rst_n test_mode scan_en scan_in* scan_out*}]

# west and east, the front end and the decoder at the channel
set_io_pin_constraint -region left:[span [expr {$channel_y0 + 2}] [expr {$channel_y1 - 2}]] \
  -pin_names [port_names {fe_*}] -group -order
set_io_pin_constraint -region right:[span [expr {$channel_y0 + 2}] [expr {$channel_y1 - 2}]] \
  -pin_names [port_names {dec_valid dec_data* dec_last dec_ready}] -group -order
