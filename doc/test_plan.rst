=====================
Nolana-ULRX test plan
=====================

Nolana-ULRX is verified at both of its levels, the carrier partition
``carrier_rx`` and the top ``nolana_ulrx``, by a self-checking testbench of
each level. Both testbenches are written from the Nolana-ULRX specification
and the Nolana-ULRX interface specification. The expected results come from
the Python reference model in ``model/``, which is bit-exact at ``sym_*`` and
``dec_*``. The testbenches run on the RTL in the sign-off command's ``bench``
check and on the netlists in its ``gatesim`` check. The project's own checks
cover what the sign-off command does not measure.

Testbenches
===========

Each run of a testbench is selected by ``+test=NAME`` and reads its case from
``tests/cases``. A case is an operation list (``*.ops``) and, where packets
are compared, the expected words (``*.expect``). Both are written by
``tests/gen_cases.py`` (with ``tests/gen_top_cases.py`` for the top), which
drives the reference model through the same operations. A run ends with
``BENCH PASS`` only when every compared word, register read and port rule
held, and a watchdog ends a run that hangs. The runs of each level are listed
in its design file (``designs/carrier_rx.json``, ``designs/nolana_ulrx.json``).
In the bench run named below they took 25 s (partition) and 51 s (top)
together.

The partition testbench compares every ``sym_data`` beat with the model,
checks the ``sym_*`` and ``cfg_*`` handshakes of the Nolana-ULRX interface
specification, section Handshakes, on every cycle, and counts the ``sts_*``
pulses. The top testbench compares every packet at ``dec_*`` with the model,
checks that ``dec_valid``, ``dec_data`` and ``dec_last`` hold until taken,
that no AXI response comes without a request, and that the AXI ready signals
stay low while the core or AXI domain is in reset.

Partition runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Checks
     - Covers
   * - ``data_bpsk_qpsk``
     - 16 users over 16 slots, four of them on the tones of the sample
       stream and twelve more that fill the packet queue. Every beat,
       PSTATUS and the ``sts_done`` count against the model, and the decoded
       signs of the four users.
     - interface specification, sections Rotator lane, Loop engine,
       Repetition combiner and Packet formats; design review O1
   * - ``phase_acquire``
     - two users started with an unknown phase and offset, acquired by the
       loop from the DMRS
     - interface specification, section Loop engine
   * - ``reps``
     - repetitions (2 and 4), five resource units, and invalid DMRS and data
       symbols in first writes and in later adds
     - interface specification, sections Repetition combiner and Gold
       sequence; design review O2, O3 and L2
   * - ``ul_gap``
     - two users suspended by the uplink gap and resumed
     - interface specification, section User scheduler and uplink gap
   * - ``refuse``
     - overlapping and oversized activations refused and flagged, and a
       stopped user's slots reused
     - interface specification, section Partition registers; design review
       O3
   * - ``lock``
     - UPHASE and UFREQ written during the engine's update and during the
       lane's pass of the same user, and read back
     - interface specification, section Concurrent requests; design review
       L1
   * - ``readout_drop``
     - grants withheld until the next codeword writes a waiting packet's
       slot, which is dropped and counted
     - interface specification, sections Handshakes and Concurrent requests
   * - ``throughput``
     - 32 users for one slot, the figure ``lane_cycles_per_ksample`` against
       1,000, and the lane counters cleared by writes
     - specification, section Schedule and throughput
   * - ``reset`` (random start)
     - the reset runs below
     - interface specification, section Resets
   * - ``start``
     - every bit of the start frame and slot, 32 users stopped within one
       symbol, and configuration words that land in their own user
     - interface specification, section User scheduler and uplink gap
   * - ``stop_idle_reuse`` (release 1.2)
     - in an otherwise idle partition, the only active user stopped outside
       a symbol and its slots taken by a lone UCFG0 activation of another
       user and of the same user again, for users of 1, 2 and 20 slots, with
       the activation's ``cfg_req`` swept from 5 to 45 cycles after the
       stop's (and for 20 slots also with a read of UCFG0 between). Each
       point checks PSTATUS, the activated user's UCFG0 and the ``sts_*``
       counts against the model; at the first accepted point and the last
       of each sweep the user goes on air for a slot, and the first runs a
       whole codeword whose packet is compared
     - interface specification, section Partition registers
   * - ``stop_busy_reuse`` (release 1.2)
     - the same sweeps with user 31 active all through, so that the
       partition is never idle: the control, which passes on every release
     - interface specification, section Partition registers
   * - ``stop_idle_reuse_symbol`` (release 1.3)
     - the run ``stop_idle_reuse``, then users stopped inside a symbol of
       the otherwise idle partition: users 31, 30, 9 (2 slots) and 0 (20
       slots) alone, and users 3 and 20 (20 and 1 slots) and users 5 and 31
       (2 and 4 slots) at one symbol end. A lone activation over some of
       their slots comes at the model's first accepted cycle and one cycle
       earlier, and each point checks PSTATUS, the activated user's UCFG0
       and the ``sts_*`` counts against the model. The case takes the
       walk's start as 10 cycles after body sample 511 at the port, as the
       RTL has it. It replaces ``stop_idle_reuse`` in release 1.3's design
       description, and it fails on the RTL made by hand with one more queue
       cycle per user or with user 31's stop taken a cycle early, where
       ``stop_idle_reuse`` passes
     - interface specification, section Partition registers
   * - ``reps_0106`` (release 1.6)
     - the run ``reps`` under release 1.6's DMRS rule, with user 7 on slots
       28 to 31, so that the invalid flag of slot 28 must outlast the adds
       of user 5's later repetitions. Then users 2 (π/2-BPSK) and 9
       (π/4-QPSK) of one resource unit and two repetitions. The sample
       stream holds 16 slots, so their second repetition replays it: a
       UPHASE write at slot 16 takes out the replay's phase step, and over
       the DMRS of the nine slots of 16 to 31 where c(n) and c(n mod 16)
       differ the NCO is turned half a turn and back. The partition thus
       receives what a UE sends by 3GPP TS 36.211. Every beat against the
       model and the signs of user 2's packets. It replaces ``reps`` in
       release 1.6's design description. On release 1.5's RTL it fails with
       960 errors (the first at packet 0 beat 1), its closing part alone on
       148 beats of the two second-repetition packets; on release 1.6's it
       passes
     - interface specification, sections Loop engine, Repetition combiner
       and Gold sequence
   * - ``readout_drop_0106`` (release 1.6)
     - the run ``readout_drop`` (waiting 2,000 cycles where it drains),
       then users 3 and 10 on slots 28 and 0 finish a codeword with the
       grants withheld and data symbol 0 invalid, and start the next one on
       the same slots. One grant comes 60 cycles after the feed of the next
       codeword's symbol 0, a few cycles before the combiner writes data
       symbol 0 into slot 28, whose packet heads the queue. That packet must
       come out whole with its invalid flag, and user 10's is dropped and
       counted. It replaces ``readout_drop`` in release 1.6's design
       description. On release 1.5's RTL it fails with 2 errors (the
       packet's header without the invalid flag, and its symbol 0 from the
       next codeword); on release 1.6's it passes
     - interface specification, sections Handshakes and Concurrent
       requests

