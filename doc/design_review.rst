=========================
Nolana-ULRX design review
=========================

The architecture plan was reviewed before any design work, against the
requirements and the kit's SRAM and cell views. The review worked concrete
cases through the plan and recomputed its budgets, and only faults shown by a
failing case were kept. The findings fall into ordinary operation (O),
limits, errors and mode changes (L), budgets (B) and minor points (m). The
plan was fixed as stated below and no requirement was eased. The fixed plan
was reviewed a second time, which gave the cases R2-1 to R2-5, and the
outline's growth after synthesis was reviewed on its own, which gave the
cases G1 to G4, and the top's layout added G5. The compact outline of the
derivative was reviewed before any work on it, which gave the cases D1 to
D6. Release 1.3, the revision register and spare cells of ECO 2, was reviewed
before any work on it, which gave the cases E1 to E5, and release 1.4, the
clock power recovery and REVISION in metal of ECO 3, gave the cases F1 to
F4. Release 1.5, which completes the clock power recovery under split port
windows and moves REVISION to 0x0105 (ECO 4), gave five cases that its
section names G1 to G5, as the review of the plan names them. They are apart
from the outline review's G1 to G5, and are cited as the ECO 4 cases.
Release 1.6, the receive-path mends, was reviewed twice before its layout,
which gave the cases H1 to H9. The
Nolana-ULRX specification and the Nolana-ULRX interface specification contain every fix
that has been made. G3 and G4 are closed by the runs that
their rows name.

A covering test names the testbench and its run (the ``+test=`` argument),
or the sign-off or project check that measures the figure. Where no test
covers a finding, the table says so. Results are kept in the run records,
and a run that fails is listed with its failing case in ``tb/pending`` until
it passes.

