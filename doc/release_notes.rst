=========================
Nolana-ULRX release notes
=========================

Nolana-ULRX, the NB-IoT NTN single-tone uplink receiver in IHP SG13G2 at
115.2 MHz, is released as one hard block ``nolana_ulrx`` with four hardened
copies of the carrier partition ``carrier_rx``. Every release is built from
the same checkout, selected by the make variable ``RELEASE``, and each later
release starts from the layouts of an earlier one. Release 1.1 is the compact
outline of release 1.0, release 1.2 is release 1.1 with ECO 1, and release
1.3 is release 1.2 with ECO 2. Every figure below names the run record and
commit of the run that made it.

The RTL is frozen at commit d369e3f. Every later change to ``rtl/`` needs a
reason from a report, a review or a failing test, given in its commit. An ECO
changes no file of ``rtl/``. Its change is a patch in ``eco/``, with its
reason in the patch and in its commit, and make applies the patches in order
to a copy of ``rtl/``. ECO 1's patch came in at a983ae4 and ECO 2's, applied
after it, at 3824784.

The picture of each release is its final routed top with each partition's
own routed layout drawn in its place. The pictures are drawn at the same
width, so release 1.1's smaller die looks as large as release 1.0's, and the
cells that ECO 1 and ECO 2 add do not show at this scale. They are generated
by ``make nolana_ulrx-readme-image`` with ``RELEASE=1.0``, ``1.1``, ``1.2`` or
``1.3``.

Release 1.3
===========

Release 1.3, at commit ad2521f (run record 017), is release 1.2 with ECO 2 on
its routed layouts. It adds a read-only register REVISION at 0x0020, which
reads 0x0000_0103 ([15:8] major, [7:0] minor release) where releases 1.0 to
1.2 answer an unmapped address, and spare cells at both levels, so that the
next fix can be made in metal alone and seen by software. It is built by make
with no variable or with ``RELEASE=1.3``.

.. figure:: images/nolana_ulrx-compact-eco2_final.png

   Release 1.3, release 1.2's top and partitions with the revision register
   and spare cells (run record 017).

Change
------

The RTL change is the patch ``eco/eco2.patch``, which make applies after
``eco/eco1.patch`` to a copy of ``rtl/`` under ``build/eco2``. The wrapper
``metal_revision`` gives each bit one tie-high and one tie-low cell, both
kept, with the bit's net on the cell that its value names, and the register
block decodes the new address. The top's ECO stage copies the read term of
all 16 bits into release 1.2's routed top (53 cells, the 16 tie cells that
the bits read among them, none removed) and places each bit's unused tie cell
beside its partner.

Both levels get clusters of ten spare cells with a scan flop and a tie cell
of their own. They are placed on free sites of the routed layouts, and only
their tie nets are routed. The partition holds 40 clusters (440 cells) on a
grid of about 190 um, denser where the lane, engine and scheduler stand, and
the top's centre column holds 15 (165 cells). The Nolana-ULRX specification,
section Revision register and spare cells (ECO 2), derives the spares' mix,
count and grid. The Nolana-ULRX integration notes, section Metal-only change
on release 1.3, give the procedure of a metal-only change on them.

No cell of release 1.2 is removed, resized or moved. The pins, the
partition's LEF, the outlines, the clock trees and the pin order are
unchanged, which the sign-off command's ``frozen`` item checks at both levels
with the spares excepted from the clock tree. The top's LEF differs in one
pin's antenna metal area. The top's GDS merge takes each cell that the top,
the soft-bit SRAMs and the partition share once, after comparing their
flattened shapes (100 shared cells, all equal).

.. figure:: ../runs/images/017_carrier_rx_spares.png
   :width: 60%

   The partition of release 1.3 with its 40 spare clusters (green) over the
   outlines of its cells, from run record 017 (``make
   carrier-eco2-spare-picture``).

New runs
--------

The top's run ``regs_revision`` reads REVISION after reset and after a write
under each byte strobe, and probes the unmapped space at 0x0024. It fails on
release 1.2's RTL with 47 errors, where 0x0020 answers 0 with SLVERR.

The partition's run ``stop_idle_reuse_symbol`` activates over the slots of
users stopped inside a symbol, at the first accepted cycle and one cycle
earlier. It checks a rule that the interface specification had stated as
3 + S cycles a user from the walk's end, which the RTL of every release
contradicts (2 + S cycles, user 31 a cycle later). The sentence was corrected
to the RTL, which stays, and the rule was put into the model.