Top runs
--------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Checks
     - Covers
   * - ``workload``
     - four carriers of 32 users at the front end's rate for one symbol, the
       figure ``lane_cycles_per_ksample`` against 1,000, no overrun and no
       ingress, soft-bit or timer error. It is the activity of the
       sign-off power check.
     - specification, section Schedule and throughput
   * - ``data``
     - two carriers over 16 slots with a slow decoder, every packet against
       the model, and IRQ_STATUS. A core reset while the decoder reads a
       packet, the reset sweeps of pairs below, then three bursts of packets
       cut by decoder resets (within a packet and between packets) and by a
       core reset on the word after a header, with SB_DROPS read.
     - interface specification, sections Soft demapper, Packet formats and
       Resets; design review L4
   * - ``idle``
     - no user, the timers armed, ``idle`` high, and the window of the idle
       power check
     - specification, section Clock gating
   * - ``regs``
     - reset values, byte strobes, read-only and unmapped addresses, every
       user's configuration words, a write and a read pending together, and
       a refused activation raising ``irq``
     - interface specification, sections Registers and Concurrent requests
   * - ``regs_revision`` (release 1.3)
     - the run ``regs`` with REVISION read at 0x0020 after reset and after a
       write under each byte strobe from 0x1 to 0xF (each answered OKAY),
       and the unmapped probe at 0x0024 in place of 0x0020. The testbench
       drives a strobe field of 0 as all four bytes, so the empty strobe is
       checked in the model's tests only. It replaces ``regs`` in release
       1.3's design description, and it fails on release 1.2's RTL with 47
       errors
     - interface specification, section Top registers
   * - ``regs_revision_0104`` (release 1.4)
     - the run ``regs_revision`` with REVISION expected at 0x0000_0104. It
       replaces ``regs_revision`` in release 1.4's design description. On
       release 1.3's RTL it fails with 16 errors (the read of 0x0020 gives
       0x0000_0103, once after reset and once after each byte strobe from
       0x1 to 0xF), and on release 1.4's it passes
     - interface specification, section Top registers
   * - ``regs_revision_0105`` (release 1.5)
     - the run ``regs_revision`` with REVISION expected at 0x0000_0105. It
       replaces ``regs_revision_0104`` in release 1.5's design description.
       On release 1.4's RTL it fails with 16 errors (the read of 0x0020
       gives 0x0000_0104), and on release 1.5's it passes
     - interface specification, section Top registers
   * - ``buffer``
     - 24 users fill the soft-bit buffer against a stalled decoder, packets
       wait for room, a waiting packet's slot is written again and the
       missing packets equal the drop counts. A core reset on word 30 of a
       packet that wraps the buffer's address.
     - interface specification, section Concurrent requests; design review
       L4
   * - ``reset_axi``
     - ``axi_rst_n`` alone twice during traffic, each with an AXI read
       outstanding
     - interface specification, section Resets; design review L3
   * - ``reset_dfe``
     - ``dfe_rst_n`` alone twice during traffic on carriers 0 and 3, the
       timers' positions and the registers after each
     - interface specification, section Resets; design review L2
   * - ``reset_min`` (random start)
     - the reset sweeps below
     - interface specification, section Resets
   * - ``ingress``
     - strobes late, early and out of the window, a full ingress FIFO, a
       long front-end reset padded by the watchdog, and a core reset with
       strobes left in the FIFO
     - interface specification, sections Ingress and gain and Symbol timer
   * - ``onair``
     - three users on one carrier stopped in a cyclic prefix, with their
       state words read
     - interface specification, section User scheduler and uplink gap
   * - ``codeword``
     - on carrier 3, a user of two resource units stopped before its start
       slot and a second user activated on its second accumulator slot; on
       carrier 2, user 12 with two repetitions from frame 0, so that the
       second repetition is seeded from frame 3, over 32 slots at one sample
       every four core cycles, both packets against the model, PSTATUS,
       STATUS and IRQ_STATUS
     - interface specification, sections Partition registers, User
       scheduler and uplink gap, and Gold sequence
   * - ``stop_reuse`` (release 1.2)
     - on carrier 1, a user stopped in an idle partition and then in a busy
       one, and its slots taken by a lone activation over AXI, with the
       activation swept from 22 to 42 core cycles after the stop at the
       partition (and from 44 with a read between), for users of 1, 2 and
       20 slots. PSTATUS, IRQ_STATUS and UCFG0 against the model at each
       point, and a user on air for a codeword and five more slots. Then
       users 22, 25 and 29 are activated with start frame 1 and start slot
       0, and the timer is loaded at slot 0 of frame 0 and then of frame 1.
       After two symbols of each frame, UPHASE, UFREQ and LANE_SAMPLES are
       read against the model, which keeps the users off air in frame 0 and
       starts them in frame 1. Samples come every 16 core cycles in this
       part, because at 4 the passes of three users overrun their buffer
       half.
     - interface specification, sections Partition registers and User
       scheduler and uplink gap
   * - ``regs_revision_0106`` (release 1.6)
     - the run ``regs_revision`` with REVISION expected at 0x0000_0106. It
       replaces ``regs_revision_0105`` in release 1.6's design description.
       On release 1.5's RTL it fails with 16 errors (the read of 0x0020
       gives 0x0000_0105), and on release 1.6's it passes
     - interface specification, section Top registers
   * - ``buffer_0106`` (release 1.6)
     - the run ``buffer`` with the next codeword on all four carriers and a
       decoder ready for 100 ns (about ten words) 1,868 ns after stream
       sample 61,952. That makes room for one packet, and the arbiter
       grants carrier 0's waiting packet four cycles before the write of its
       slot at symbol 0 of frame 3 slot 1 would drop it. The packet must
       arrive whole, the waiting packets of carriers 1 to 3 are dropped and
       counted, and the core reset falls on word 30 of carrier 0's packet,
       which wraps the buffer's address at its word 44. It replaces
       ``buffer`` in release 1.6's design description. On release 1.5's RTL
       it fails with 1 error (carrier 0's packet differs from the model,
       its first LLR word from the next codeword); on release 1.6's it
       passes
     - interface specification, sections Handshakes and Concurrent
       requests
   * - ``ingress_0106`` (release 1.6)
     - the run ``ingress`` under release 1.6's symbol timer, which completes
       a body under way at a load, so that TIMER_ERRORS after the
       front-end reset reads 4 where release 1.5 reads 3. It replaces
       ``ingress`` in release 1.6's design description. Each of the two
       runs fails on the other release's RTL with that one read
     - interface specification, sections Ingress and gain and Symbol timer
   * - ``onair_0106`` (release 1.6)
     - the run ``onair``, then three times three users started afresh on
       carrier 2 and stopped inside a body: by a disarm after body sample
       300 of symbol 2, by a load of frame 7 slot 3 after body sample 300 of
       symbol 0, and by a carrier disable after body sample 300 of symbol
       1. Each body must still reach the partition whole, the last one
       filled with zero samples by the watchdog and invalid. After each,
       TIMER_STATUS, UPHASE, UFREQ and LANE_SAMPLES against the model, then
       the users stopped, inactive, with PSTATUS idle and no overrun. A whole
       codeword after a new load ends the run. It replaces ``onair`` in
       release 1.6's design description. On release 1.5's RTL it fails with
       23 errors: the state words differ, the stopped users stay active
       (PSTATUS 0x0) after the disarm and the disable, PSTATUS reads 0x3
       after the load, and the codeword never comes. On release 1.6's RTL
       it passes
     - interface specification, sections Symbol timer, Partition ports and
       Partition registers
   * - ``codeword_0106`` (release 1.6)
     - the run ``codeword`` under release 1.6's DMRS rule. It replaces
       ``codeword`` in release 1.6's design description. On release 1.5's
       RTL it fails with 1 error (the packet of the second repetition
       differs from the model); on release 1.6's it passes
     - interface specification, sections Loop engine and Gold sequence