Serious findings
================

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - O1
     - The NCO crossed the 144-sample guard with the full frequency word. The
       standard's one-tone phase term counts only symbols, so a user on
       subcarrier k jumped by (2k - 47) x 50.6 degrees at the first symbol of
       a slot (152 degrees for k = 25), enough to flip π/2-BPSK decisions
       until the next DMRS.
     - The guard advance uses the residual frequency only (frequency word
       less the nominal word of the subcarrier), and the subcarrier is part
       of the user configuration.
     - Partition bench, run ``test=data_bpsk_qpsk`` (four users on
       different subcarriers over 16 slots, every beat compared with the
       model). Top bench, run ``test=data``.
   * - O2
     - Repetitions were added without descrambling. Every one-tone NPUSCH
       repetition is scrambled afresh and the redundancy version alternates,
       so 128 repetitions gave no combining gain.
     - Each data symbol is descrambled with the Gold sequence seeded again
       at the first slot of every repetition, and only symbols of one
       resource unit and redundancy version share an accumulator slot.
     - Partition bench, run ``test=reps`` (2 repetitions of π/2-BPSK and
       4 of π/4-QPSK, every beat compared with the model). Model test of the
       combining gain.
   * - O3
     - Each user had room for one resource unit. With 2 resource units and
       2 repetitions, the first repetition of unit 1 overwrote the partial
       sums of unit 0.
     - Software assigns accumulator slots per resource unit and redundancy
       version, 32 per carrier. The scheduler refuses and flags an
       activation that overlaps another user or runs past slot 31.
     - Partition bench, runs ``test=reps`` (2 resource units with
       2 repetitions) and ``test=refuse`` (overlapping and oversized
       activations, and reuse of a stopped user's slots).
   * - L1
     - A configuration write to a user's frequency that arrived between the
       engine's read and write-back of that user, or between the lane's
       prefetch and write-back, was lost.
     - One lock per user covers every read-modify-write by any agent. Other
       accesses to the user stall, and a configuration write that meets an
       update is applied after it.
     - Partition bench, run ``test=lock`` (phase and frequency written
       during the engine update and during the block pass of the user, with
       the result read back).
   * - L2
     - After a front-end reset alone, or a strobe one sample early, the
       symbol timer lost the symbol and slot count and took a DMRS as data.
       A short symbol body never closed the sample buffer, and skipped first
       repetitions left stale accumulator contents.
     - The timer counts in core time and corrects its phase from the strobe
       within a window. A body other than 512 samples is padded or cut and
       tagged invalid. The lane carries the phase over it, the engine skips
       it and the combiner writes zero on a first repetition.
     - Top bench, run ``test=reset_dfe`` (``dfe_rst_n`` alone twice in
       mid-slot, timer position checked after each). Partition bench, run
       ``test=reps`` (invalid DMRS and data symbols in first writes and in
       later adds). The strobe window and the watchdog are
       tested in the model only. No bench run moves a strobe or drops
       samples at the top.
   * - L3
     - A reset of ``axi_rst_n`` or ``core_rst_n`` alone put the toggles of
       the 2:1 bridge out of step. The result was a write from reset-valued
       registers, a response without a request, or every later response one
       transaction late.
     - Both halves of ``axi_bridge`` reset from either reset. The AXI ready
       signals stay low during a core reset, an outstanding request is
       answered with SLVERR and a late partition acknowledge is ignored.
     - Top bench, run ``test=reset_axi`` (``axi_rst_n`` alone twice, with
       an AXI read outstanding and a read of ID after the release), the core
       resets of runs ``test=data`` and ``test=buffer`` (each with an AXI
       read outstanding and a read of ID after the release) and run
       ``test=reset_min`` (each reset asserted in each core cycle of an AXI
       write, and AXI and core resets over an AXI read). Every core or AXI
       reset is followed by a write and a read of ID from the release's
       first cycle (Nolana-ULRX test plan).
   * - L4
     - A reset of the decoder side or the core side alone cut a soft-bit
       packet. The decoder saw a tail without a header ending in
       ``dec_last``, or ``dec_valid`` withdrawn within a packet.
     - The write pointer is passed at packet ends only. A write-side clear
       reaches the read side at its next packet boundary. A read-side clear
       makes the write side drop the rest of its packet (counted) and resume
       at the next header.
     - Top bench, runs ``test=data`` (a decoder reset within a packet and
       one between packets, and core resets while the decoder reads a packet
       and on the word after a header) and ``test=buffer`` (a core reset
       within a packet), with header, length and ``dec_last`` of every packet
       checked at the decoder port.
   * - L5
     - Registering ``core_rst_n``, ``scan_en`` and ``scan_out`` at the
       partition boundary broke shift. The registered ``scan_en`` sat behind
       the closed entry gate that it has to open, and the scan outputs
       missed a 60% budget by about 4.5 ns at 40 ns.
     - Only ``smp_*``, ``cfg_*``, ``sym_*`` and ``sts_*`` are registered at
       the boundary. ``core_rst_n`` and ``scan_en`` enter unregistered, and
       ``scan_out`` is launched by the lockup latch that ends the segment,
       with no register after it, and timed against the falling edge. In the
       layout one port buffer at each level stands between that latch and
       the pin.
     - The own scan shift check, which shifts a pattern through every chain
       of the final netlists with the partitions idle, so that only
       ``scan_en`` opens their entry gates, and sign-off timing in ``shift``
       at both levels. Both passed in run record 012.
   * - B1
     - The SRAM input hold was sized at the fast corner. The kit's Liberty
       gives about 1.0 ns on DIN and BM and 0.85 ns on ADDR at the slow
       corner, so a 0.2 ns clock advance missed hold on about 545 pins per
       partition and 164 at the top.
     - The slow corner sets the hold margin. SRAM clocks arrive about 0.4 ns
       early at the slow corner and every DIN, BM and ADDR pin that still
       misses gets one delay cell, about 9,000 um2 per partition. Setup at
       these pins is negative, so the delay costs no setup.
     - Run record 012. Sign-off hold passed at both corners in both modes,
       at worst +0.086 ns in the partition and +0.070 ns at the top (fast
       corner). The hold-buffer area check passed with 4,079 um2 (0.52% of
       the standard-cell area) in the partition and 3,110 um2 (1.05%) at the
       top, against 10%. By class, the partition's SRAM inputs hold
       +0.251 ns or more at the slow corner and +0.110 ns or more at the fast
       corner with 169 hold cells (2,674 um2), and the top's +0.434 and
       +0.070 ns with 54 (691 um2).
   * - B2
     - The SRAM clock advance, counted in a skew limit taken over every
       sink, added to the register spread and exceeded 0.6 ns.
     - Skew is taken over register clock pins, as the sign-off command
       counts it. SRAM clock pins are reported separately with their
       intended advance.
     - The clock skew and insertion check, which takes skew over register
       clock pins and lists each SRAM clock pin with its advance on the
       register mean. In run record 012 it passed with 0.311 ns over 7,661
       register clock pins in the partition (limit 0.6 ns) and 0.435 ns over
       32,437 across the block (limit 0.8 ns).
   * - B3
     - The 116 AXI, ``irq`` and ``idle`` nets could not run 1,000 um along a
       40 um channel. They need 80% of its vertical tracks before repeaters
       and more than 100% with the kit's recommended layer adjustments.
     - The gap between the upper partitions is an 80 um logic column that
       holds ``axi_slave``, its port registers and repeaters. The lower gap
       is a matching column for the clock multiplexers, reset synchronizers
       and scan registers.
     - Top global route without overflow, which the trial global route
       does not yet meet (34 tracks at commit 770fdb2, none above 97%, run
       record 005, Clock gating of register banks). Floorplan check in CI.
   * - B4
     - The two soft-bit SRAMs and their band filled the spine beneath the
       pin edge of the upper-right partition and left no room for its pins.
     - Every partition pin lies in the inner 150 um of its spine edge, on
       Metal2 and Metal4, and the spine keeps a 30 um routing strip under
       the upper-right partition.
     - Pin placement script, with the window checked by the floorplan check
       in CI. Top global route.
   * - B5
     - The top's 53% utilization did not follow from the outline. The area
       left by the partitions gives 43% to 47% with the estimated top cells.
     - Utilization is defined per level. The top's figure is set by the
       spine height from the synthesized area, as near 53% as the SRAM band
       allows, and otherwise recorded with its reason.
     - Utilization printed by each level's outline script and held by the
       floorplan check in CI.

Minor findings
==============

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - m1
     - A two-entry decoder output stage with a three-cycle refill drains at
       most 67 M words/s instead of 100 M words/s.
     - Four entries.
     - Not measured. The top bench drains with ``dec_ready`` held high in
       several runs but does not check the rate.
   * - m2
     - The throughput figure could pass while a late pass overran its
       buffer half.
     - A sticky overrun bit. The sustained workload also requires zero
       ingress, soft-bit and overrun counts.
     - Top bench, run ``test=workload`` (overrun bits, FE_DROPS, SB_DROPS
       and PSTATUS read at the end). Partition bench, run
       ``test=throughput``.
   * - m3
     - One LLR scale per carrier cannot serve users with 1 and 128
       repetitions at once, 21 dB apart.
     - A per-user shift for the number of repetitions combined.
     - Partition bench, run ``test=data_bpsk_qpsk`` (LLR shifts 0 to 3 in
       the headers). Top bench, run ``test=data`` (two carriers with LLR
       shifts 1 and 3, one of them with its own gain and scale, every word
       compared with the model).
   * - m4
     - The π/2 and π/4 rotations must follow the standard's symbol counter,
       which includes DMRS symbols.
     - Stated for the engine and the demapper.
     - Partition bench, runs ``test=data_bpsk_qpsk`` and ``test=reps``.
   * - m5
     - Decision-directed tracking fails at the low SNR at which many
       repetitions are used.
     - A per-user DMRS-only tracking mode.
     - Not covered. No bench case sets DMRS-only tracking.
   * - m6
     - The readout figure left out the header beats (12,416 cycles, not
       12,288).
     - Corrected. It is still below one symbol of 31,680 cycles.
     - Derived in the Nolana-ULRX specification, section Schedule and
       throughput.
   * - m7
     - The SRAM read delays were taken from the lightest table entries.
     - 6.5, 5.2 and 6.6 ns at real slew and load.
     - Sign-off setup at the slow corner in run record 012, +0.606 ns in
       the partition and +0.697 ns at the top.
   * - m8
     - The partition's shift SDC cannot name its clock after a port that
       the partition does not have.
     - ``scan_clk`` is created on the partition's ``core_clk`` port.
     - Sign-off timing of the partition in ``shift``, which passed in run
       record 012 (worst hold in ``shift`` +0.086 ns at the fast corner).
   * - m9
     - The D and SCD checks of scan flip-flops hold in both modes, so each
       mode must time the other mode's paths between trees.
     - Asynchronous bounds from clock to clock in ``func``. Functional
       crossings in ``shift`` repaired or listed with a reason.
     - Sign-off timing in both modes at both levels, which passed in run
       record 012. By its hold table, the top's paths between unrelated
       trees hold +0.101 ns in ``shift`` at the fast corner, and the
       asynchronous crossings meet their bounds in ``func`` by +0.697 ns or
       more at the slow corner.
   * - m10
     - A FIFO clear passed through a bit synchronizer can arrive after the
       pointer jump that it should precede.
     - Each clear is passed as a level through a synchronizer and
       acknowledged. The partner clears its own pointers on its own clock,
       and the FIFO reopens only when both sides have cleared. Each minimum
       reset length covers three cycles of the slowest partner clock.
     - Top bench, run ``test=reset_min`` and the resets of runs
       ``test=reset_axi``, ``test=reset_dfe``, ``test=data`` and
       ``test=buffer``, which hold each reset for its minimum length.
   * - m11
     - The 2:1 crossing sees 5% OCV on two separate trees, about 0.2 ns at
       the fast corner.
     - A trunk for ``axi_clk`` of the same buffer types as the ``core_clk``
       tree, and the remaining bridge hold repaired at the bridge.
     - Sign-off hold at the fast corner, run record 012 (+0.070 ns at the
       top). By class, ``core_clk`` to ``axi_clk`` holds +0.297 ns and
       ``axi_clk`` to ``core_clk`` +0.160 ns at the fast corner, with 2 hold
       cells (14.5 um2) on the crossing.
   * - m12
     - The growth from scan, tree and repair was given as 15 points of
       utilization.
     - About 30% of the cell area, about 6 points.
     - Run record 012 measures it and does not bear the fix out. The
       partition stands at 52.9% at the floorplan, 61.7% after placement and
       64.7% after routing ((777,848 + 500,796) / 1,976,716 um2, with the
       sign-off standard-cell area). The growth is 11.8 points, 43% of the
       synthesized cell area of 544,872 um2, about twice the fix's figure. The
       top's own cells grew by 36% (219,836 to 299,826 um2). The floorplan
       check fails a placed utilization more than 10 points over the
       target.
   * - m13
     - The platform's 40 um macro halo leaves no rows in a 60 um band.
     - Halo at most 10 um on the pin side, and 70 um bands.
     - Floorplan check in CI.
   * - m14
     - A partition width off the routing pitch puts the pins of mirrored
       copies off track.
     - Outlines on the pitch grid.
     - Floorplan check in CI.
   * - m15
     - The SRAMs' fast view is characterized at -55 C and the cells' at
       -40 C.
     - No change. The fast corner uses the kit's only fast SRAM view, and
       the difference is noted.
     - None.
   * - m16
     - The AXI and decoder output minimum delays were thought to need hold
       cells.
     - No change. An output ``-min`` of 0.8 or 0.5 ns is an external
       minimum delay, which loosens the output hold check.
     - None.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - R2-1
     - The tracking loop had no acquisition and could lock with every bit
       inverted. A π/2-BPSK user starting 180 degrees off with a phase gain
       of 1/4 gets 45 degrees of correction at its DMRS, and six decision
       updates pull it back. About half of the π/2-BPSK users start on the
       wrong side, and with DMRS-only tracking five of 16 slots pass before
       the error falls under 45 degrees.
     - At a user's first valid DMRS symbol the phase is corrected by the
       whole measured angle, and no decision-directed update is made before
       it.
     - Partition bench, run ``test=phase_acquire`` (two users with unknown
       start phase, every data symbol after the first DMRS checked for its
       sign). Model tests of a user half a turn off that acquires at its
       first DMRS, and of the inverted lock that a partial first correction
       gives.
   * - R2-2
     - Long transmissions lost alignment at the uplink gap. The standard
       postpones a transmission by 40 ms after every 256 ms (3GPP TS 36.211,
       NPUSCH mapping to physical resources). A user with 3 resource units
       and 4 repetitions sends 192 slots and is silent for 20 slots after
       slot 128, while the scheduler counted on, and the combiner added noise
       and descrambled at the wrong position.
     - The user is suspended for 20 slots after every 128 slots sent. Its
       counters, scrambler and loop are held and the phase advances by the
       residual frequency only.
     - Partition bench, run ``test=ul_gap`` (two users across the gap,
       every beat compared with the model). Model test of the uplink gap.
   * - R2-3
     - A slow decoder lost packets that the accumulators could have held.
       128 π/4-QPSK packets of 49 words end together (6,272 words) and are
       read out in 12,416 cycles. A decoder taking 25 M words/s accepts
       about 2,700 words in that time and the buffer holds 1,024, so about
       50 packets were dropped, although sending all of them takes
       28,900 core cycles of the 40,320 for which the accumulators stay
       valid.
     - The arbiter grants a packet only when the soft-bit buffer has room
       for all of it. A waiting packet is dropped and counted only when its
       accumulator slot is written by the next codeword.
     - Top bench, run ``test=buffer`` (20 packets of 24 users behind a
       stalled decoder, the waiting packets of three carriers dropped when
       their next codeword writes the slot, then a slow decoder that frees
       room for the fourth, and every missing packet counted). Partition
       bench, run ``test=readout_drop``. Model test of the drop rule.
   * - R2-4
     - A core reset could leave the decoder stuck in a packet. With 11-bit
       pointers and a packet that spans pointer values 2,020 to 20, a core
       reset while word 2,030 is read clears the write pointer to 0, and the
       read side finds the FIFO empty at 0, before ``dec_last``. The
       published pointer also jumps by 25 or 49, which changes several Gray
       bits at once.
     - The committed pointer is passed by request and acknowledge into a
       read-side register that a core reset leaves unchanged until the
       packet under way ends. No new packet is written until the read side
       has acknowledged the clear.
     - Top bench, runs ``test=buffer`` (a core reset on word 30 of the
       packet that holds the buffer's address wrap, 14 words ahead of the
       wrap) and ``test=data`` (a core reset while the decoder reads a
       packet, which must still end whole, and one on the word after a
       header).
   * - R2-5
     - A reset of one domain changed signals of running logic in another
       domain asynchronously. ``dfe_rst_n`` cleared the core-side read
       pointer at once, so the FIFO's empty flag, tag and strobe changed
       within the setup window of the running ``carrier_gain`` and
       ``symbol_timer``. ``axi_rst_n`` did the same to ``reg_block`` through
       the bridge. ``reset_sync`` protected the release only.
     - The partner-domain clear is asserted on that domain's clock, and the
       FIFO or bridge outputs are masked before the cleared pointer or
       toggle arrives. The minimum reset lengths cover this.
     - Top bench, runs ``test=reset_dfe``, ``test=reset_axi`` and
       ``test=reset_min`` (each reset at its minimum length from a random
       start state, asserted in each core cycle of an AXI write, core and
       front-end resets in each of 16 core cycles of a sample crossing, then
       all four together).

Review of the grown outline
===========================

The partition's cell count at synthesis came out well above the plan's
estimate, so the partition's outline and with it the top's die grew from the
plan's sizes to those given in the Nolana-ULRX specification, sections
Hierarchy and names and Floorplan. This change, with the block length of 8
(commit 83df048) on which it rests, was reviewed independently against the
requirements and the plan only. The findings and their state are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering run
   * - G1
     - The cell count quoted for the change was wrong. The change quoted
       27,521 cells at a block length of 8, from a synthesis with clock
       gating, while the flow's synthesis of the same partition then gave
       38,532 cells (6,495 registers), because it did not yet infer clock
       gates.
     - minor
     - The tool's figures are quoted. With inference (commit 4e422e9) the
       flow's synthesis gives 27,636 cells and the same 6,495 registers.
     - Run record 005, Clock gating of register banks (38,532 at commit
       0dc06e8, 27,636 at commit 770fdb2).
   * - G2
     - The top's utilization was quoted as 38.5%, where the top's outline
       script recorded 37.7% at that time.
     - minor
     - The flow's figure is quoted, 38.8% at the outline at commit
       770fdb2. The reason for a figure below 53% stands. The SRAM row
       needs 329.77 um of the spine, and 53% would need a spine of about
       230 um, lower than the SRAM.
     - The top's outline script at every synthesis. Run record 005 gives
       44.3% after placement.
   * - G3
     - The register banks were not clock-gated in the netlist. The
       idle-power budget (15% of full load) would then be met only because
       the full load was inflated by ungated banks, and it would likely fail
       once the banks were gated, unless the top's own banks were gated too.
     - serious if left
     - Fixed in the partition by clock gating in synthesis (commit 4e422e9),
       which infers 1,160 gates. At the top synthesis infers none behind the
       clock muxes, so the banks are gated by 39 gates in the RTL over 2,135
       bits (commit 2d803ee). Closed: the final layouts meet the budget.
     - The idle-power check (``make nolana_ulrx-idle-power``). On the
       synthesized top at commit 2d803ee with the placed partition it gave
       6.6% (1.99 of 30.33 mW), against 20.2% before the gates; on the final
       netlists of both levels at commit 314bf6c, 8.3% (4.13 of 49.80 mW,
       run record 011).
   * - G4
     - The functional path from ``u_carrier2/scan_out[3]`` to the top's
       ``scan_out[3]`` was 0.14 ns short at 8.680 ns in the top's synthesis
       estimate. The scan outputs have no register at the top, and their
       wires run about 210 um further than planned.
     - minor
     - Closed without an exception or a register: on the routed layout the
       path meets its budget. The scan outputs are timed on ``scan_clk`` in
       ``shift`` under a written budget and on ``core_clk`` in ``func``.
     - Sign-off ``slack`` of the top in both modes (whole run on the layout
       of commit 314bf6c, run record 011), and flat timing across the
       partition edge on the same layouts: the worst path into a
       ``scan_out`` port has +1.230 ns of setup at the slow corner.

The layout of the top later showed a case of its own, which is listed here
with the others of the grown outline, as it changes the outline. It was found
by the router, not by a reviewer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering run
   * - G5
     - With logic columns of 80.16 um, the columns' mouths, where the
       spine's nets turn north and south beside the partitions' pin rows,
       held the bridge, the port registers and the clock leaves at up to
       90% density. Detailed routing of the top left 880 violations there
       after 18 passes, and the ECO's edits 1,567.
     - serious
     - The columns are 120.00 um (250 sites) wide, which made the die
       3,628.80 um wide with the partition of that time, and 3,629.76 um in
       release 1.0 (run record 012). The routed top then closes with no
       violation in 28 s.
     - Run record 010; the router's count and sign-off ``routing`` and
       ``drc`` of the top.

No fault was shown for the clock insertion delay and skew, the IR drop, the
hold-buffer budget, the channel capacity, the partition port budgets or the
``scan_en`` budget of the grown outline. These were estimates by hand, not
runs. The ``core_clk`` insertion delay was estimated from the kit's Liberty at
about 2.0 ns within a partition and about 3.0 ns from the pin, against limits
of 2.7 ns and 5.1 ns.

Review of the compact outline
=============================

Release 1.0 leaves the top's own utilization at 35.3%, because the spine must
be as high as the soft-bit SRAM row with its pin band and routing strip. The
derivative keeps the RTL, memories, clocks, modes, ports and every target of
release 1.0, and changes only the outlines, the macro and pin placement, the
power grid, the clock tree and the scan stitch, to reach 53% at the top
(Nolana-ULRX specification, section Compact outline). Before any work on it,
the derivative's plan was reviewed against the requirements, the kit's SRAM
and technology views and the layouts and run records of release 1.0. Two
floorplans were worked through: A, the spine of release 1.0 cut down to the
SRAM height with narrower logic columns, and B, a centre column holding both
soft-bit SRAMs turned R90 and stacked in its southern half. B was kept with
the fixes below, and no requirement was eased. Run record 014 holds the
trials of the compact outline at placement and global route, and run record
015 its closure and clean sign-off. Each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - D1
     - In A, the SRAM nets leave the row's west end through a strip of 20 um
       under a 240 um spine. The strip has 96 horizontal tracks on Metal3
       and Metal5 for about 176 SRAM nets, 183% of its capacity before the
       tied inputs are counted. The read data pins (``B_DOUT``) of the
       eastern SRAM lie 685 to 1,371 um from their logic, while each may
       drive only 0.064 pF, about 350 um of Metal3.
     - serious
     - A is dropped. A band that can carry the nets needs at least 55 um,
       and with the 120 um columns that routed in release 1.0 the top then
       reaches 41%, or 38% with the 30 um strip kept.
     - The arithmetic of the Nolana-ULRX specification, section Compact
       outline, subsection Why a shorter spine is not enough.
   * - D2
     - For 53%, A needs logic columns of about 55 um. In release 1.0, columns
       of 80 um left 880 routing violations at their mouths and only 120 um
       routed (G5).
     - serious
     - A is dropped. With 120 um columns even its 240 um spine stays near
       45%.
     - As D1.
   * - D3
     - In B, the two turned SRAMs stacked are about 1,379 um tall, while the
       distance from the south core edge to the channel is about 1,321 um.
       The pin windows of both lower partitions then face an SRAM, and the
       88 um of column beside the stack has 366 vertical tracks for the
       lower partitions' 368 nets, the SRAMs' 176 nets and the trunks.
     - serious
     - One turned SRAM stands in each half of the column, in its outer
       part and at least 150 um clear of the channel. The register block and
       the partition port registers hold the middle of the column, facing
       the pin windows, and each SRAM's capture flip-flops stand beside its
       pins.
     - Run record 014. The global route of the compact top ran 1 track over
       after trial 3, and its detailed route ended with no violation. The
       column's logic is placed freely there, since trial 2's fences in the
       plan's order overflowed by 57,545 tracks. The floorplan check of the
       compact variant (``scripts/check_floorplan.py``) holds each SRAM R90
       in the column, pins east and at least 150 um clear of the channel,
       and the partitions' pin windows.
   * - D4
     - B's die was given as 3,430 x 2,700 um (1.27:1), while the plan's own
       inputs give 3,448.3 x 2,729.2 um.
     - minor
     - Every figure recomputed on the site and row grid.
     - The outline scripts give 1,542.24 x 1,319.22 um for the partition
       and 3,444.96 x 2,721.60 um for the top (1.27:1), run record 014. The
       heights are the plan's. The partition is 1.92 um narrower than the
       plan's 1,544.16 um, since the script keeps release 1.0's rule of the
       fewest whole sites for 53% (3,171, where the plan took 3,175), and the
       top 3.84 um narrower than the plan's 3,448.80 um.
   * - D5
     - Rounded as in release 1.0, B's channel came out at 41.8 um, over the
       40 um limit, or else the partition at 2,042,924 um2, over the goal of
       2,040,000 um2.
     - minor
     - Partition 1,544.16 x 1,319.22 um (343 core rows, 2,037,087 um2),
       centre column 320.16 um, channel 37.8 um (10 rows), which gives
       53.5% and a die of 3,448.8 x 2,721.6 um (1.27:1).
     - Sign-off goal ``die_area_um2`` at both levels in run record 015, on
       2,034,554 um2 (goal 2,040,000 um2) and 9,375,803 um2 (goal
       9,910,000 um2), which the outline scripts give against the plan's
       2,037,087 and 9,386,254 um2 (D4). The channel and column are as
       planned. Floorplan check of the compact variant
       (``scripts/check_floorplan.py``) on the channel's height (37.80 um,
       limit 40 um).
   * - D6
     - The plan placed the SRAM signal pins on Metal2 and Metal3. The kit's
       LEF has every signal pin on Metal2, so a turned SRAM's pins are
       reached from Metal3 through Via2.
     - minor
     - Corrected in the plan.
     - Routing and DRC of the compact top, run record 015. The router's
       detailed route of trial 3 ended with no violation (run record 014).