Sign-off
--------

Both levels of release 1.3 are signed off. One ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of d63e563, with ``build/``
linked to an empty folder, rebuilt releases 1.1 and 1.2, whose final DEFs
were byte-identical to those of run record 016, and made ECO 2. It gave
SIGNOFF PASS at ``carrier_rx-compact-eco2`` (30 checks, ``frozen``,
``equiv``, ``rtl``, ``bench``, ``mutants`` and ``coverage`` among them) and at
``nolana_ulrx-compact-eco2`` (31 checks) in 77 minutes. Every own check
passed on release 1.3's layouts, the new revision check among them, except
hold by class, which stopped on the spare cells' unconnected outputs. Once
mended (a96147d), it passed on the same layouts (run record 017).

The release runs, ``signoff run --release`` on the same layouts at ad2521f,
gave SIGNOFF PASS at ``carrier_rx-compact-eco2`` (31 checks) and at
``nolana_ulrx-compact-eco2`` (32 checks), ``lock`` and ``record`` among them.
The hand-off views of release 1.3 were built by ``make handoff`` from those
layouts (138 files). Every view check passed once it took the spares'
unconnected outputs as unloaded. ``make pin-order`` gives the table of Pin
order, compact outline unchanged, row for row.

In the clean run, 72 of the top's compare points and 75 of the partition's
rested on the ``rtl`` item's random cycles.

Build
-----

Release 1.3 starts from release 1.2's final layouts. Its stages, in
``tools/eco2.mk``, are ``eco2-sources`` (both patches, in order, on a copy
under ``build/eco2``), ``nolana_ulrx-eco2-synth``, ``nolana_ulrx-eco2-cone``,
``carrier-eco2-layout`` (spares), ``carrier-eco2``,
``carrier-eco2-final-abstract``, ``nolana_ulrx-eco2-revision`` (the revision
cone), ``nolana_ulrx-eco2-layout`` (spares and the unused tie cells) and
``nolana_ulrx-eco2`` (the flow's last steps and the GDS merge that takes each
shared cell once). The sign-off configurations are
``signoff/carrier_rx-eco2.toml`` and ``signoff/nolana_ulrx-eco2.toml``, and
``make handoff`` writes the views into ``build/handoff-compact-eco2``.

For release 1.3, ``make signoff`` also runs ``nolana_ulrx-revision``, which
reads every REVISION bit of the final top netlist through the register
block's read path to one cell of its tie pair, with both cells present. Its
self-test fails on a folded bit, a missing unused cell and a moved bit.
``make nolana_ulrx-eco2-merge-self-test`` sees the top's GDS merge fail on an
altered shape, an altered label and a missing input.

Closed and open
---------------

Release 1.3 closes every target of the specification at both levels and every
sign-off item, and keeps the mend of a stopped user's slots in an idle
partition from release 1.2. It opens no item of its own.

Release 1.2
===========

Release 1.2, at commit e477b83 (run record 016), is release 1.1 with ECO 1, a
functional change on release 1.1's routed partition. It is built with
``RELEASE=1.2``.

.. figure:: images/nolana_ulrx-compact-eco1_final.png

   Release 1.2, release 1.1's top with the partitions after ECO 1 (run record
   016).

Change
------

In releases 1.0 and 1.1 a stop of the only active user in an otherwise idle
partition let the entry clock gate close before the release walk had taken
the stop. The stopped user's accumulator slots then stayed occupied until the
next register access, and a lone UCFG0 activation over them was refused. ECO
1 counts the packet queue as busy in the cycle in which a stop or finish mask
reaches it. Its change is the patch ``eco/eco1.patch``, which make applies to
a copy of ``rtl/`` under ``build/eco1``. The Nolana-ULRX interface
specification, section Partition registers, gives the cycles at which a
stopped user's slots are free in each release.

The RTL in ``rtl/`` and the top's layout are unchanged, and release 1.1's
flow scripts and settings build the same layouts. The top's two macro
placement scripts were folded into one, with byte-identical DEFs for both
outlines. The ECO stage synthesizes the patched RTL as release 1.1 was
synthesized, finds the three endpoints whose logic changed (the entry gate's
enable, the idle flag and bit 0 of the register read data), and adds 30 cells
to release 1.1's final routed partition, which join one net of the old cone
to the stop and finish masks. No cell is removed, moved or resized, and 102
nets are routed again. Release 1.1 has no spare cells, so the ECO changes the
base layers where the new cells stand. The partition's pins, LEF, outline,
clock tree and placement are kept, which the sign-off command's ``frozen``
item checks against release 1.1's layout. The top's database, netlist and
placement are release 1.1's, and only its GDS takes the new partition's
layout.

