# fill before detailed routing
# plain fill cells only: the kit's decap cells break M1.b, and fill placed ahead of the router stays clean
filler_placement $::env(FILL_CELLS)
check_placement
