# setup repair on the placed netlist, ahead of legalization; the reset tree to
# thousands of flops otherwise misses recovery before the clock tree exists
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
# the first pass trades the reset tree against scan_en's, whose budget is the tighter; a second
# pass from the repaired netlist recovers the reset paths
repair_timing -setup -repair_tns 100