No fault was found in the ``fe_*`` and ``dec_*`` budgets over the channel of
about 1.5 mm, where the ``dec_*`` nets (about 0.29 pF each) need a drive-2
register or a buffer. The AXI, ``irq`` and ``idle`` budgets, the scan hops
between partitions, the Metal5 stripes laid over a turned SRAM's supply pins
and the ``core_clk`` insertion delay were also worked through without a fault.
The farthest partition clock pin lies no farther from the south pins than in
release 1.0 (about 1.5 mm), so the tree does not grow. These were
checks by hand. The budgets, the insertion delay and skew and the IR drop of
the built outline are measured in run record 015. Built, the tree builder
and the repair cloned the clock muxes, which kept registers off the trunks
until the clones were merged back (run record 014).

Review of ECO 2
===============

Release 1.3 adds a read-only REVISION register at 0x0020 and spare cells at
both levels to release 1.2's routed layouts, so that a later fix can be made
in metal alone and seen by software (Nolana-ULRX specification, section
Revision register and spare cells (ECO 2)). Before any work on it, the plan
was reviewed against the requirements, release 1.2's scripts, checks, cases
and run records, the kit's views and the sign-off command's notes. The plan
was fixed as stated below, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - E1
     - The cone comparison of ECO 1 takes tie cells as constants. With
       REVISION at 0x0103 only bits 0, 1 and 8 change function. The other
       13 bits read 0 in both releases, so they look unchanged and get no
       read path, and the unused cell of each pair has no load. No tie pair
       then reaches the layout, and a later value such as 0x0104 needs new
       gates for bit 2, which metal alone cannot give. The sign-off
       command's ``equiv`` still passes, since every bit is a constant
       either way.
     - serious
     - The top's stage places the wrapper's 32 tie cells by name, in pairs
       beside the read multiplexer, and copies the read term of all 16
       bits. The cone comparison takes the wrapper's outputs as free
       inputs.
     - Own check ``nolana_ulrx-revision``: every REVISION bit of the final
       top netlist is followed through the read path to one cell of its
       pair, with both cells present, and the value read through. Its
       self-test sees it fail on netlists with a bit folded to a constant,
       with a pair's unused cell removed and with a bit moved.
   * - E2
     - The ``clock_tree`` item under ``[frozen]`` counts every added flop as
       a change of the tree, so each spare flop fails it, about 40 in the
       partition and 15 at the top.
     - serious
     - ``except = ["spare_*"]`` under ``[frozen]`` of both ECO 2
       configurations, with its reason.
     - ``frozen`` passing at both levels (``carrier_rx-compact-eco2``,
       ``nolana_ulrx-compact-eco2``) in the clean make signoff run of
       release 1.3.
   * - E3
     - Release 1.2's register run reads 0x0020 and expects 0 with SLVERR,
       and writes it and expects SLVERR. On the patched RTL the read returns
       0x0103 with OKAY and the write is ignored with OKAY, so ``bench``
       fails.
     - serious
     - Release 1.3's model and register run take REVISION at 0x0020 and
       probe the unmapped space at 0x0024. Releases 1.0 to 1.2 keep their
       runs.
     - Top bench, run ``test=regs_revision`` of release 1.3 on the patched
       RTL (REVISION read and written under each byte strobe at 0x0020, the
       unmapped probe at 0x0024), which fails on release 1.2's RTL with 47
       errors.
   * - E4
     - The plan's 40 clusters on a 150 um grid disagree. Over the 1.47 mm2
       of partition core that the SRAMs leave, a 150 um grid gives about 65
       clusters (715 cells), while 40 clusters give a pitch of about 190 um
       (440 cells). A ``cells_added`` goal taken from one figure fails a
       layout built from the other.
     - minor
     - About 40 clusters on a grid of about 190 um.
     - Sign-off goal ``cells_added`` of ``carrier_rx-compact-eco2``.
   * - E5
     - A spare flop that a fix clocks from its nearest leaf net can be that
       net's ninth sink, over the kit's fanout limit of 8. A plain
       ``sg13g2_dfrbpq_1`` spare has no scan input, so a register added
       from it sits on no chain.
     - minor
     - The spare flop takes its clock from the nearest leaf net with fewer
       than 8 sinks, and it is an ``sg13g2_sdfrbpq_1``, which joins a chain
       in metal through its scan input and enable.
     - The metal-only procedure of the Nolana-ULRX integration notes,
       section Release 1.3, and the scan table of the Nolana-ULRX
       specification, section Scan, which lists the spare flops apart.

