013 partition views by corner: the top of release 1.0 signed off again
=======================================================================

Release 1.0's top was signed off on timing views of the routed partition
written from the flow's one nominal extraction (``6_final.spef``) at all
three corners, while the hand-off extracted each corner on its own. The
hand-off's slow Liberty then gave about 0.12 ns more clock-to-output than the
view that the top had been timed with. From e9278ef and 4b0f550 on, the
partition's final views are written the way the hand-off writes them: each
corner's parasitics extracted from the routed partition (the kit's rules,
with 1.115 and 0.884 times the capacitance at the slow and fast corners), and
that corner's Liberty written in a session of its own from them. The top's
synthesis, layout, sign-off (``partition_views``), own checks and hand-off
all read these views, and the hand-off copies them instead of writing its
own.

On the routed partition of release 1.0, the largest value of each pin's
timing arcs in the slow view rose by 0.08 to 0.28 ns over 181 pins, 0.14 ns
on average, the ``sym_data`` outputs most. In the fast view they moved by
-0.03 to +0.05 ns.

The whole of release 1.0 was then rebuilt from an empty ``build/`` by
``make signoff SIGNOFF_ARGS=--record`` at 4b0f550. The partition's layout
and figures came out as in record 012. The top, synthesized and laid out
again on the new views, passed its whole sign-off (SIGNOFF PASS, 30 checks
with the partition's ``levels``), and the run recorded its figures. Before is
the release run of record 012 at 3dfacb6, after is this run:

=======================================  ===========  ===========
top figure                               before       after
=======================================  ===========  ===========
setup, func, slow                        +0.697       +0.362
setup, func, typ                         +1.900       +1.737
setup, func, fast                        +2.055       +1.955
hold, func, slow                         +0.366       +0.303
hold, func, fast                         +0.070       +0.080
setup, shift, slow                       +9.836       +9.856
hold, shift, slow                        +0.293       +0.245
hold, shift, fast                        +0.070       +0.009
port skew                                0.173 ns     0.205 ns
clock skew (sign-off's measure)          0.500 ns     0.505 ns
core_clk mean arrival, slow              2.885 ns     3.228 ns
axi_clk mean arrival, slow               2.757 ns     3.029 ns
dfe_clk mean arrival, slow               2.898 ns     3.122 ns
dec_clk mean arrival, slow               2.977 ns     3.336 ns
cell area                                299,826 um2  302,460 um2
static IR drop (VDD)                     0.250%       0.133%
=======================================  ===========  ===========

The worst setup path is the same port path in both: ``scan_in[4]`` to a
soft-bit buffer flip-flop's scan input in ``func``, against the scan port's
5.208 ns budget. It lost 0.335 ns, since the top's tree now waits for the
partitions' slower clock-to-output at the slow corner (the ``core_clk``
registers' mean arrival rose by 0.343 ns) while the port's input delay counts
from that mean. The worst hold path moved to the shift-mode crossing from
``u_softbit_buffer.u_commit.held_value[6]`` to ``write_limit[6]``, at
+0.009 ns at the fast corner, where release 1.0's was an SRAM address input at
+0.070 ns. Every sign-off figure is within its limit. The change of the IR
drop comes with the new layout of the top, whose grid is the same.

The make signoff closed with ``12 passed, 1 failed``. The own checks passed
but flat timing, which missed hold by 0.037 ns at the fast corner in
``func`` on one path inside the top, from ``scan_in[3]`` to the scan input
of ``port_cfg_rdata[42]``:

==================  ===========  ===========
flat timing         before       after
==================  ===========  ===========
setup, func, slow   +0.487       +0.487
hold, func, fast    +0.043       -0.037
hold, shift, fast   \-           +0.026
==================  ===========  ===========

Flat timing counts the port budgets from the mean arrival over the whole
block's registers, the partitions' with the top's, while sign-off counts them
from the top's own registers, where the same path holds with +0.080 ns. The
top's tree now waits 0.34 ns longer for the partitions, so the top's
registers stand further behind the block's mean, and the minimum input delay
of 0 ns at ``scan_in`` no longer covers the short path to the first scan
flop. The miss stands in ``tb/pending`` (row ``flat-timing-base``). It was
not repaired: the ECO's hold repair reads the sign-off's reference, and the
work went on to the compact outline (records 014 and 015).

Not compared: the top's layout before and after cell by cell, since the top
was synthesized and laid out again from the netlist that the new slow view
gives.