Release 1.4 changes no function of the partition, so its partition runs are
those of release 1.3. Its top runs are release 1.3's too, with
``regs_revision_0104`` in place of ``regs_revision``. Release 1.5 keeps
release 1.4's runs at both levels, with ``regs_revision_0105`` in place of
``regs_revision_0104``.

Release 1.6's partition runs are release 1.5's with ``reps_0106`` and
``readout_drop_0106`` in place of ``reps`` and ``readout_drop``. Its top runs
are release 1.5's with ``regs_revision_0106``, ``buffer_0106``,
``ingress_0106``, ``onair_0106`` and ``codeword_0106`` in place of
``regs_revision_0105``, ``buffer``, ``ingress``, ``onair`` and ``codeword``.
The bench takes at most twelve runs a level, so release 1.6's checks are
parts of these runs rather than runs of their own. In the sign-off command's
bench item on release 1.6's RTL at 5c70a07, the partition runs took 20.9 s
together and the top runs 34.8 s.

Two of release 1.6's rules cannot be written as partition cases. The
partition testbench sends every symbol as body samples 0 to 511, so a body
under way at a timer load is checked at the top, through the symbol timer
(``onair_0106``). Its grant agent reports a grant that no header follows
within 40 cycles as a lost packet, so a grant that meets the drop of its
packet, which brings no header, cannot pass there. That outcome is not run at
the top either: ``buffer_0106`` gives its grant four cycles ahead of it and
``readout_drop_0106`` two.

Resets
======

The minimum length of each top reset is taken from the Nolana-ULRX interface
specification, section Resets (``core_rst_n`` and ``dfe_rst_n`` 97.7 ns,
``axi_rst_n`` 52.1 ns, ``dec_rst_n`` 30.0 ns). Every pulse of one reset in
the top testbench has that length, except two long ones of the run
``ingress``, and a pulse of all four together holds each for 97.7 ns.
The partition has ``core_rst_n`` alone, which clears ``core_clk`` alone, so
its minimum by the same rule is three ``core_clk`` cycles. The partition's
resets last exactly three cycles, shorter than the 97.7 ns that the top's
``reset_sync`` passes on to it.

A random start state is given by the simulator's option
``+verilator+rand+reset+2`` in the runs ``reset`` and ``reset_min``, which
fills every register and SRAM of the design with random values before the
power-up reset. In these runs the power-up reset has the minimum length:
three cycles in the partition, and at the top the four resets asserted
together and each released at its own minimum.

In the partition run ``reset``, each reset is asserted asynchronously while a
configuration write is outstanding, so that its acknowledge must never come.
During the reset a write of CELL and a grant are offered and the samples go
on. In the first cycle after the release a read and a grant with no request
arrive. The read must return the register's reset value, the write of CELL
must be lost and the grant ignored. The first reset falls in the middle of a
symbol with two users on air, and the first sample of the next symbol comes
in the first cycle after it. Two codewords then run, and the second reset
cuts the second packet of their readout at beat 42, after its first beats
have been compared with the model.

