# the column's logic is placed without fences: with the plan's fences the strip beside the north sram
# and the column's middle overflowed at global route, and placed freely the column routed
utl::info FLW 12 "compact outline: no regions"