New runs
--------

The runs ``stop_idle_reuse`` and ``stop_busy_reuse`` in the partition and
``stop_reuse`` at the top sweep a lone activation over a stopped user's slots
in an idle and a busy partition. On release 1.1's RTL the idle runs fail,
refused where the model accepts (1,048 errors at the partition, 203 at the
top), while the busy control passes. On the patched RTL every run of both
levels passes (run record 016).

Sign-off
--------

Both levels of release 1.2 are signed off. One ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of 11878ae, with ``build/``
linked to an empty folder, rebuilt release 1.1's layouts, made the ECO on
them and gave SIGNOFF PASS at ``carrier_rx-compact-eco1`` (30 checks,
``frozen``, ``equiv``, ``rtl``, ``bench``, ``mutants`` and ``coverage`` among
them) and at ``nolana_ulrx-compact-eco1`` (31 checks). Every own check passed
on the ECO's layouts (run record 016). The run took 81 minutes and closed
with ``14 passed, 0 failed``.

The top's sign-off configuration was mended during that run, before the
top's sign-off started (ad56f9d). The sign-off command refuses a start layout
equal to the final one, so the top's ``frozen`` item holds its netlist kinds
against release 1.1's netlist, and the own check
``nolana_ulrx-eco1-unchanged`` shows that its DEF, netlist and GDS outside
the partitions equal release 1.1's.

The release runs, ``signoff run --release`` on the same layouts, gave SIGNOFF
PASS at ``carrier_rx-compact-eco1`` (31 checks, at e2b4bfd) and at
``nolana_ulrx-compact-eco1`` (32 checks at e2b4bfd, and again 32 checks at
e477b83), ``lock`` and ``record`` among them. In the run at e477b83 the run
``stop_reuse`` has a start-frame part that answers the new top survivor 32 of
the mutants check, which that run killed, with 29 of 30 mutants caught. The
hand-off views of release 1.2 were built by ``make handoff`` from the layouts
of run record 016 (138 files, every view check passed), and ``make pin-order
RELEASE=1.2`` gives the table of Pin order, compact outline unchanged, row
for row.

In the clean run, 73 of the top's 9,402 compare points and 75 of the
partition's 20,684 rested on the ``rtl`` item's random cycles.

Build
-----