At the top, every pulse of ``core_rst_n`` or ``axi_rst_n`` that a case asks
for outside the sweeps is followed at once by an AXI write and read of ID,
presented together from the release on. The write must be
answered OKAY before the read, which must return ID. The run ``reset_min``
sweeps the resets over the transfers between clocks:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Transfer
     - Resets
     - Sweep and check
   * - sample through the ingress FIFO, ``dfe_clk`` to ``core_clk``
     - ``core_rst_n``, ``dfe_rst_n``
     - the reset asserted in each of 16 ``core_clk`` cycles after the edge
       that takes a sample, one sample period of the front end's rate. After
       every front-end reset the four timers' positions are checked, FE_DROPS
       stays 0 and, at the next strobe, TIMER_ERRORS is 0. Carriers 0 and 1
       are then loaded again, which only a strobe that passes the FIFO
       applies. After the core resets the timers are armed again and must
       start from a stream that begins on a slot.
   * - AXI write through ``axi_bridge``
     - each of the four
     - the reset asserted in each of 24 ``core_clk`` cycles from AWVALID. The
       write is answered OKAY or SLVERR or abandoned, and a write and read of
       IRQ_ENABLE follow.
   * - AXI read through ``axi_bridge``
     - ``axi_rst_n``, ``core_rst_n``
     - the same over a read, which is answered OKAY with the value written
       last (or the reset value after a core reset), SLVERR, or abandoned
   * - clear handshake of the soft-bit buffer
     - ``core_rst_n``, ``dec_rst_n``
     - in run ``data``, a core reset asserted in each of 20 ``core_clk``
       cycles from the start of a decoder reset, and the reverse, both at
       their minimum lengths. IRQ_ENABLE, the bridge and STATUS[9:8] are
       checked after each, and the packets of the following traffic are
       compared with the model.

The run ``reset_min`` then asserts all four resets together for 97.7 ns and
reads the registers' reset values.

Soft-bit buffer sweep
---------------------

The transfer of a packet through the soft-bit buffer is swept on the buffer
alone by the own check ``softbit-reset``, with the testbench
``tb/units/softbit_buffer_reset_tb.sv``. The buffer runs behind the top's
``reset_sync`` of each of its two domains, with ``core_clk`` at 8.680 ns and
``dec_clk`` at 10.000 ns, so the phase between the clocks moves by 1.32 ns
each core cycle. The testbench writes packets as ``sym_arbiter`` and the
demapper would. A packet is granted only while ``room`` is high, its header
comes 9 cycles after the grant, and a word follows every 2 core cycles
(π/4-QPSK) or every 4 (π/2-BPSK). Each packet carries its number in its
header fields and a hash of it in its LLR words. The decoder is ready in 3
cycles of 4 (profile steady) or in 1 of 3, which leaves packets waiting in the
buffer (profile backlog). It is also ready in the first four cycles after
each decoder reset.

Each step writes a π/4-QPSK packet behind one other packet (steady) or three
(backlog), and asserts ``core_rst_n``, ``dec_rst_n`` or both at their
minimum lengths of 97.7 and 30.0 ns, 1 ns after one ``core_clk`` edge of the
crossing. The start cycles run from 4 cycles before the edge that writes the
header to 4 cycles after the packet's last word is read. A core cycle is
shorter than a decoder cycle, so every decoder cycle of the crossing also
takes at least one start. After a core reset, a header is presented in the
first core cycle after the release, whatever ``room`` says. The writer goes on
until three packets have been granted after the release, and the step ends
when they have been read and ``empty`` and ``room`` are high. Every packet of
the step is then accounted for. The buffer's rules are those of the
Nolana-ULRX interface specification, sections Handshakes, Concurrent requests
and Resets:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Where
     - Rule checked
   * - decoder port
     - ``dec_valid`` is low while the read side is in reset. A word that is
       not taken holds ``dec_valid``, ``dec_data`` and ``dec_last``.
       ``dec_valid`` stays high from a packet's header to its last word. The
       first word after a reset or after ``dec_last`` is the header of a
       packet that was written whole, the packet has the length that header
       bit 12 gives, and ``dec_last`` marks its last word only. Every word
       equals the word written. Packets are read in the order written, each
       at most once.
   * - after a core reset
     - The packet being read ends whole. Of the packets written before the
       reset, at most the next one starts after it, and no later one is read.
   * - after a decoder reset
     - No packet whose last word was written before the reset is read after
       it.
   * - write side
     - Each ``drop_event`` pulse falls within a packet or in the two cycles
       after it, and that packet is never read. A packet granted with room,
       with no reset within 4 core cycles of it, is never dropped. A packet
       that is neither read nor counted must have a reset asserted at most 4
       core cycles before its last word or later. These 4 cycles allow for the
       write side's two-stage synchronizer.
   * - after the resets
     - The three packets granted after the release are read within 40 us,
       and the buffer returns to empty with room.

The figures below are those of ``make softbit-reset`` on the working tree at
4b0f550 with this check added. A crossing takes 181 core cycles in the steady
profile and 392 in the backlog profile. The six sweeps took 23 s with two
simulations side by side, and the check's self-test 4 s.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Sweep
     - Start cycles
     - Packets read whole
     - Dropped and counted
     - Of these, in the first cycle after the release
     - Cleared by a reset
     - Cut at the decoder port
     - Cut at the write side
   * - core, steady
     - 190
     - 852
     - 190
     - 190
     - 3
     - 0
     - 185
   * - core, backlog
     - 401
     - 2,671
     - 401
     - 401
     - 315
     - 0
     - 386
   * - dec, steady
     - 190
     - 712
     - 185
     - 0
     - 13
     - 132
     - 0
   * - dec, backlog
     - 401
     - 2,250
     - 386
     - 0
     - 353
     - 389
     - 0
   * - both, steady
     - 190
     - 717
     - 190
     - 190
     - 12
     - 126
     - 185
   * - both, backlog
     - 401
     - 2,240
     - 401
     - 401
     - 356
     - 390
     - 386

