004 nolana_ulrx: scan_en trunk
==============================

At the top's first placement (run 002) ``scan_en`` missed the partitions'
``scan_en`` pins by -0.101 ns at the slow corner. Repair buffered it as one net
of large fan-out, from the port across the die to the four partitions and the
top's own scan flops.

11311fe carries ``scan_en`` to the partitions on a fixed trunk of buffers up the
lower logic column, with the top's own enables branching at the spine:
-0.101 to +0.130 ns. With the partition of the later RTL, ``u_carrier0/scan_en``
stood at -0.006 ns; 0dc06e8 spaces the trunk's buffers up to 500 um, since the
buffer, not the wire, takes most of a stage, which saves one buffer up the
taller column: +0.063 ns at the upper partitions and +0.230 ns at the lower.

::

  wns 0.063 ns
  test path scan_en -> u_carrier0/scan_en slack 0.063 levels 5 (5 buffers)
  test path scan_en -> u_carrier1/scan_en slack 0.064 levels 5 (5 buffers)
  test path scan_en -> u_carrier3/scan_en slack 0.230 levels 4 (4 buffers)
  test path scan_en -> u_carrier2/scan_en slack 0.230 levels 4 (4 buffers)

========================================  ==============  =====================  =====================
run                                       commit          upper partitions (ns)  lower partitions (ns)
========================================  ==============  =====================  =====================
first placement (002)                     c2802ea         -0.101                 not recorded
fixed trunk                               11311fe         +0.130                 +0.130
later RTL                                 before 0dc06e8  -0.006                 not recorded
trunk buffers up to 500 um apart          0dc06e8         +0.063                 +0.230
scan_en's own budget, clock gating (005)  770fdb2         +0.303                 +0.540
========================================  ==============  =====================  =====================

The margin at 0dc06e8 rested on the partition's own ``scan_en`` tree, which its
constraints still budgeted as a registered data port, with 5.208 ns outside;
run 005 gives it a budget of its own. 11311fe gives one figure for all four
pins, taken here for both columns. The trunk has been timed at placement only,
with ideal clocks.
