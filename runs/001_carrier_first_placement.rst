001 carrier_rx: first placement
===============================

The partition's first placement ran on the flow of d2592ac and the RTL of that
time: 44,853 cells and 7,216 registers after synthesis, an outline of
1857.60 x 1258.74 um at 52.9% utilization. It placed with a WNS of -0.451 ns and
a TNS of -62.904 ns at the slow corner. The failing endpoints were reset
recovery: ``core_rst_n`` reaches the ``RESET_B`` pin of every flop through the
tree that the placement's repair of slew and fan-out builds, and no setup repair
followed that tree while the clocks were still ideal. The repair at the
floorplan, on wire loads, already shows the reset pins on top.

d01ac26 repairs setup once more on the placed netlist, before legalization
(``flow/common/repair_setup.tcl``). Its commit gives the placed slack as 0 at the
slow corner.

::

  outline 1857.60 x 1258.74 um, utilization 52.9%
          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -32.057 |  -169963.9 |   5302 | u_cfg_slice.cfg_ack$_DFF_PN0_/RESET_B
  scan stitch: 7216 flops in 6 chains, 6 lockup latches
  Design area 1357462 um^2 60% utilization.
  wns max -0.451
  tns max -62.904

================================  =======  ========  ============
run                               commit   WNS (ns)  TNS (ns)
================================  =======  ========  ============
first placement                   d2592ac  -0.451    -62.904
setup repair before legalization  d01ac26  0.000     not recorded
================================  =======  ========  ============

The equivalence check of the same run ended without an answer (exit 2, its wall
budget spent, 608 registers of the reference unknown), so the first placement
was not proved; f5bc704 split the proof into two chained steps. Hold was not
reported, and the TNS after the repair is known only as the commit's slack of 0.
