009 carrier_rx: second pass to GDS
==================================

The partition went from synthesis to GDS again after three changes that the
reports of its first whole sign-off run and of flat timing called for.

The rtl check of run 007 had found 2,759 of 6,434 registers whose next states
differed from the RTL. A run of that check alone on the same layout (35cec46)
showed the cause: the scheduler's 32 slot pairs, an unpacked array of 2-bit
words, were read by the check as 64 bits ``slot_pair[N]`` and named by
synthesis ``slot_pair[u][b]``, so none of the 128 paired, and in the check's
random runs from matching states the unpaired bits drove the scheduler, the
engine and the Gold unit apart. 38a1522 holds the pairs in one packed 64-bit
register.

::

  fail registers: 2736 of 6379 registers' next states differ from the RTL: u_engine.derotated_i[0], ...
  note: 64 registers of the RTL have no partner: u_scheduler.slot_pair[4], u_scheduler.slot_pair[20], ...
  note: 64 registers of the final netlist have no partner: u_scheduler.slot_pair[0][0], ...

Flat timing listed 1,160 tie cells that drove nothing: synthesis ties each
inferred clock gate's test enable low, and the scan swap moves it to
``scan_en``. The swap now removes each tie that it leaves without a load
(7668e5c).

On the new placement the tree builder drew the clock below the repetition
SRAMs' gate of weak inverters (``sg13g2_inv_1`` and ``inv_2``, four levels), so
the SRAMs saw the clock 0.29 ns after the registers' mean even with their gate
on the tree's root net. Repair then spent the tree's skew on their read paths:
959 endpoints missed setup after the tree, and the registers' insertion spread
from 1.843 to 2.762 ns (0.882 ns of skew against 0.6). ``cts.tcl`` now puts one
``sg13g2_buf_16`` beside each SRAM group's gate in place of that tree (f00ba24).

A first sign-off run on that layout failed hold by 0.03 ps on the state SRAM's
``A_DIN[4]`` at the fast corner. The ECO, now one script for both levels,
repairs hold on extracted wires with 30 ps in hand and padded 35 endpoints
(53f0aac).

=====================================  ===================  ==================  ==============
figure                                 tree before f00ba24   routed after ECO    limit
=====================================  ===================  ==================  ==============
setup after the tree, worst (ns)       -0.898                \-                  0
repetition SRAMs' advance, slow (ns)   -0.287                +0.335              about 0.4
register insertion, slow (ns)          1.882 to 2.763        1.705 to 2.190      2.7
register skew, slow / fast (ns)        0.881 / 0.387         0.486 / 0.243       0.6
hold buffers and SRAM delay cells      \-                    3,723 um2, 0.48%    10%
=====================================  ===================  ==================  ==============

The routed figures are the project's own clock and hold-area checks on the
layout after the ECO; the clock figures are on the flow's extraction. The six
chains shift through 1,082 or 1,083 flops each on the final netlist. On the
flow's own constraints, which leave ``scan_en`` free, the routed partition
misses setup only from ``scan_en`` into the state SRAM's read capture
(``u_arbiter.rdata[*]/SCE``, -0.353 ns); every sign-off mode holds ``scan_en``.
