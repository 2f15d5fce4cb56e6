020 Release 1.6: the receive-path mends laid out afresh
=======================================================

Release 1.5 had three faults at its ports: a packet read out while the next
codeword first wrote its slot mixed the two codewords, the DMRS reference
repeated every 16 slots where 3GPP TS 36.211 runs it on, and a timer load
inside a symbol body left the partition holding that symbol open. Release
1.6 mends them in the RTL and is laid out afresh on the compact outline.

Failing cases first
-------------------

Each run below fails on release 1.5's RTL and passes on release 1.6's (the
sign-off command's bench item, commit 5c70a07):

=======================  =========  ================================================================
run                      errors     first error on release 1.5
=======================  =========  ================================================================
``reps_0106``            960        packet 0 beat 1: got ffb4005a, expected ffb601f5
``readout_drop_0106``    2          packet 2 beat 0: got 00000c03, expected 00400c03
``buffer_0106`` (top)    1          carrier 0 packet 5 differs from the model, header 0000303c
``onair_0106`` (top)     23         read a488 gave 00ba0000, expected 00140000
``codeword_0106`` (top)  1          carrier 2 packet 1 differs from the model, header 00003832
``ingress_0106`` (top)   1          read 001c gave 03000000, expected 04000000
``regs_revision_0106``   16         read 0020 gave 00000105, expected 00000106
=======================  =========  ================================================================

Two reviews of the change (Nolana-ULRX design review, section Review of
release 1.6) found that refusing a grant broke the ``sym_*`` rule, that a
cut symbol ended at the next symbol's first block overran at 14 users or
more, and that a closing sample for a cut body left the sample buffer
serving the wrong half. The mends were redesigned before any layout.

ECO or layout run
-----------------

A functional ECO on release 1.5's partition was tried first (scratch runs,
not committed). The cone comparison found 648 changed endpoints, and on the
whole routed netlist it ran out of the machine's 48 GB after 14 minutes.
Once it ran, the copied cones with their repair added 2,950 cells, removed
1,082 and missed setup by 0.304 ns from ``u_gold.state[1]`` to
``u_gold.bits[1][0]``. A layout of release 1.6's RTL by the flow of release
1.1 took under two minutes a level, so the release was laid out afresh.

Trial layout
------------

The first trial, on the outline derived from release 1.6's synthesis, gave
SIGNOFF PASS items at the partition but three faults:

* The derived outline grew to 1,551.84 x 1,319.22 um (2,047,218 um2, over the
  specification's 2,040,000 um2), since the outline script sized it from
  each synthesis. It now takes release 1.1's synthesized area of
  1,045,668 um2, which gives release 1.1's 1,542.24 x 1,319.22 um, and
  release 1.6's 1,052,211 um2 of cells take 53.3% of its core.
* The top missed hold in ``shift`` at the fast corner::

     fail hold/shift/fast_1p32V_m40C: -0.033495 ns (at least 0),
       u_softbit_buffer.u_commit.held_value[4]$_DFFE_PP_/Q to
       u_softbit_buffer.write_limit[4]$_DFFE_PP0P_/D; 11 of 6048 endpoints miss

  In ``shift`` the commit registers on the ``core_clk`` branch and the write
  limit on the ``dec_clk`` branch hang from ``scan_clk``, 0.32 ns apart, and
  no functional mode times that crossing for hold. A stage after the top's
  ECO now times the routed top with the shift constraints and puts a delay
  cell in front of each register data input under 30 ps; on that trial it
  placed 11 ``sg13g2_dlygate4sd1_1``, with no router violation. Its first
  form also took ports, whose budgets it could not read from the sign-off's
  reference, and found 2.6 ns misses there; it now leaves paths from ports.
* The revision check found no tie pair: the floorplan's tie repair had
  replaced the 32 cells. A hook before it keeps them, and synthesis keeps
  them with ``set_dont_touch``; the check then read 0x0106.

The clean run
-------------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ad690ee,
with ``build/`` linked to an empty folder, closed with ``15 passed, 0
failed`` in 54 minutes::

   SIGNOFF PASS carrier_rx-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nolana_ulrx-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's shift stage placed no delay cell in this run. Against release 1.5
(run record 019):

========================================  ===================  ===================
figure                                    release 1.5          release 1.6
========================================  ===================  ===================
partition setup, hold (sign-off)          +0.373, +0.060 ns    +0.430, +0.071 ns
top setup, hold (sign-off)                +0.676, +0.074 ns    +0.496, +0.022 ns
partition power at the workload           20.439 mW            22.164 mW
block power at the workload               85.78 mW             92.88 mW
idle power, share of full load            8.7%                 8.4% (4.15 of 49.50 mW)
flat timing, setup and hold               +0.324, +0.062 ns    +0.385, +0.075 ns
core_clk skew, partition and block        0.554, 0.623 ns      0.255, 0.475 ns
insertion, partition and block (slow)     1.678 to 2.232 ns,   1.812 to 2.067 ns,
                                          2.500 to 3.123 ns    2.737 to 3.213 ns
hold buffers, partition and top           0.58%, 0.88%         0.54%, 1.32%
cells at synthesis, partition and top     27,701, 12,348       28,349, 12,010
die, partition and top                    2,034,554 and        2,034,554 and
                                          9,375,803 um2        9,375,803 um2
lane throughput, partition and top        1,000, 998           1,000, 998
========================================  ===================  ===================

The top's worst hold, +0.022 ns, is in ``shift`` at the fast corner. Its
worst setup, +0.496 ns, is the bound of the ``core_clk`` to ``dec_clk``
crossing. The partition's power is release 1.3's level, since its clock tree
is the flow's own and the buffers that releases 1.4 and 1.5 resized are not
carried over. It is 0.20 mW above release 1.3's 21.96 mW, whose tree was
also the flow's own. The top's north pins stand in a new order along the same edge, and
the partition's pins are unchanged (Pin order, compact outline).

Every own check passed: scan shift through the six chains at each level
(28,739 flops at the top), reset with no unknown control output, the
soft-bit reset sweep, the hold-buffer area, clock skew and insertion, idle
power, flat timing with its removal rows (+4.321 and +1.625 ns into the
partitions), the revision check at 0x0106, the self-tests and hold by class.

.. figure:: images/020_carrier_rx_routed.png
   :width: 60%

   The routed partition of release 1.6 (``make run-pictures``).

.. figure:: images/020_nolana_ulrx_congestion.png
   :width: 60%

   The top's global-route congestion of release 1.6.

``make handoff`` on the clean run's layouts wrote the hand-off views of both
levels, 138 files in 53 steps, and every view check passed. The landing
checks at 63ac3e2, from a clean checkout with an empty HOME, closed with
``12 passed, 0 failed`` in 13.5 minutes.

Not run: the release runs (``signoff run --release``) and the spare-cell,
clock-resize and metal stages of releases 1.3 to 1.5, which stay at commit
04bbb17.