No fault was found in the register map at 0x0020 and a write to a read-only
register, in ``equiv`` and ``rtl`` with cells that drive no load, in one tie
cell driving every input of a cluster, in spare flops with a tied clock
under the crossing and unclocked-register checks, in ``placement`` under
``[frozen]`` with the fill removed and put back, in the own checks with
spares that drive no load (hold buffers are found by name and by delay
chain), in idle power and IR drop, which the spares raise by leakage alone,
or in the shapes of the cells that the SRAM libraries share. These were
checks by hand. The review took a cluster as about 171 um2, which is its
area with a plain ``sg13g2_dfrbpq_1``. With the scan flop of E5 the kit's
LEF gives 185.07 um2, so 40 clusters add 0.38 points of partition
utilization, not 0.35.

Review of ECO 3
===============

Release 1.4 resizes buffers of the partition's ``core_clk`` tree on release
1.3's routed layout to lower its power, and moves REVISION to 0x0104 at the
top in metal alone (Nolana-ULRX specification, section Clock power recovery
and REVISION in metal (ECO 3)). Before any work on it, the plan was
reviewed against the requirements, release 1.3's scripts, configurations
and run records, the partition's sign-off power report of release 1.3, the
kit's views and the sign-off command's notes. The plan was fixed as stated
below, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - F1
     - Moving bits 0 and 1 to their ``sg13g2_tielo`` and bit 2 to its
       ``sg13g2_tiehi`` leaves three tie cells without a net and gives three
       others their first one. The sign-off command counts a cell only
       while one of its pins has a net (run record 017 counts 218 of the 234
       cells added, the 16 unconnected tie cells left out), so the top's
       ``frozen`` item gives 3 cells added and 3 removed against goals of 0,
       and the top fails.
     - serious
     - The top's goals allow 3 cells added and 3 removed, with that reason,
       and none resized or moved. ``base_layers`` under ``[frozen]`` shows
       that the change is metal-only.
     - ``frozen`` and ``goals`` at the top (``nolana_ulrx-compact-eco3``) in
       the clean make signoff run of release 1.4, run record 018.
   * - F2
     - The incremental router of the ECO 2 stage changed 291 nets at the
       top, four partition clock nets and the Metal2 wire of ``dfe_rst_n``
       among them. The top's ``[frozen]`` compares no wire layers, so a
       metal-only release could change upper masks and partition clock
       arrivals unseen.
     - medium
     - The three nets are routed with every other net held. ``layers``
       under ``[frozen]`` lists every routing and via layer that their old
       and new wires do not use.
     - ``frozen`` with ``layers`` at the top, run record 018. The metal
       stage's compare of the written DEF against release 1.3's final DEF,
       in which 3 of the 15,943 nets have new pins and wiring and no other
       net, component, pin or special net differs. Its self-test (``make
       nolana_ulrx-eco3-compare-self-test``) sees it fail on a moved cell, a
       removed fill cell, a held net's wire moved, a via taken off a held
       net, a moved supply wire, a held net with an extra pin and a moved
       net whose wire is not the routed one.
   * - F3
     - A leaf with 7 sinks sized down to ``sg13g2_buf_2`` has about 106 ps
       of clock-pin slew at typical. A spare flop hung on it later adds
       about 23 fF and takes it to about 152 ps, over the sign-off's
       150 ps, and 78 of the 293 leaves off port paths with fewer than 8
       sinks would exceed it if sized to 135 ps. The repair would be a
       resize, which is not metal-only.
     - medium
     - Each leaf keeps 150 ps at typical with one more sink at the spare
       grid's reach (25 fF). The integration notes state that margin.
     - The resize stage's spare corner, typical with 25 fF added at every
       candidate leaf's driver, which keeps 16 leaves at their size, and
       its worst slew there of 150.0 ps (run record 018). The sign-off's
       ``clocks`` item.
   * - F4
     - Smaller leaf gates raise the antenna ratio of upper clock wires that
       do not change. A Metal4 drop of 250 um and 0.2 um width has a ratio
       of 69 on ``sg13g2_buf_8``, 159 on ``buf_4`` and 235 on ``buf_2``,
       over the rule's 200, so ``antenna`` fails or the repair adds diodes
       outside the estimate.
     - medium
     - A resize that would need a diode is not made. ``check_antennas``
       runs on the resized database before routing, and any diode would
       count in the estimate.
     - The resize stage's ``check_antennas`` before routing, with 0
       violations and no resize taken back (run record 018). ``antenna`` at
       the partition (``carrier_rx-compact-eco3``).