Every one of the 1,773 steps passed. The self-test runs five copies of the
buffer, each with one rule of its clears broken, and each must fail its
sweep:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Copy of the buffer
     - Sweep
     - First error reported
   * - a write-side clear taken at once, not at the packet boundary
     - core, steady
     - ``dec_valid`` low within a packet
   * - a read-side clear drops the packet under way without a count
     - dec, steady
     - packet lost without a drop count
   * - the read pointer kept through a write-side clear
     - core, steady
     - header of no packet written (unknown words)
   * - the write side keeps its committed pointer through a read-side clear
     - dec, steady
     - packet read twice or out of order
   * - the read side reads out every committed packet before it clears
     - core, backlog
     - packet committed but not under way at the core reset read after it

Own checks
==========

The project's own checks are make targets in ``scripts/checks.mk``. Each one
has a self-test that must see it fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Target
     - Checks
     - Runs in
   * - ``carrier-scan-shift``, ``nolana_ulrx-scan-shift``
     - a shift through every scan chain of the final netlists, from an idle
       partition with its clock gated
     - CI (partition), ``make signoff``
   * - ``softbit-reset``
     - core and decoder resets at their minimum lengths, alone and
       together, in each core cycle of a packet crossing the soft-bit buffer
       (section Soft-bit buffer sweep)
     - CI, ``make checks``
   * - ``carrier-reset-unknown``, ``nolana_ulrx-reset-unknown``
     - a four-state simulation of the RTL from X in which every reset is held
       for its minimum length. No output but ``scan_out`` may be unknown in
       2 us sampled every 1 ns from 100 ns (partition) or 200 ns (top) after
       the last release. A data output is judged only while its valid is
       high.
     - CI, ``make signoff``
   * - ``carrier-hold-area``, ``nolana_ulrx-hold-area``
     - hold repair and SRAM input delay cells against 10% of the
       standard-cell area
     - ``make signoff``
   * - ``nolana_ulrx-clock-tree``
     - ``core_clk`` skew and insertion delay within a partition and across
       the block, SRAM clock pins apart
     - ``make signoff``
   * - ``nolana_ulrx-idle-power``
     - idle standard-cell power of the run ``idle`` against the run
       ``workload`` on the final netlists
     - ``make signoff``
   * - ``flat-timing``
     - setup and hold of both levels' netlists and parasitics together, in
       ``func`` and ``shift``, with removal on ``core_rst_n`` in a row of its
       own (into the partitions and at the top)
     - ``make signoff``
   * - ``hold-classes``
     - each level's hold by class of path on the sign-off runs' layouts,
       with removal on ``core_rst_n`` in a row of its own (the partition's
       4,025 removal endpoints; at the top the partitions' reset pins and the
       top's own)
     - ``make signoff``
   * - ``nolana_ulrx-revision`` (releases 1.3 to 1.5)
     - every REVISION bit of the final top netlist read through the register
       block from one cell of its tie pair, both cells present, and the
       release's value (0x0103, 0x0104, 0x0105) read through rather than
       folded
     - ``make signoff``
   * - ``carrier-port-window`` (releases 1.4 and 1.5)
     - the clock arrival at the partition's registers on port paths against
       release 1.3's, at slow and fast, each layout timed on its own
       extracted views. Release 1.4 holds all 4,081 within 20 ps. Release 1.5
       holds the 177 on data ports within 20 ps and the 3,904 that the reset
       alone reaches within 150 ps, and prints the room left in each set
     - ``make signoff``
   * - ``nolana_ulrx-eco3-compare-self-test`` (release 1.4),
       ``nolana_ulrx-eco4-compare-self-test`` (release 1.5)
     - the self-test of the metal stage's compare of the top's written DEF
       against the previous release's final DEF, which the stage runs on
       every build
     - ``make signoff``

From release 1.3 the checks take the spare cells apart by their names
(``spare_*``). Scan shift counts the spare flops off the chains and requires
each to have its clock and reset tied low. Hold area reports the spares'
area and never counts them as hold cells. The clock tree, flat timing and
hold-by-class checks list the spare flops as registers with a tied clock
rather than as unclocked registers, and fail on a spare flop whose clock is
not tied. Idle power reports the toggles on the spares' pins, which it does
not judge.

For release 1.4 the revision check expects 0x0104, and on release 1.3's
final netlist it fails, reading 0x0103. The port window's self-test sees it
fail on a register shifted past the limit and on a register left out. The
metal compare's self-test sees the compare fail on a moved cell, a removed
fill cell, a held net's wire moved, a via taken off a held net, a moved
supply wire, a held net with an extra pin and a moved net whose wire is not
the routed one. ``make carrier-power-breakdown`` prints the partition's
power at the workload by group and clock-tree level from the release's
sign-off run and judges nothing.

For release 1.5 the revision check expects 0x0105, and on release 1.4's
final netlist it fails, reading 0x0104. The port window's self-test with
two sets sees it fail on a data-port register shifted 21 ps, a reset-only
register shifted 151 ps, a register left out of the result, a register in
both sets and an empty set, and pass on the start against itself. The
removal rows of hold by class fail on a hold waiver on ``core_rst_n``
(no removal endpoint) and on a minimum input delay of -1 ns (-0.630 ns),
and that of flat timing on a session whose removal endpoints are lost, each
in its check's self-test.

CI also runs the model's unit tests and ``scripts/check_floorplan.py`` on the
placed partition of release 1.0 and on the placed partition and top of the
compact outline (release 1.1), each with a self-test that must see the check
fail on broken copies of the DEF (an SRAM turned the wrong way, a wider
channel, a pin off its edge or window, a pin on the wrong layer, a wider die,
a cut or reordered scan chain).

Sign-off checks
===============

The sign-off command runs, at each level: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels,
goals, faults and record. CI runs lock, design, bench, mutants and coverage,
and ``signoff run --early`` on the placed levels. It also applies the patches
of releases 1.2 to 1.5 to clean copies of the RTL and runs lock, design and
bench of both levels' ECO configurations on each, the new runs among them.
``make signoff`` runs the whole command on both levels of the release. For release 1.2 the
partition's ``frozen`` item holds ports, pins, pin order, outline, clock
tree and placement against release 1.1's final layout, and the top's holds
ports, netlist, clock tree and logic against release 1.1's final netlist,
because the command refuses a start layout equal to the final one. The own
check ``nolana_ulrx-eco1-unchanged`` compares the top's layouts of both
releases in its place. For release 1.3 both levels' ``frozen`` items hold
ports, pins, pin order, outline, clock tree and placement against release
1.2's final layouts, with the spare cells (``spare_*``) excepted, since each
spare flop counts as a change of the clock tree. The own check
``nolana_ulrx-revision`` reads every REVISION bit of the final top netlist
through the register block's read path to one cell of its tie pair, with both
cells present, and its self-test sees it fail on a folded bit, a missing
unused cell and a moved bit. For release 1.4 the partition's ``frozen`` item
holds ports, pins, pin order, outline, placement and logic against release
1.3's final layout, since sizes differ, and the top's holds base layers,
ports, pins, pin order, outline, placement and clock tree with the layers
that the three REVISION nets do not use (Metal4, Metal5, TopMetal1,
TopMetal2, Via3, Via4, TopVia1 and TopVia2). Release 1.5's items are
those of release 1.4 against release 1.4's final layouts, with the top's
layers fixed in advance to the same eight. The merge of the top's GDS fails on a shared
cell whose shapes or labels differ between its inputs, and its self-test
(``make nolana_ulrx-eco2-merge-self-test``) sees that on an altered shape, an
altered label and a missing input.

Mutants
=======

The ``mutants`` check of the release runs of release 1.0 (run record 012)
left three mutants of ``carrier_rx`` alive, 28 of the draw ``all`` and 94 and
105 of the draw ``control``. Each was made by hand on a copy of the RTL and
run against every partition run, and each passed, as in the check. None of
them changes a port or a register at the sample timing of the Nolana-ULRX
specification, section Schedule and throughput (60 core cycles a sample), so
none has a run of its own, and the reasons follow. Release 1.2's check at
the partition, drawn from the patched copy of the RTL, left the same three
(run record 016).

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Mutant
     - Line
     - Reason
   * - 28
     - ``rtl/carrier/pass_sequencer.sv:83``
     - The sequencer keeps a block that is not the first of its symbol when
       no symbol is open, where it should release it. Such a block is met
       only when no user is active while the first two blocks of a symbol
       are complete and unopened, and a user is activated in the two cycles
       after the idle sequencer has released the first of them. A stop or
       finish at the end of a symbol takes effect in the scheduler's walk
       over the 32 users after the engine, at most 256 + 960 + 32 = 1,248
       cycles after the last body sample, and the next symbol's second block
       is complete (16 + 2 x 8) x 60 = 1,920 cycles after it. At that rate,
       32 users with activations swept over 1,000 cycles in steps of 4
       (292 runs) passed on the RTL and the mutant alike.
   * - 94
     - ``rtl/carrier/packet_queue.sv:146``
     - ``send_start`` is a one-cycle strobe that loads its next value on
       every edge, and that value is 0 while the reset holds the readout
       state idle. The entry gate is open while the reset is asserted, so
       the strobe is low by the third edge of the shortest reset (three
       ``core_clk`` cycles), and until then the combiner that reads it is in
       reset too. A copy with and without the reset, compared on every
       partition run and on the ``reset`` run from 12 random starts, differed
       only while the reset was asserted.
   * - 105
     - ``rtl/carrier/rotator_lane.sv:123``
     - The lane takes the first-block flag of a queued pass when the pass is
       queued instead of at the end of the running pass. The flags of the two
       passes differ only when the running pass is the first block of its
       symbol. That pass starts as soon as its block is complete, because the
       previous symbol has retired before, and ends 32 x 8 = 256 cycles
       later, while the next block is complete 480 cycles after the first.
       No pass is ever queued behind it.

The partition runs feed samples faster than the front end does, every
users + 2 cycles, with a gap of 30 x users + 200 cycles between symbols. A
probe past that rate found two settings at which the RTL itself stops, both
outside the specification's sample timing and listed here as weaknesses:

- With 31 users at 34 cycles a sample, a user activated after the partition
  went idle but before the sequencer leaves its retire state, while block 0
  of the next symbol is already full, has the sequencer open that symbol,
  whose remaining samples were dropped while idle. It never finishes, the
  user never starts, and the overrun bit is set (activation 532 to 626
  cycles after the gap's start).
- With 2 users at 4 cycles a sample, a pass that starts on the last cycle of
  the lane's final slot is queued in the cycle that the lane's running flag
  drops, so it never runs, and the sequencer waits in its pass state (gaps of
  55 to 92 and 94 cycles).

Mutants 28 and 105 change the outcome only at single settings beside these
(activation 627 or 628, and gap 93), so no run was added at those rates.

At the top, the same check left eight survivors. The run ``codeword``
answers two of them. The other six change nothing at a port or in a register
that the specifications describe, for the reasons below. Each survivor was
also made by hand in a copy of the RTL, in its own partition copy only, and
put through every top run: ``codeword`` fails on 16 and 100, and every run
passes on the other six. A checker of each of those six, bound to the
unchanged RTL over all eleven runs, found no cycle in which the mutated
register would differ where it is used. With ``codeword`` the mutants check
of the working tree with the run added (``--only mutants``, same draw as the
release run) caught 28 of 30 mutants and 16 of 20 in control logic, against
27 and 15 before.

Release 1.2's check draws from the patched copy of the RTL, which stands in
another folder, so its draw at the top differs in one mutant. Mutant 27 of
release 1.1's draw was set aside by rule and redrawn, and the new mutant 32
survived the clean run of record 016. It was answered by a closing part of
the run ``stop_reuse``, which fails on it when made by hand, and the release
run of release 1.2 at e477b83 checks it (row 32 below). The other survivors
of release 1.2's draw are 0, 98, 104, 108 and 110, answered below. Release
1.3's check draws from the copy under ``build/eco2`` and left survivors 0, 27,
98, 104, 108 and 110 at the top, as release 1.1's draw did, and 28, 94 and 105
in the partition, each answered here (run record 017); mutant 32 was not
drawn, and ``stop_reuse`` still checks it. Release 1.4's check draws from the copy under
``build/eco3`` and left the same survivors at both levels (run record 018),
and release 1.5's, from the copy under ``build/eco4``, left them again (run
record 019).

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Mutant
     - Place
     - Answer
   * - 0 (all)
     - ``user_scheduler.sv:314``, ``frame_odd`` of ``u_carrier1``
     - No test. Dropping ``active``, ``started`` and ``!suspended`` from
       the condition only rewrites the frame bit of a user that is not on
       air: inactive, active before its start slot, or suspended at the
       first slot of a repetition. The Gold sequence loads the bit only for
       users on air. A start writes it in the branch ahead of the changed
       one. A suspended user comes back on air at symbol 0 of a slot, where
       the unchanged condition holds and writes the same value before the
       seed is loaded. The symbol timer delivers every symbol while it runs,
       so that symbol 0 is never skipped. Checker: 3,604 seed loads, none
       different.
   * - 16 (all)
     - ``packet_queue.sv:132``, ``walk_index`` of ``u_carrier3``
     - Run ``codeword``. The walk that frees a stopped user's slots stays on
       the first slot, so the activation of a user on the second slot is
       refused.
   * - 27 (all)
     - ``lane_monitor.sv:33``, ``lane_cycles`` of ``u_carrier0``
     - No test. The removed term adds the idle cycles since the last
       user-sample when another sample follows in the same block pass. The
       lane walks the users of a pass back to back, and the first sample of
       every pass carries ``span_start``, so the term is zero in every cycle
       that counts a sample, and LANE_CYCLES equals LANE_SAMPLES with or
       without the mutant, as in the reference model. Checker: 2,063,184
       counted user-samples, none with a gap term.
   * - 32 (all, release 1.2)
     - ``user_scheduler.sv:217``, ``starting`` of ``u_carrier1``
     - Run ``stop_reuse``. With the frame comparison inverted for user 25,
       the user starts at symbol 0 of its start slot in frame 0, a frame
       ahead of its start frame 1. After two symbols of frame 0, LANE_SAMPLES
       reads 1,024 where the model gives 0 and the user's UPHASE has moved.
       After two symbols of frame 1, LANE_SAMPLES reads 4,096 against 3,072
       and UPHASE still differs. ``workload``, the only other run that
       activates the user, does so at its own start (frame 0, slot 0), where
       the mutant does not change the comparison's outcome.
   * - 98 (control)
     - ``value_handshake.sv:35``, ``u_softbit_buffer.u_commit.held_value``
     - No test. The held pointer follows ``commit_ptr`` in every cycle
       instead of only when the pointer is sent. It can differ from the sent
       pointer only if ``commit_ptr`` changes while a handshake is open.
       Packets reach the buffer at most once every 100 core cycles and a
       handshake closes within about 10, so a later commit cannot land inside
       one. A core reset can clear ``commit_ptr`` inside a handshake, which
       then decides only whether the packet just committed is started or
       discarded, as the interface specification, section Resets, leaves to
       the timing of the reset. In silicon the change would break the rule
       that the value stays stable while its request crosses, which no
       simulation shows. Checker: 30 pointer transfers, none different.
   * - 100 (control)
     - ``user_scheduler.sv:314``, ``started[12]`` of ``u_carrier2``
     - Run ``codeword``. User 12 of carrier 2 keeps the frame bit of its
       start, so its second repetition is descrambled with an even frame's
       seed and its second packet differs from the model.
   * - 104 (control)
     - ``loop_engine.sv:303``, ``iteration`` of ``u_carrier1``
     - No test, equivalent. ``iteration`` is 0 in every state but ROTATE:
       ROTATE_INIT clears it, it wraps from 15 to 0 as ROTATE ends, and reset
       clears it. The mutant clears it in every state but ROTATE_INIT and
       ROTATE, and holds it in ROTATE_INIT, where it is already 0, so the
       register has the same value in every cycle. The sign-off command's
       proof did not finish on the whole top. Checker: about 4.7 million
       cycles after reset, none with ``iteration`` other than 0 outside
       ROTATE.
   * - 108 (control)
     - ``loop_engine.sv:344``, ``derotated_q`` of ``u_carrier3``
     - No test. ``derotated_q`` is used only at ROTATE_INIT and at the item
       send in WRITE. The mutant loads it in every cycle instead of at the
       two state SRAM reads. Before the first read of a user on air, that
       read overwrites the loads. After it, the register can only be loaded
       again with the π/4 value, which is fixed after the first read and
       depends only on the parity and modulation of the engine's own user,
       which do not change during its update. A suspended user's update
       sends no item. Checker: 7,454 uses, none different.
   * - 110 (control)
     - ``lane_monitor.sv:22``, ``seen`` of ``u_carrier0``
     - No test, for the reason given for 27. Without ``seen`` the gap term
       is never added, and it is already zero wherever a sample is counted.

Release 1.6's checks were run as the sign-off command's coverage and
mutants items on release 1.6's RTL (ECO 5 patch at 63f7a2b) with release
1.6's runs at 5c70a07, drawn from that RTL, whose line numbers differ from
the patched copies above. Coverage reached 96.6% of lines (1,383 of 1,431)
and 95.9% of branches (751 of 783) in the partition, and 98.0% of lines
(2,308 of 2,355) and 96.8% of branches (1,106 of 1,143) at the top. The
partition caught 29 of 30 mutants of the draw ``all`` and 18 of 20 in
control logic, and the top 28 of 30 and 14 of 20, which is the top's bar in
control logic exactly. An earlier draw on release 1.6's RTL left a mutant of
the combiner's invalid flag of slot 28 (cleared by any later repetition's
add) alive, which ``reps_0106`` now catches with user 7 on slots 28 to 31.
The survivors and their answers:

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Mutant
     - Place
     - Answer
   * - 31 (all, partition)
     - ``pass_sequencer.sv:83``, ``block_release``
     - The change of mutant 28 of the partition above, answered there.
   * - 94 (control, partition)
     - ``packet_queue.sv:150``, ``send_start``
     - The change of mutant 94 of the partition above, answered there.
   * - 108 (control, partition)
     - ``rotator_lane.sv:123``, ``block0``
     - No test. The lane keeps the running pass's first-block flag when it
       takes a queued pass, as with mutant 105 of the partition above on
       the same line, and for the reason given there no pass is ever queued
       behind the first block of a symbol.
   * - 0, 27 (all, top)
     - ``user_scheduler.sv:314``, ``lane_monitor.sv:33``
     - The changes of mutants 0 and 27 of the table above, answered there.
   * - 97, 103, 107, 109 (control, top)
     - ``value_handshake.sv:35``, ``loop_engine.sv:301``,
       ``loop_engine.sv:342``, ``lane_monitor.sv:22``
     - The changes of mutants 98, 104, 108 and 110 of the table above,
       answered there.
   * - 91 (control, top)
     - ``rep_combiner.sv:223``, ``clamped`` of ``u_carrier0``
     - No test. The combiner loads ``clamped`` in every cycle of the state
       that takes an item instead of only with the item. It leaves that
       state in the cycle in which it takes the item, so the decision that
       reads ``clamped`` sees the value taken with the item.
   * - 110 (control, top)
     - ``symbol_timer.sv:70``, ``moving`` of carrier 2's timer
     - No test. The watchdog also runs while the timer is stopped outside a
       body. The samples that it inserts there neither move the timer nor
       reach the partition, which only a running timer or one completing a
       body does, so no port or register changes.

