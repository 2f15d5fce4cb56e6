008 nolana_ulrx: clock tree and routing trials
==============================================

The top went past placement for the first time, in trials on the partition's
routed views after its ECO (``carrier-final-abstract``). The trials up to the
regions row below ran on the top RTL of 01c093b, before its register-bank
gates; the last three on that of 2d803ee with them. Each trial ran the flow
from synthesis to global route, or to detailed route for the last, in a
checkout of its own.

Clock tree
----------

The partition's routed views carry its insertion delay as minimum and maximum
clock tree paths (1.32 to 1.99 ns at the slow corner). The tree builder reads
them: it hung the four partition clock pins at 1.03 to 1.05 ns and balanced
the top's own core_clk registers at 3.07 to 3.26 ns, so that the partitions'
registers and the top's come out near each other. On the placed views, which
have an ideal internal clock, the same tree had put the partition pins at
1.45 ns and the top's registers at 1.69 ns, which flat timing on those
databases showed as boundary hold misses of up to 0.69 ns.

``axi_clk``, whose registers wait for no partition, came out 1.85 ns before
``core_clk`` at the bridge. ``cts.tcl`` now puts ``sg13g2_buf_8`` in a chain at
the ``axi_clk`` root until the two halves of the bridge meet, and keeps the
nearer of the last two lengths. Each soft-bit SRAM port's gate is moved up its
tree as in the partition, for about 0.4 ns of advance.

::

  clock slow bridge: axi_clk -1.846 ns from core_clk
  axi_clk trunk: 20 buffers, bridge axi_clk -0.069 ns slow, +0.094 ns fast from core_clk
  clock slow partition u_carrier0/core_clk 1.047 ns, -2.164 ns from the core_clk registers' mean

The first trial's setup misses were all on scan ports and ``scan_en``. The
core_clk budgets of ``scan_in`` and ``scan_en`` counted the top's tree latency
into the core-to-front-end bound where a chain segment starts on a front-end
or decoder flop (``u_fe_ingress.port_valid/SCD`` -1.157 ns, and the FIFO words'
``SCE`` -3.169 ns). ``scan_in`` now makes no crossing into ``dfe_clk`` or
``dec_clk``, in the flow and func constraints alike.

Global routing
--------------

Global routing then overflowed at the mouths of the two logic columns between
the partitions, where the columns meet the spine and the partitions' pin rows
by the centre line (x 1,700 to 1,850 um, y 1,100 to 1,200 and 1,500 to
1,650 um). Its first pass came out between 109 and 684 tracks over, and the
repair that the flow runs after it added about 620 buffers for slew and 500
for setup on routed wires and pushed the incremental route to about 1,900
tracks, which stopped the flow (GRT-0232).

Tracing the buffers in the lower mouth back to their source found 148 of 164
on one net, the top's own ``scan_en`` branch, where placement's repair had
strung them to meet the port's core_clk budget. Every mode holds ``scan_en``,
so the flow constraints now give it no delay, the trunk script takes up the
buffers that earlier repair put on the port's net, repair of slew and load
runs against the built tree, and global routing runs without repair. A trial
that also fenced the bridge into the spine centre and held the column between
its ends to 25% density was worse (1,418 tracks) and was dropped.

================================================  ========  ==========  ==========  =======
trial                                             setup     hold        overflow    routed
================================================  ========  ==========  ==========  =======
Metal2 at 0.5, Metal3 to Metal5 at 0.15           \-        \-          684         \-
Metal2 at 0.3                                     +0.109    +0.100      182, 1,827  \-
Metal2 at 0.15                                    \-        \-          109, 1,914  \-
gated top RTL, Metal2 at 0.3                      +0.050    +0.102      352, 1,919  \-
columns held to 25%, bridge in the spine          +0.179    +0.101      1,418       \-
scan_en without delay, no repair after routing    +1.208    +0.105      320         0
================================================  ========  ==========  ==========  =======

Slacks are the worst at either corner after the tree and its repair, on
estimated wires, in ns. The overflow is that of the first global route, and
after a comma that of the route after its repair; routed is the router's
violation count. The last trial routed in 146 s on 8 threads, with no
violation after 18 passes. These are trials; the landed figures are in the
records of the runs that follow.