The review also corrected the window of the sign-off's ``clocks`` item for
registers on port paths in a partition with macros, which is 3% of the
period or 500 ps of the mean arrival, not 2%. No fault was found in the
block's skew, which falls because slower leaves in the partitions move the
earliest arrival later, in the 20 ps window against the hold margins at the
partition pins (flat timing at least +0.236 ns there, ``core_rst_n``
removal 1.34 ns), in the shift hops between partitions through the lockup
latches, in the SRAM clock advance, or in the power goal, where leaves
sized to 150 ps could save about 1.9 mW against the 1.16 mW needed and the
registers' clock-pin power barely changes with slew. These were checks by
hand. Built, the port-register window kept 138 of the 337 candidate leaves
at their size, and release 1.4 does not reach the power goal (Nolana-ULRX
specification, section Clock power recovery and REVISION in metal
(ECO 3)).

Review of ECO 4
===============

Release 1.5 resizes buffers of the partition's ``core_clk`` tree again on
release 1.4's routed layout, with the port-register window split into one
for the registers on data ports and one for those that the reset alone
reaches, and moves REVISION to 0x0105 at the top in metal alone
(Nolana-ULRX specification, section Clock power recovery completed and
REVISION 0x0105 (ECO 4)). Before any work on it, the plan was reviewed
against the requirements, release 1.4's scripts, constraints,
configurations and records, and the sign-off command's notes and its
procedures for port budgets. The plan was fixed as stated below, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - G1
     - Every port budget of the partition, the minimum delay of 0 on
       ``core_rst_n`` among them, counts from the register nearest the mean
       clock arrival (``at_mean_arrival``). The sign-off derives that
       register afresh on each layout, but the resize stage of release 1.4
       read the previous release's written constraints, which keep the
       register chosen when the tree was built. ECO 3 already moved the mean
       about 29 ps later at slow, and ECO 4 could move it about 75 ps more.
       The stage would then judge port hold, input setup and removal against
       a reference that the sign-off no longer uses.
     - serious
     - The stage reads the committed constraints with the tree built, and
       again after the leaf pass, after each accepted upper-level resize and
       whenever the mean has moved 2 ps. The mean may move by no more than
       the worst fast-corner port-path hold and removal slacks less the
       50 ps floor. The stage prints the reference register, the mean and
       those slacks before and after.
     - The resize stage's printout (run record 019). Setup and hold of the
       partition in ``func`` and ``shift`` at sign-off; the port row of
       hold by class, release 1.5 against 1.4.
   * - G2
     - The skew cap (latest 2.232 ns, earliest 1.676 ns) is the own clock
       check's measure, at slow without derates and with the SRAM pins
       apart. The stage read late arrivals with the 5% derate on every
       clock pin, SRAMs included, and printed 1.505 to 2.526 ns for ECO 3.
       A cap in that form rejects every trial or cannot be checked, and a
       fixed floor of 1.676 ns also rejects resizes that move the earliest
       register a little earlier while room remains.
     - medium
     - The cap is the own check's measure: the latest register by 2.232 ns
       and the spread at most 0.556 ns, the earliest free to move. The stage
       takes the own check's arrivals of release 1.4 and adds its own shifts
       without the derate, and stops when the start does not give release
       1.4's figures.
     - The own clock check at slow and fast on release 1.5. The stage's
       figures of the start against the own check's on release 1.4.
   * - G3
     - The 150 ps window for the registers on the reset alone rests on the
       top's removal slack of 1.34 ns, a figure found by hand in the review
       of ECO 3 and printed by no run or check. The binding removal check is
       the partition's own, against a minimum delay of 0 on ``core_rst_n``,
       and its worst slack was recorded nowhere.
     - medium
     - The specification states, from runs on release 1.4, the partition's
       worst removal slack on ``core_rst_n`` at slow and fast in ``func``
       and ``shift``, and the top's flat removal slack at both corners.
       Every removal endpoint keeps the hold floor, and the stage counts
       the removal checks among its minimum-delay endpoints.
     - The removal rows of hold by class and flat timing, release 1.5
       against 1.4, and their self-tests. The stage's count of 4,025 removal
       checks among 19,946 minimum-delay endpoints.
   * - G4
     - The top's ``layers`` were defined as those that bit 0's old and new
       wires do not use, so a route that climbed to Metal4 would shrink the
       list and still pass.
     - minor
     - ``layers`` is fixed in advance as Metal4, Metal5, TopMetal1,
       TopMetal2, Via3, Via4, TopVia1 and TopVia2, from bit 0's wire in
       release 1.4 (Metal1 to Metal3, Via1 and Via2).
     - ``frozen`` at the top (``nolana_ulrx-compact-eco4``); the metal
       stage's compare and its printed layers.
   * - G5
     - Release 1.4's resize stage is keyed on its script and settings, so
       editing the shared script for two windows, a fresh reference or the
       skew cap would run ECO 3 again and could change release 1.4. The
       plan also quoted +0.074 ns, the top's worst hold inside the top, as
       the margin at the data ports, and said that a 20 ps window kept the
       138 leaves where the stage's 15 ps window before routing did.
     - minor
     - ECO 4's sets, windows and caps come in through settings of its own,
       and ECO 3's settings are unchanged. The clean run compares release
       1.4's rebuilt DEFs with run record 018's. The margin at the
       partition pins is flat timing's +0.236 ns. The stage prints the room
       left in each set before it resizes.
     - The sha256 of release 1.4's final DEFs in run record 019. The
       stage's printout.