The answers of mutants 91, 108 and 110 rest on the lines that the check
names, and none was made by hand or proved.

A probe written while answering mutant 16 found a fault of releases 1.0
and 1.1. A stop in an otherwise idle partition raises the stop mask for one
cycle, in which the queue reports no work, so the entry clock gate closes
and the stopped user's accumulator slots are freed only when the next
register access opens it. An activation over those slots written as a lone
UCFG0 write is then refused (PSTATUS[2] set), where the model accepts it.
Release 1.2 mends it by ECO 1, and the runs ``stop_idle_reuse``,
``stop_busy_reuse`` and ``stop_reuse`` of release 1.2's design descriptions
cover it, with the release times given in the interface specification,
section Partition registers. On release 1.1's RTL, ``stop_idle_reuse`` fails
with 1,048 errors (refused at waits 2 to 40 for 1 slot, 3 to 40 for 2 slots
and 21 to 40 for 20 slots, and at waits 16 and 17 for 20 slots with a read
between) and ``stop_reuse`` with 203, all in its idle part, while
``stop_busy_reuse`` passes (run record 016). The runs are not in the design
descriptions of releases 1.0 and 1.1, whose RTL keeps the fault.

Reset requirements
==================

The table maps the reset items of the block's requirements to the runs that
cover them. The results are those of the bench run of the working tree at
625de5b, made with ``signoff run signoff/carrier_rx.toml --only design,bench``
and ``signoff run signoff/nolana_ulrx.toml --only design,bench``, and of
``make carrier-reset-unknown nolana_ulrx-reset-unknown`` on the same tree.
The bench check passed 13 of 13 items at the partition and 17 of 17 at the
top, and both reset checks passed. The same runs then passed in the release
runs at 3dfacb6 (run record 012), on the RTL in ``bench`` and on both levels'
synthesized and final netlists in ``gatesim``. The soft-bit buffer sweep
passed all 1,773 of its steps in ``make softbit-reset`` on the working tree at
4b0f550 with the check added.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Item
     - Runs
     - Result
   * - each reset alone in mid-traffic
     - partition ``reset`` (``core_rst_n`` in a symbol and in a packet);
       top ``data`` and ``buffer`` (``core_rst_n``, ``dec_rst_n``),
       ``reset_axi``, ``reset_dfe`` and ``ingress``
     - pass
   * - an access in the first cycle after each reset
     - partition ``reset`` (read, grant and sample); top ``data``,
       ``buffer``, ``reset_axi``, ``ingress`` and ``reset_min`` (AXI write
       and read after ``core_rst_n`` and ``axi_rst_n``), ``reset_min`` (a
       sample on the first ``dfe_clk`` edge after 5 of its 16 front-end
       resets), ``data`` (``dec_ready`` high from the first ``dec_clk``
       cycle after each decoder reset)
     - pass
   * - each reset at its minimum length, alone and together, from a random
       start state
     - partition ``reset``; top ``reset_min`` (random start, power-up and
       every reset at the minimum), ``data`` (pairs), and the own reset
       check from X
     - pass
   * - each reset in each cycle of a transfer between clocks
     - top ``reset_min`` (ingress FIFO, AXI bridge) and ``data`` (clear
       handshake of the soft-bit buffer), and the own check
       ``softbit-reset`` (a packet through the soft-bit buffer, core and
       decoder resets alone and together, 1,773 start cycles)
     - pass
   * - no control output unknown after reset, in four states
     - ``carrier-reset-unknown``, ``nolana_ulrx-reset-unknown``
     - pass

Not covered
-----------

The soft-bit buffer sweep runs on the buffer's RTL alone, from the state
that the power-up reset leaves, and not on the netlists. Its writer stands in
for ``sym_arbiter`` and the demapper, and each start cycle is taken at one
point, 1 ns after the core edge. It asserts the resets at their minimum lengths
only. In the top testbench a packet through the buffer is still cut at fixed
points only (runs ``data`` and ``buffer``). One change to the buffer is not
seen by the sweep: a read side that takes a committed pointer before its
link is up again. At the minimum length of ``dec_rst_n``, the write side
has taken its half down before the read side's ``reset_sync`` releases it,
and it sends no pointer until the link is up, so the change has no effect.
The reset checks sample the outputs after the release only, with the inputs
idle and the resets together, and run on the RTL alone. The random start
state of the RTL runs is one draw (the sign-off command's seed 1); the
``gatesim`` check repeats every run on the netlists from three more random
starts and from all ones.