Release 1.2 starts from release 1.1's routed layouts, which its make targets
build first. Its ECO stages, in ``tools/eco.mk``, are ``eco1-sources`` (the
patched copy of the RTL, which release 1.2's design descriptions
``designs/*_eco1.json`` name), ``carrier-eco1-synth``, ``carrier-eco1-cone``,
``carrier-eco1-layout``, ``carrier-eco1``, ``carrier-eco1-final-abstract`` and
``nolana_ulrx-eco1``, each keyed on its inputs like the flow's stages. The
sign-off configurations are ``signoff/carrier_rx-eco1.toml`` and
``signoff/nolana_ulrx-eco1.toml``, and ``make handoff RELEASE=1.2`` writes the
views into ``build/handoff-compact-eco1``.

For release 1.2, ``make signoff`` also runs ``nolana_ulrx-eco1-unchanged``. It
shows that the top's DEF and netlist equal release 1.1's byte for byte, that
every cell of its GDS outside the partition cell and the partitions'
placements are unchanged, and that the partition cell carries the ECO'd
partition's layout. It stands in for the layout kinds of the top's ``frozen``
item, and its self-test fails on four broken copies.

Closed and open
---------------

Release 1.2 closes every target of the specification at both levels, every
sign-off item and the fault of a stopped user's slots in an idle partition.
It has no REVISION register and no spare cells.

Release 1.1
===========

Release 1.1, at commit affb38d (run record 015), is the compact outline of
release 1.0, with its RTL, memories, clocks, modes, port names and pin edges.
Its die is 3,444.96 x 2,721.60 um. It is built with ``OUTLINE=compact`` or
``RELEASE=1.1``.

.. figure:: images/nolana_ulrx-compact_final.png

   Release 1.1, the top's centre column, the turned soft-bit SRAMs and the
   four partitions (run record 015).

The top's logic stands in one centre column of 320.16 um between the
partition columns, with one soft-bit SRAM turned R90 at each end of it, and a
plain channel of 37.80 um between the partition rows carries the front-end and
decoder nets. Each partition is 1,542.24 x 1,319.22 um with its pins in the
inner 150 um of the edge that faces the column. The top's own cells and SRAMs
take 53.6% of the core outside the partitions, against 35.3% in release 1.0,
and the die shrinks from 9,906,196 to 9,375,803 um2. The Nolana-ULRX
specification, section Compact outline, derives the outline, and run record
014 holds its trials.

Both levels were signed off in the clean make signoff of the compact outline
at 471954b, in which both reached SIGNOFF PASS (run record 015).
``OUTLINE=compact make signoff`` still rebuilds the release. The final DEFs of
both levels that release 1.2's clean run built for release 1.1, by the same
make stages, are byte-identical to those of run record 015. Its hand-off views
are built by ``make handoff OUTLINE=compact`` into ``build/handoff-compact``,
and its pin order is in Pin order, compact outline.

Release 1.1 keeps the fault of a stopped user's slots in an idle partition,
which ECO 1 mends, and has no REVISION register and no spare cells.

Release 1.0
===========

Release 1.0, at commit 3dfacb6 (run record 012), is built by the same
checkout with ``OUTLINE=base`` or ``RELEASE=1.0``. Its die is 3,629.76 x
2,729.16 um.

.. figure:: images/nolana_ulrx_final.png

   Release 1.0, the top with its spine and the four partitions (run record
   013).

Its top is timed, like release 1.1's, on the partition's views extracted and
written corner by corner (run record 013). Both levels pass their whole
sign-off, and flat timing misses hold by 0.037 ns on one ``scan_in`` port
path. Its hand-off views (``make handoff OUTLINE=base``, 138 files, into
``build/handoff``) and its pin order, in Pin order, were built from the
layouts of that run.

At release 1.0 the ``rtl`` items were given as proving every compare point
but 72 product registers of ``u_carrier_gain``'s multipliers at the top and
143 of ``u_engine``'s in the partition. No run record holds these two
counts.

Two items stay open for release 1.0 alone, each listed in ``tb/pending`` with
its figure and cause: the top's starting utilization of 35.3% against 53%,
and the flat hold miss. Release 1.0 keeps the fault of a stopped user's slots
in an idle partition, which ECO 1 mends, and has no REVISION register and no
spare cells.

Sign-off of every release
=========================

The ``equiv`` and ``rtl`` items compare with ``scan_en`` held at 0, and the
top's with the partitions' scan inputs held at 0 too. Scan mode rests on the
scan shift simulation, the shift constraints and the partitions' own runs.
The ``rtl`` item leaves the compare points that it does not prove to 20,000
random cycles, in the counts given for each release above.

Targets and measured figures
============================

Each release's column gives the figures of its clean make signoff run, by run
record and commit. The limits are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 16 14

   * - Target
     - Limit
     - Release 1.0 (run record 013, 4b0f550)
     - Release 1.1 (run record 015, 471954b)
     - Release 1.2 (run record 016, 11878ae)
     - Release 1.3 (run record 017, d63e563)
     - Source
   * - setup, partition (slow corner)
     - no negative slack
     - +0.606 ns
     - +0.448 ns
     - +0.448 ns
     - +0.448 ns
     - sign-off, whole run
   * - hold, partition
     - no negative slack
     - +0.086 ns
     - +0.076 ns
     - +0.076 ns
     - +0.076 ns
     - sign-off, whole run
   * - setup, top (partitions by their views)
     - no negative slack
     - +0.362 ns
     - +0.676 ns
     - +0.676 ns
     - +0.676 ns
     - sign-off, whole run
   * - hold, top
     - no negative slack
     - +0.009 ns
     - +0.074 ns
     - +0.074 ns
     - +0.074 ns
     - sign-off, whole run
   * - flat timing across the hierarchy
     - no negative slack
     - setup +0.487 ns, hold -0.037 ns (open)
     - setup +0.415 ns, hold +0.085 ns
     - setup +0.415 ns, hold +0.085 ns
     - setup +0.413 ns, hold +0.086 ns
     - own check, ``make flat-timing``
   * - hold buffers
     - under 10% of standard-cell area at each level
     - partition 0.52%, top 1.29%
     - partition 0.58%, top 0.90%
     - partition 0.58%, top 0.90%
     - partition 0.57%, top 0.88%
     - own check
   * - idle power
     - at most 15% of full load
     - 8.4% (4.04 of 48.11 mW)
     - 7.6% (3.79 of 49.73 mW)
     - 7.6% (3.79 of 49.73 mW)
     - 7.6% (3.79 of 49.73 mW)
     - own check, typical corner
   * - power at the workload
     - (figure)
     - partition 21.39 mW, top 90.07 mW
     - partition 21.95 mW, top 91.84 mW
     - partition 21.95 mW, top 91.84 mW
     - partition 21.96 mW, top 91.85 mW
     - sign-off
   * - core_clk skew
     - 0.6 ns in a partition, 0.8 ns across the block
     - 0.311 ns, 0.553 ns
     - 0.199 ns, 0.618 ns
     - 0.199 ns, 0.618 ns
     - 0.199 ns, 0.620 ns
     - own check, slow corner
   * - core_clk insertion delay
     - 2.7 ns in a partition, 5.1 ns from the pin
     - 1.842 to 2.153 ns, 2.657 to 3.210 ns
     - 1.681 to 1.880 ns, 2.503 to 3.121 ns
     - 1.681 to 1.880 ns, 2.503 to 3.121 ns
     - 1.681 to 1.880 ns, 2.503 to 3.123 ns
     - own check, slow corner
   * - scan chains
     - six per partition, six at the top
     - six and six, all 28,739 flops shifted
     - six and six, all 28,739 flops shifted
     - six and six, all 28,739 flops shifted
     - six and six, all 28,739 flops shifted, 175 spare flops off the chains
     - own check
   * - lane throughput
     - at most 1,000 cycles per 1,000 user-samples
     - 998 (top), 1,000 (partition)
     - 998 (top), 1,000 (partition)
     - 998 (top), 1,000 (partition)
     - 998 (top), 1,000 (partition)
     - sign-off, bench figures
   * - static IR drop
     - 1.5% per level
     - partition 0.029%, top 0.133% (VDD)
     - partition 0.035%, top 0.098% (VDD)
     - partition 0.035%, top 0.098% (VDD)
     - partition 0.035%, top 0.098% (VDD)
     - sign-off
   * - outline
     - partition at most 2,040,000 um2, top at most 9,910,000 um2
     - 2,039,302 and 9,906,196 um2
     - 2,034,554 and 9,375,803 um2
     - 2,034,554 and 9,375,803 um2
     - 2,034,554 and 9,375,803 um2
     - sign-off, goals
   * - starting utilization
     - 53%
     - partition 52.9%, top 35.3% (open)
     - partition 53.0%, top 53.6%
     - as release 1.1 (layout kept)
     - as release 1.1 (layout kept)
     - outline scripts
   * - whole-block utilization
     - (figure)
     - 59.4% of the top's core of 9,633,339 um2
     - 62.1% of the top's core of 9,111,634 um2
     - 62.1% of the top's core of 9,111,634 um2
     - 62.5% of the top's core of 9,111,634 um2
     - sign-off areas
   * - cell count (estimate)
     - partition about 17,000, top about 14,000
     - 27,744 and 11,938 at synthesis, ``BLOCK_LEN`` 8
     - 27,744 and 11,964
     - 27,701 (patched RTL) and 11,964 at synthesis. The layout keeps
       release 1.1's cells and adds 30 a partition.
     - 27,701 (ECO 1's netlist) and 12,357 at synthesis. The layout keeps
       release 1.2's cells and adds 440 a partition and 234 at the top.
     - sign-off, synth_cells
   * - ECO 1 cells (own goals)
     - partition at most 30 added (the cone's estimate), none removed,
       resized or moved, and none at the top
     - (no ECO)
     - (no ECO)
     - partition 30 added, 0 removed, 0 resized, 0 moved, top 0
     - kept from release 1.2
     - sign-off, frozen and goals
   * - ECO 2 cells (own goals)
     - partition at most 440 added (40 spare clusters), top at most 234
       (the cone's 53, 16 unused tie cells, 15 spare clusters), none
       removed, resized or moved
     - (no ECO)
     - (no ECO)
     - (no ECO)
     - partition 440 added, 0 removed, 0 resized, 0 moved, top 218 added
       (the stages' 234 less the 16 tie cells that connect to no net), 0
       removed, 0 resized, 0 moved
     - sign-off, frozen and goals