No fault was found in these, which were checks by hand: bit 0 alone
changes from 0x0104 to 0x0105, and the top's goals of 1 cell added and 1
removed follow the counting rule of run records 017 and 018. Bit 0's wire
reaches Metal3 as the corrected procedure routes it. The timer checks
recovery and removal by default, and the stage's floor reads
minimum-delay paths. In ``shift`` the stage's constraints time both the data
and the scan inputs. The sign-off's port skew limit is 0.5 ns, and the
registers on the reset alone end by about 2.03 ns, inside the 2.232 ns cap.
Partition and block insertion and block skew stay in budget, a later
capture clock only adds recovery slack at the top, and idle power,
clock-pin slew and the antenna rule are unchanged. The power goal needs
0.343 mW more than release 1.4's 21.14 mW, and the block goal needs each
partition at 20.94 mW or less.

Review of release 1.6
=====================

Release 1.6 mends three faults of release 1.5 at the ports (Nolana-ULRX
specification, section Release 1.6: receive-path mends laid out afresh). The
change was reviewed against the requirements, the plan and release 1.5's
RTL, first as a functional ECO that refused a grant meeting the combiner's
item and ended a cut symbol at the next symbol's first block, and again once
those parts were redesigned. Each case was worked on a partition bench of
the review's own or by cycle tables. The change was fixed as stated below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - H1
     - A grant taken while the combiner's item for the head slot was past
       DECIDE still let that item set the slot's invalid and saturation
       flags before the header was formed (header 0x00000800 where the old
       codeword had bit 22 set), with the old data beats.
     - high
     - A first write sets the flags in the cycle of its data write, and the
       combiner holds an item for the slot being read in DECIDE and WRITE
       until the header and the first word are read.
     - ``readout_drop_0106`` (partition), ``buffer_0106`` (top). The
       review's bench gave no wrong beat or flag at 131 grant offsets.
   * - H2
     - Refusing a grant that meets the combiner's item broke the ``sym_*``
       rule that a grant brings a header, which the partition testbench
       counts as a lost packet, and held the top's arbiter for 67 cycles.
     - medium
     - Every grant is taken and the combiner waits instead, at most 5
       cycles. A grant that meets the drop itself brings no header, as the
       Handshakes row states.
     - ``readout_drop_0106``, ``buffer_0106``.
   * - H3
     - A symbol cut by a load and ended at the next symbol's first block
       ran its engine after that block had filled: with 14 users or more at
       ``BLOCK_LEN`` 8 the block's deadline passed (PSTATUS 0x2) and a block
       was lost.
     - high
     - The partition is unchanged, and the timer sends every body whole.
     - ``onair_0106`` (top).
   * - H4
     - The stated margin before the next symbol's sample 0 was wrong at
       ``BLOCK_LEN`` 32.
     - high
     - No cut body reaches the partition, so no margin is needed.
     - ``onair_0106``.
   * - H5
     - A carrier disabled in CTRL inside a body left the body short and the
       partition's symbol open, as in release 1.5.
     - high
     - The watchdog fills the rest of the body with zero samples while the
       carrier is disabled.
     - ``onair_0106`` (a disable after body sample 300).
   * - H6
     - A closing sample tagged invalid, the second design, left the sample
       buffer serving the wrong half after a last block in half 0, overran
       at full load for cuts at block boundaries, lost the next symbol for
       early cuts and could strand a lane pass started in its stopping
       cycle.
     - high
     - The closing sample was dropped with the cut, so the partition keeps
       release 1.5's buffer and lane.
     - ``onair_0106``.
   * - H7
     - A stop that applied outside a symbol in the cycle in which the
       partition opened the next one started the packet queue's walk, and
       the Gold unit then took the shared read port from it, freeing the
       wrong slots (occupied 0x3 instead of 0x20), in release 1.5 as well.
       The DMRS walk made the window longer at every DMRS symbol.
     - high
     - The sequencer starts a symbol's Gold walk only once the queue's walk
       has ended.
     - The review's bench (offsets 40 to 55). No run of the testbench: its
       stop writes cannot be timed to the cycle of a symbol's opening.
   * - H8
     - The documents left out REVISION 0x0106 and kept the data flow's "cut
       to 512" beside the new rule.
     - medium
     - Both are stated.
     - ``regs_revision_0106`` (top).
   * - H9
     - The slot-freeing figures of the stop table did not hold for a held
       walk.
     - low
     - With the Gold walk waiting for the queue's walk, the figures hold;
       the Partition registers section says so.
     - None.


The DMRS arithmetic was checked in full, c(n) against the recurrence for
every n up to 20,479 and 6,400 random cases of the Gold unit, with the walk's
577 cycles for 32 users against the schedule. The view port's values are
steady during the walk. No combinational loop was found, and the combiner's
wait lasts at most 5 cycles. Timing, synthesis and layout were not reviewed.
