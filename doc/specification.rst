=========================
Nolana-ULRX specification
=========================

Design
======

Nolana-ULRX is the uplink receiver for one beam of the regenerative NB-IoT
base station on a LEO IoT satellite. The front end delivers four 180 kHz
carriers as interleaved 12-bit I/Q samples at 1.92 Msps per carrier. On each
carrier the receiver demodulates up to 32 single-tone users on the 48
subcarriers of 3.75 kHz spacing. It tracks the residual Doppler of every user
with a second-order loop, combines the repetitions of every resource unit and
passes soft bits to the decoder.

The block is built in IHP SG13G2. The core clock runs at 115.2 MHz, which is
60 cycles per sample. The top level ``nolana_ulrx`` contains its own logic and
four hardened copies of one carrier partition ``carrier_rx``.

The behaviour seen at the ports and registers, with the arithmetic of the
receive path, is specified in the Nolana-ULRX interface specification. The
Nolana-ULRX design review records the faults found in this plan and how each
was settled.

Hierarchy and names
===================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, plan
     - Cells, synthesis
     - SRAMs
   * - partition
     - ``carrier_rx``
     - ``u_carrier0`` to ``u_carrier3``, one for each carrier tag
     - 17,000
     - 27,636 (6,495 registers)
     - one 64x64 (state), three 512x64 (repetition)
   * - top
     - ``nolana_ulrx``
     - the block
     - 14,000 of its own
     - 13,344 of its own (2,759 registers)
     - two two-port 512x32 (soft-bit buffer)

The plan's counts are estimates. The synthesized counts are those of the run
record 005, Clock gating of register banks, at commit 770fdb2. The whole block
thus has about 4 x 27,636 + 13,344 = 123,888 cells at synthesis, against the
requirements' figure of about 82,000 placed cells, or 51% more. The excess
lies in the partition's registers, which hold the per-user configuration and
progress registers, the packet header queue and the sample buffer in
flip-flops, as the plan puts them. None of it is padding. The sign-off configuration of each level carries the
module name (``signoff/carrier_rx.toml``, ``signoff/nolana_ulrx.toml``) and
includes the level's limits (``signoff/carrier_rx.limits.toml``,
``signoff/nolana_ulrx.limits.toml``).

The modes are ``func`` and ``shift``. In every SDC a clock is named after its
port (``core_clk``, ``axi_clk``, ``dfe_clk``, ``dec_clk``, ``scan_clk``).
Kit macros and cells that need special handling are instantiated only inside
wrappers:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Kit macro or cell
     - Use
   * - ``sram_64x64``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - state SRAM
   * - ``sram_512x64``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - repetition SRAMs
   * - ``sram_2p_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - soft-bit SRAMs
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - clock gates, test enable from ``scan_en``
   * - ``clock_mux``
     - ``sg13g2_mux2_2``
     - scan clock selection at each tree root
   * - ``reset_sync``
     - two flip-flops
     - asynchronous assertion, synchronous release, output held released in test
       mode
   * - ``bit_sync``
     - two flip-flops
     - single-bit and Gray-code crossings
   * - ``metal_revision``
     - ``sg13g2_tiehi`` and ``sg13g2_tielo``, 16 pairs
     - bits of the REVISION register, from release 1.3

The BIST pins of the SRAMs are tied inactive inside the wrappers. Every SRAM
read takes one cycle and is captured at once by flip-flops placed beside the
macro pins.

The block length ``BLOCK_LEN`` is the sizing parameter of the partition. It is
the number of samples that the lane processes for one user before moving to
the next, and it must divide the 512-sample symbol body. The accepted values
are 8, 16 and 32, and the design uses 8 (commit 83df048), the accepted value
whose synthesized cell count lies nearest the partition's estimate. Synthesis
of the partition's RTL at about commit 736a5b8, with clock gating, gave 27,521
cells at 8, 28,091 at 16 and 30,091 at 32. These counts are given in the
message of commit 83df048 and have no run record of their own. The top
instantiates the partition without a parameter override.

Data flow
=========

Frame structure
---------------

Every figure below follows from the 1.92 Msps sample rate and the 60 core
cycles per sample.

.. list-table::
   :header-rows: 1

   * - Unit
     - Samples
     - Core cycles
     - Derivation
   * - symbol
     - 528
     - 31,680
     - 16 cyclic-prefix samples and a 512-sample body
   * - slot (2 ms)
     - 3,840
     - 230,400
     - 7 x 528 = 3,696, followed by a 144-sample guard
   * - frame (10 ms)
     - 19,200
     - 1,152,000
     - 5 slots, frames numbered 0 to 1023
   * - resource unit (format 1)
     - 61,440
     - 3,686,400
     - 16 slots, one DMRS symbol per slot (symbol 4), 96 data symbols

Top level
---------

The top logic sits along a central spine, in data-flow order from west to
east.

#. ``fe_ingress`` registers the ``fe_*`` inputs on ``dfe_clk`` and writes each
   valid sample into a 16-entry asynchronous FIFO with Gray-coded pointers,
   read on ``core_clk``. The front end has no backpressure. A sample that
   finds the FIFO full is dropped and counted.
#. ``carrier_gain`` applies the gain register of the sample's carrier in one
   common pipelined multiplier, rounds and saturates the result to 12 bits.
#. ``symbol_timer``, one per carrier, counts symbols, slots and frames in core
   time from values loaded by software. The symbol strobe ``fe_symbol_start``
   only corrects the timer phase within a window of four samples. The timer
   removes the cyclic prefix and the guard and tags every body sample with its
   index, symbol, slot and frame. A symbol whose body does not contain exactly
   512 received samples is padded or cut to 512 and tagged invalid. A body
   under way when software loads or disables the timer is still sent whole.
   The body samples of carrier c are sent to ``u_carrier<c>`` only, on its
   ``smp_*`` port.
#. ``axi_slave`` on ``axi_clk``, ``axi_bridge`` and ``reg_block`` on
   ``core_clk`` implement the AXI4-Lite registers and the interrupt. The
   bridge is the only crossing between the two synchronous clocks.
   ``reg_block`` reaches the partition registers over a request and
   acknowledge bus (``cfg_*``).
#. ``sym_arbiter`` selects among the partitions' ``sym_*`` streams in round
   robin, one resource-unit packet at a time. It grants a packet only when the
   soft-bit buffer can take the whole packet.
#. ``soft_demapper`` turns each packet into LLRs. A π/2-BPSK symbol gives one
   LLR and a π/4-QPSK symbol gives two. A per-user shift compensates the
   number of repetitions combined, and a per-carrier scale sets the LLR
   range. The 8-bit saturated LLRs are packed four to a 32-bit word behind a
   header word.
#. ``softbit_buffer`` is a 1,024-word FIFO in the two two-port SRAMs, written
   on port A at ``core_clk`` and read on port B at ``dec_clk``. The write
   pointer reaches the read side only at the end of a packet, so the read side
   only ever sees whole packets. A four-entry output stage, refilled from
   registered SRAM reads, drives ``dec_valid``, ``dec_data`` and ``dec_last``
   from flip-flops at one word per ``dec_clk`` cycle. ``dec_ready`` feeds only
   this stage.

Partition
---------

The partition processes one carrier in sample order.

#. ``sample_buffer`` holds two halves of ``BLOCK_LEN`` samples of 24 bits in
   flip-flops. One half fills while the lane reads the other.
#. ``rotator_lane`` walks the users that are on air block by block. For each
   user it loads the NCO phase, frequency and partial integrals from the
   state SRAM, then takes one sample per cycle through a 24-bit phase
   accumulator, a quarter-wave sine table, a complex mixer and a 22-bit
   integrate-and-dump adder. The phase add and the integrator add with its
   load multiplexer are single-cycle recurrences. The next user's state is
   read during the current user's block, so consecutive users follow each
   other without an idle cycle.

   In the first block of a symbol the phase is first advanced across the
   cyclic prefix by 16 times the frequency word. In the first symbol of a slot
   it is also advanced across the 144-sample guard, by the residual frequency
   only (the frequency word less the nominal word of the user's subcarrier).
   The standard's phase term counts symbols and leaves out the guard
   (3GPP TS 36.211, NPUSCH baseband signal generation). An invalid symbol is
   walked like a valid one, so the phase advances by its samples, and its
   result is marked invalid.
#. ``loop_engine`` runs once per symbol for every user on air, one user
   after another, after the symbol's last block pass. It reads the dumped
   integral and removes the π/2 or π/4 rotation according to the standard's
   symbol counter, which also counts DMRS symbols. It measures the phase error
   against the DMRS reference, or against the hard decision on a data symbol,
   and updates phase and frequency with shift gains set by register. At a
   user's first valid DMRS symbol the phase is corrected by the whole
   measured angle, and no decision-directed update is made before that
   symbol. A user can be set to track on DMRS symbols only. No update is made
   on an invalid symbol. Data symbols are passed on to the combiner.
#. ``user_scheduler`` holds the per-user configuration (active, subcarrier,
   modulation, RNTI, resource units, repetitions, start frame and slot, first
   accumulator slot, LLR shift, tracking mode) and the progress counters. It
   tells the lane which users to walk and tells the engine and the combiner
   the kind of each symbol, its data index, resource unit, repetition and
   redundancy version. It refuses and flags an activation whose accumulator
   slots overlap those of another active user or run past the 32 slots of a
   carrier. After every 128 slots that a user has sent, the user is suspended
   for 20 slots, because the standard postpones a transmission by 40 ms after
   every 256 ms of it (3GPP TS 36.211, NPUSCH mapping to physical
   resources), and 256 ms and 40 ms are 128 and 20 slots of 2 ms. During the
   suspension the counters, scrambler and loop are held and the phase
   advances by the residual frequency only.
#. ``rep_combiner`` descrambles every data symbol with the user's Gold
   sequence. The sequence is seeded again at the first slot of every
   repetition from the RNTI, cell identity, frame and slot, because every
   one-tone NPUSCH repetition is scrambled afresh (3GPP TS 36.211, NPUSCH
   scrambling). The combiner then adds the symbol with saturation to 16-bit
   I/Q into the accumulator slot of its resource unit and redundancy version,
   or writes it on the first repetition that uses the slot. An invalid symbol
   is written as zero on a first repetition and skipped on later ones. After
   the last repetition of a codeword every slot of the user is queued and
   read out as a packet of 96 symbols on ``sym_*``. A user with N resource
   units uses N slots without repetition and 2N slots with repetition (one per
   resource unit and redundancy version), out of 32 per carrier.
#. ``state_arbiter`` owns the single port of the state SRAM, and ``cfg_slice``
   terminates the ``cfg_*`` port. ``cfg_slice`` is the only logic of the
   partition on the ungated clock.

Memory maps
-----------

The state SRAM has 64 words of 64 bits.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - u (0 to 31)
     - [23:0], [47:24], [63:48]
     - NCO phase, frequency word, zero
   * - 32 + u
     - [21:0], [43:22], [63:44]
     - I integral, Q integral, zero

The scrambler state is not stored. It is recomputed for every symbol from the
seed of the current repetition. Every write is made under the bit mask of the
fields that it changes, so the lane's phase write-back leaves the frequency
untouched.

The three repetition SRAMs hold 32 accumulator slots of 96 data symbols at
32 bits ({Q[15:0], I[15:0]}). Data symbol d of slot a is held in SRAM d / 32
at word address {a[4:0], d[4:1]}, in the lower half of the 64-bit word for
even d and in the upper half for odd d. Each SRAM thus holds 32 data symbols
of every slot in 32 x 16 = 512 words.

Schedule and throughput
=======================

A block of ``BLOCK_LEN`` samples spans 60 x ``BLOCK_LEN`` core cycles. The lane
takes one user-sample per cycle, so a pass over 32 users takes
32 x ``BLOCK_LEN`` cycles.

The last block of a symbol fills at body sample 511, and its pass ends
32 x ``BLOCK_LEN`` cycles later. The first block of the next symbol fills
16 + ``BLOCK_LEN`` samples after body sample 511. The time between the end of
the last pass of one symbol and the start of the first pass of the next is
therefore 60 x (16 + ``BLOCK_LEN``) - 32 x ``BLOCK_LEN`` = 960 + 28 x
``BLOCK_LEN`` cycles. The loop engine must update all 32 users within the
first 960 cycles of this gap, with at most three state SRAM accesses per user
(read the integrals, read the phase and frequency, write the phase and
frequency). The lane's first pass of a symbol waits until the engine has
finished.

.. list-table:: Derived schedule budgets
   :header-rows: 1

   * - Item
     - ``BLOCK_LEN`` = 8 (design)
     - 16
     - 32
   * - block span, 60 x ``BLOCK_LEN``
     - 480
     - 960
     - 1,920
   * - lane pass for 32 users, 32 x ``BLOCK_LEN``
     - 256
     - 512
     - 1,024
   * - lane load
     - 53%
     - 53%
     - 53%
   * - gap between symbols, 960 + 28 x ``BLOCK_LEN``
     - 1,184
     - 1,408
     - 1,856
   * - engine budget for 32 users
     - 960
     - 960
     - 960

The engine budget of 960 cycles for 32 users leaves 30 cycles per user, in
which it makes 3 of the 96 state SRAM accesses of a symbol. During the body
the lane makes two reads and two writes per user and block, which is
128 accesses in a block span of 480 cycles at the design's block length of
8.

The figures of the readout follow from the packet length of 97 beats (a
header and 96 symbols).

.. list-table:: Derived readout budgets
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - readout of all slots of the block
     - 12,416 cycles
     - 4 partitions x 32 slots x (96 + 1) beats, less than one symbol of
       31,680 cycles
   * - earliest overwrite of a queued slot
     - 40,320 cycles
     - the guard of 144 x 60 = 8,640 cycles and the first symbol of the next
       slot, 31,680 cycles, pass before the user's next codeword writes
   * - packet at the decoder
     - 25 or 49 words
     - header and 96 LLRs (24 words, π/2-BPSK) or 192 LLRs (48 words,
       π/4-QPSK)
   * - demapper output rate
     - 57.6 M words/s at most
     - 49 words per 97 beats is at most half a word per core cycle
   * - decoder drain rate
     - 100 M words/s
     - one word per ``dec_clk`` cycle while ``dec_ready`` is high
   * - soft-bit buffer
     - 1,024 words
     - 20 π/4-QPSK packets (980 words) or 40 π/2-BPSK packets (1,000 words)

A two-entry output stage with its three-cycle refill would drain two words in
three cycles, 67 M words/s, so the stage has four entries.

Because the arbiter grants a packet only when the soft-bit buffer has room for
all of it, a slow decoder holds packets in the accumulators rather than
losing them. With 128 π/4-QPSK packets queued together (6,272 words) and a
decoder that takes 25 M words/s, sending all of them takes
6,272 / 25 M words/s = 251 us, or 28,900 core cycles, which is within the
40,320 cycles for which the accumulators remain valid. A queued packet is
dropped and counted only when the user's next codeword writes its slot.

Throughput is measured by performance counters read over AXI. Each lane
counts the cycles from the first to the last user-sample of every block pass,
with any bubbles, and the user-samples that it took. The sustained workload
run of the top bench (``test=workload``, four carriers of 32 users) prints
``FIGURE lane_cycles_per_ksample N``,
the worst carrier's 1,000 x cycles / user-samples, which must not exceed
1,000. The same run requires that no pass overran its buffer half and that
the ingress drop, soft-bit drop and overrun counts stay at zero. The sticky
overrun bit is set when a pass has not ended 60 x ``BLOCK_LEN`` cycles after
its half filled, when a half fills while it is still being read, or when a
sample is written into a half that its pass has not yet released. The last
case catches a pass that starts late and reads samples that the next block
is already overwriting.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 8.680 ns (115.2 MHz)
     - payload clock unit
     - partitions, gain, timers, registers, demapper, soft-bit write side
   * - ``axi_clk``
     - 17.360 ns (57.6 MHz)
     - same unit, ``core_clk`` / 2, rising edges aligned at the pins
     - ``axi_slave``, AXI half of ``axi_bridge``
   * - ``dfe_clk``
     - 32.552 ns (30.72 MHz)
     - front end, asynchronous
     - ``fe_ingress`` write side
   * - ``dec_clk``
     - 10.000 ns (100 MHz)
     - decoder, asynchronous
     - ``softbit_buffer`` read side and output stage
   * - ``scan_clk``
     - 40.0 ns (25 MHz)
     - tester, shift only
     - every register in ``shift``

``axi_clk`` and ``core_clk`` are timed together in the SDC, without clock
groups. Every crossing between an asynchronous clock and ``core_clk`` follows
one of the schemes below and is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``fe_ingress``, ``dfe_clk`` and ``core_clk``
     - Gray-coded pointers both ways through two-stage ``bit_sync``, FIFO
       words read only when qualified by the synchronized write pointer,
       drop events as a toggle
   * - ``softbit_buffer``, ``core_clk`` to ``dec_clk``
     - the committed write pointer, held while a request toggle crosses and
       taken into a read-side register, SRAM words read only below it
   * - ``softbit_buffer``, ``dec_clk`` to ``core_clk``
     - the Gray-coded read pointer and the acknowledge through two-stage
       ``bit_sync``
   * - ``axi_bridge``, ``axi_clk`` and ``core_clk``
     - requests and responses passed as toggles, timed synchronously
   * - clears after a reset of one side, in all three crossings
     - a level through a two-stage ``bit_sync`` into the partner domain,
       which clears its own half on its own clock and answers the same way

Resets
------

Every domain has its own active-low reset input (``core_rst_n``,
``axi_rst_n``, ``dfe_rst_n``, ``dec_rst_n``). Each is asserted asynchronously
and released through a ``reset_sync`` clocked in its own domain. While the
logic behind a port is in reset, the port accepts no transfer. A reset of one
domain alone clears the FIFO or bridge that crosses to it on both sides, by a
clear handshake. The partner domain learns of the reset through a
synchronizer, masks what it receives from the crossing and clears its own
half on its own clock, so no running logic is changed asynchronously by
another domain's reset. The crossing reopens only when both halves have been
cleared. The symbol timers keep the symbol and slot count while samples are
missing. The outcome of each reset alone and the minimum length of each reset
are given in the Nolana-ULRX interface specification, section Resets.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, a
``clock_mux`` at the root of each of the four functional trees selects
``scan_clk``, and the output of every ``reset_sync`` is held released. Its two
flip-flops are scan flops that the reset pin still clears, so all four reset
pins are held high during a shift. The partition has no ``scan_clk`` port, so
its shift SDC creates ``scan_clk`` on its ``core_clk`` port.

The scan flip-flops' D and SCD timing checks apply in both modes, so each
mode's SDC bounds the other mode's paths. In ``func`` the asynchronous bounds
are written from clock to clock. In ``shift`` the functional crossings between
tree branches are either repaired for hold or listed with a written reason.

Clock gating
------------

Every clock gate is an ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. The partition's register banks are gated by synthesis. Its RTL
writes them with load enables on the clock of their group, and synthesis turns
each enable into a gate (commit 4e422e9). The gates that synthesis infers come
with their test enable tied low, and the scan swap after the floorplan moves
each of them to ``scan_en``. Every other gate is instantiated as
``clock_gate`` in the RTL.

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Open while
   * - partition clock entry
     - partition
     - any user is active, a pass, engine update, combine or readout is
       pending, or a configuration access runs
   * - state SRAM group
     - partition
     - the state SRAM is accessed
   * - repetition SRAM group
     - partition
     - a repetition SRAM is accessed
   * - demapper
     - top
     - a packet is demapped
   * - each soft-bit SRAM port
     - top
     - the port is accessed
   * - register banks
     - partition
     - the bank is written (inferred by synthesis)
   * - register banks
     - top
     - the bank is loaded (instantiated, see the table below)

The partition has the three instantiated gates and 1,160 inferred ones, which
gate 5,393 of its register bits (run record 005, Clock gating of register
banks, at commit 770fdb2). Commit d742dc9 replaced the 192 per-word gates
that the partition's RTL had instantiated by load enables.

Synthesis infers no gate at the top, because it takes no load enable of a
register whose clock passes through a clock multiplexer, and every register
of the top lies behind a ``clock_mux`` at the root of its tree. The top's
banks are therefore gated in the RTL, one ``clock_gate`` to a bank. A gate's
enable is the bank's load enable, or a wider condition within which the
bank's registers keep their own enables, so every register behind a gate is
written only while the gate is open. The gate's latch takes its enable while
the clock is low, so every enable is decoded from registers, or from the
partition's registered outputs and the AXI inputs, early in the cycle.

.. list-table:: Register-bank gates of the top
   :header-rows: 1

   * - Module
     - Gate
     - Clock
     - Bits
     - Open while
   * - ``fe_ingress``
     - ``g_word[k].u_gate``, one for each of the 16 FIFO words
     - ``dfe_clk``
     - 27 each
     - word k is written
   * - ``fe_ingress``
     - ``u_sample_gate``
     - ``core_clk``
     - 27
     - a sample is read from the FIFO
   * - ``carrier_gain``
     - ``u_data_gate``
     - ``core_clk``
     - 109
     - a sample enters the pipeline or is in one of its first two stages
   * - ``symbol_timer``, each carrier
     - ``u_gate``
     - ``core_clk``
     - 120
     - the timer is loaded, a sample event arrives or padding runs
   * - ``nolana_ulrx``, each carrier
     - ``u_cfg_rdata_gate``
     - ``core_clk``
     - 32
     - the partition acknowledges a configuration access (``cfg_ack``)
   * - ``nolana_ulrx``, each carrier
     - ``u_sym_data_gate``
     - ``core_clk``
     - 32
     - the partition presents a symbol word (``sym_valid``)
   * - ``reg_block``
     - ``u_access_gate``
     - ``core_clk``
     - 134
     - a request arrives or an access is under way
   * - ``reg_block``
     - ``u_write_gate``
     - ``core_clk``
     - 208
     - a local register is written, an interrupt event occurs or a timer
       reports a strobe error
   * - ``axi_slave``
     - ``u_gate``
     - ``axi_clk``
     - 159
     - an address or data beat is taken, or a request is issued, refused or
       answered
   * - ``axi_bridge``
     - ``u_request_gate``
     - ``axi_clk``
     - 53
     - a request is passed to the core half
   * - ``axi_bridge``
     - ``u_response_gate``
     - ``core_clk``
     - 33
     - a response is passed to the AXI half
   * - ``softbit_buffer``
     - ``u_write_gate``
     - ``core_clk``
     - 41
     - the demapper presents a word
   * - ``softbit_buffer``
     - ``g_capture[k].u_gate``, one for each SRAM
     - ``dec_clk``
     - 32 each
     - a read of SRAM k returns
   * - ``softbit_buffer``
     - ``u_stage_gate``
     - ``dec_clk``
     - 139
     - a read word arrives or the output stage holds a word

These 39 gates hold 2,135 register bits, and with the demapper's gate 2,375
of the top's 2,759 lie behind a gate (synthesis of the top at commit
2d803ee). The synchronizers, the reset synchronizers, the FIFO and buffer
pointers, the handshake and strobe registers, the single-bit partition
outputs, the symbol arbiter and each timer's watchdog counter, which counts
in idle, stay on the free clocks. The captured ``cfg_rdata`` and ``sym_data``
words and the gain pipeline's data registers hold their value between valid
cycles instead of following their inputs, which nothing reads there. A gain
written between samples therefore reaches the pipeline with the next sample.

Every gate in front of registers with an asynchronous reset is also open
while the reset of its domain is asserted. The hardware needs no clock to
reset them, but a simulation that starts with the reset already low gives
them no reset edge, and they would keep their start values until the gate
first opened.

On that netlist the idle-power check gave idle standard-cell power of
1.99 mW against 30.33 mW at full load (6.6%), where the RTL before the
top's gates gave 7.15 mW against 35.49 mW (20.2%). Both figures are
estimates at the typical corner on the synthesized top and the placed
partition, without the clock tree and parasitics that layout adds.

Gated and ungated sinks branch from different points of the tree. The paths
between them, the 2:1 crossing, every SRAM input and clock pin and the shift
paths between partitions are the hold-critical paths of the design. At the
top a register behind a gate that reads one on the free clock (the timers'
position registers reading the gain stage's valid, the write bank reading
the partition status registers) loses hold margin by however much later its
branch arrives, and the reverse path loses setup margin by the same amount.
Both payload registers of the 2:1 crossing, the AXI read data and response
registers and the ``dec_*`` output stage are gated, so the bridge's latency
match and the port budgets are measured at those gated branches.

SRAM hold and capture
---------------------

The SRAM input hold requirement binds at the slow corner, where the kit's
Liberty gives about 1.0 ns on DIN and BM and 0.85 ns on ADDR (0.41 ns and
0.34 ns at the fast corner), while the setup requirement at those pins is
negative. Every SRAM clock pin is therefore fed from a higher point of the
tree than the registers that drive it, about 0.4 ns early at the slow corner.
Each DIN, BM and ADDR pin that still misses hold gets one
``sg13g2_dlygate4sd3_1`` in its band. Every SRAM read is captured at once by
flip-flops beside the macro pins.

In the partition, the clock below each SRAM group's gate is one
``sg13g2_buf_16`` beside the gate, which drives every SRAM of the group. The
gate is then hung from a higher net of the tree until its SRAMs lead the
registers' mean by about 0.4 ns. At the top, each soft-bit SRAM port's gate
is hung the same way in its own tree.

Clock trees across the hierarchy
--------------------------------

The partition's timing views carry its own insertion delay as minimum and
maximum clock tree paths, so the top's tree is balanced against the
partitions' registers, not their clock pins. The four partition clock pins
are reached early in the top's tree and the top's own ``core_clk`` registers
late, so that both sets of registers see the clock at about the same time.
The skew and insertion across the block are measured by the project's own
clock check, which adds each partition's arrivals to the top's arrival at its
clock pin.

``axi_clk`` gets a trunk built of the same buffer types as the ``core_clk``
tree, so that its latency at ``axi_bridge`` matches that of ``core_clk``
within 0.1 ns at both corners. The trunk is a chain of ``sg13g2_buf_8`` at the
``axi_clk`` root, as long as the two halves of the bridge need. The remaining hold misses on the bridge, about
0.2 ns at the fast corner from 5% OCV on two separate trees, are repaired at
the bridge.

Floorplan
=========

Macro sizes
-----------

The macro sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48
     - 191.34
     - 150,102
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48
     - 64.36
     - 50,489
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49
     - 219.77
     - 150,650

Partition floorplan
-------------------

The partition is drawn in the orientation of the upper-left copy (R0), with
the spine edge to the south and the centre line to the east. Its core is
sized from the synthesized area (cells and SRAMs) for 53% utilization, with
a width-to-height ratio of 1.49, and is never smaller than the SRAM column
and the logic beside and below it need. The plan's estimate of the cells gave
an outline of about 1,490 by 1,000 um, which the derivation below keeps as its
example. The outline follows synthesis, and the landed figures are given after
the derivation. The die adds a margin of 21 sites (10.08 um) at
each side and 3 rows (11.34 um) at the top and bottom, and both dimensions
lie on the site and row grid so that the pins of the mirrored copies stay on
track. The outline is fixed at RTL freeze.

The four SRAMs stand in one column on the west (outer) side, starting at
the north edge of the core. Repetition SRAM 0 (R0) and repetition SRAM 1
(MX) face each other across a 70 um band. Repetition SRAM 2 (R0) faces down
into a second 70 um band, and the state SRAM (R0) at the foot of the column
faces south, to the lane, engine and arbiter that use it. The backs of
repetition SRAMs 1 and 2 are 4 um apart. The keep-out is 10 um on the pin
side of an SRAM and 2 um on its other sides, so each band holds the read
capture flip-flops, the write and address registers and the delay cells of
its SRAMs. The column stands 30 um from the west edge of the core, and that
channel is kept free of cells from the state SRAM's keep-out to the north
edge. The lane, engine and scheduler fill the inner column and the strip
along the spine edge.

The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so no
route crosses the column from north to south. In the plan's arrangement
the state SRAM faced up into the second band, and its data and the nets
between the bands and the logic south of the column went round the
column's east end, up to 1.5 mm out of the way. The state SRAM's
orientation and the west channel cut the wire that such nets route beyond
their pins' span from 211 mm to 45 mm, and the partition's routed wire by
6% (run record 012, section Partition floorplan).

.. list-table:: Partition floorplan arithmetic
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - SRAM heights
     - 638.38 um
     - 3 x 191.34 + 64.36
   * - SRAM column
     - 782.38 um
     - 638.38 + 2 x 70 (bands) + 4 (between the backs)
   * - minimum core height
     - 935.94 um
     - 638.38 + 2 x 70 + 2 x 3.78 (two rows allowed between the backs)
       + 150 (strip along the spine edge)
   * - minimum core width
     - 1,314.48 um
     - 30 (west channel) + 784.48 (SRAM width) + 500 (inner column)
   * - core area at the planned outline
     - 1,490,000 um2
     - 1,490 x 1,000
   * - SRAM area
     - 500,796 um2 (33.6%)
     - 784.48 x 638.38
   * - standard cells at 53% utilization
     - 288,904 um2
     - 0.53 x 1,490,000 - 500,796
   * - growth from scan, tree and repair
     - about 6 points
     - 30% of the cell area, 86,700 um2 of 1,490,000 um2

Utilization of the partition is (cells + SRAMs) / core area, and the
outline is sized for 53% at the first floorplan. At commit 770fdb2 the
synthesized area is 1,044,982 um2 (run record 005, Clock gating of register
banks), of which the SRAMs take 500,796 um2 and the cells 544,186 um2, against
the plan's 288,904 um2 of cells.

The outline script sizes the core from the synthesized area of each build, so
the outline of release 1.0 follows from the synthesis of its clean run at
commit 3c1fb2d (run record 012), 1,045,668 um2, which is 686 um2 more than
at commit 770fdb2. The core is the rectangle of ratio 1.49 that holds the
area at 53%, with its width rounded up to whole sites (0.48 um) and its
height to whole rows (3.78 um).

.. list-table:: Partition outline of release 1.0 (run record 012)
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - core for 53%
     - 1,972,959 um2
     - 1,045,668 / 0.53
   * - core at the ratio of 1.49
     - 1,714.558 x 1,150.710 um
     - width 1.49 times the height
   * - core
     - 1,714.56 x 1,152.90 um
     - rounded up to 3,572 sites and 305 rows
   * - core area
     - 1,976,716 um2
     - 1,714.56 x 1,152.90
   * - utilization at the floorplan
     - 52.9%
     - 1,045,668 / 1,976,716
   * - die
     - 1,734.72 x 1,175.58 um
     - 1,714.56 + 2 x 10.08 by 1,152.90 + 2 x 11.34
   * - die area
     - 2,039,302 um2
     - under the goal of 2,040,000 um2
   * - utilization after placement
     - 61.7%
     - 1,220,416 um2 of cells and SRAMs after detailed placement, over
       1,976,716 um2

At commit 770fdb2 the same rule gave a core width of 1,713.995 um, which
rounds up to 3,571 sites (1,714.08 um) and a die of 1,734.24 um. The area of
release 1.0 puts the width 0.558 um past the 3,571st site, so the core takes
one site more and the die is 1,734.72 um wide. The height is 305 rows in both.

The bands and pin window are those of the plan, and the SRAM column differs
from it as described above. Every signal pin and the clock pin lie in the inner 150 um of the
spine edge, which keeps them clear of the soft-bit SRAMs at the east end of
the spine. Pins are placed in pairs, one on Metal2 and one on Metal4 a track
to the east.

Top floorplan
-------------

The top core is two partitions wide plus the logic column between them, and
two partitions high plus the spine between the rows. The logic column is
120.00 um (250 sites) wide. A plain channel of 40 um could not carry the
116 AXI, ``irq`` and ``idle`` nets over the height of a partition (about
1,000 um in the plan, 1,175.58 um as built), so the part of the column
above the spine holds ``axi_slave``, the AXI port registers and their
repeaters, and the part below it holds the clock multiplexers, the reset
synchronizers and the scan port registers. The spine height is chosen so that
(own cells + own SRAMs) / (core area less the partitions) is 53%, but it is
never lower than the soft-bit SRAM row needs. The die adds a margin of
42 sites (20.16 um) at each side and 6 rows (22.68 um) at the top and bottom.

.. list-table:: Top floorplan arithmetic at the planned partition size
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - spine height, lower bound
     - 329.77 um
     - 30 (routing strip) + 219.77 (soft-bit SRAM) + 80 (pin band)
   * - width
     - 3,100.48 um
     - 2 x 1,490 + 80.16 + 2 x 20.16
   * - core height
     - 2,332.26 um
     - 2 x 1,000 + 329.77 = 2,329.77, rounded up to 617 rows of 3.78 um, so
       the spine becomes 332.26 um
   * - height
     - 2,377.62 um
     - 2,332.26 + 2 x 22.68
   * - aspect ratio
     - 1.30
     - 3,100.48 / 2,377.62
   * - soft-bit SRAM row
     - 1,381.06 um
     - 2 x 685.49 + 10.08 between the two SRAMs
   * - core area less the partitions
     - 1,177,089 um2
     - 3,060.16 x 2,332.26 - 4 x 1,490 x 1,000
   * - soft-bit SRAM area
     - 301,300 um2
     - 2 x 685.49 x 219.77

The figures above are those of the plan's partition size. The outline as
built follows the partition's synthesized outline and the top's own
synthesized area, with the same structure (spine, logic columns, margins).
The plan's columns of 80.16 um (167 sites) were widened to 120.00 um, because
the columns' mouths, where the spine's nets turn north and south beside the
partitions' pin rows, did not route (run record 010). In release 1.0 the
top's own cells take 219,836 um2, as the outline script of the clean run at
commit 3c1fb2d records it (run record 012). A spine for 53% would be about
195 um high, lower than the 329.77 um that the soft-bit SRAM row needs, so
the SRAM row bounds the spine and the utilization is below 53%.

.. list-table:: Top outline of release 1.0 (run record 012, columns of 120 um)
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - core width
     - 3,589.44 um
     - 2 x 1,734.72 + 120.00
   * - core height
     - 2,683.80 um
     - 2 x 1,175.58 + 329.77 = 2,680.93, rounded up to 710 rows of 3.78 um,
       so the spine becomes 332.64 um
   * - die
     - 3,629.76 x 2,729.16 um
     - 3,589.44 + 2 x 20.16 by 2,683.80 + 2 x 22.68
   * - die area
     - 9,906,196 um2
     - under the goal of 9,910,000 um2
   * - aspect ratio
     - 1.33
     - 3,629.76 / 2,729.16
   * - core area less the partitions
     - 1,476,131 um2
     - 3,589.44 x 2,683.80 - 4 x 1,734.72 x 1,175.58
   * - utilization at the outline
     - 35.3%
     - (219,836 + 301,300) / 1,476,131

The partition's extra site counts twice in the core width, so the die is
0.96 um wider than the 3,628.80 um that the partition of commit 770fdb2 gave.

The upper-left partition (``u_carrier0``) is placed R0, the upper-right
(``u_carrier1``) MY, the lower-left (``u_carrier2``) MX and the lower-right
(``u_carrier3``) R180, so that every partition's pins and logic face the
spine and the centre line. The spine holds the top logic in data-flow order,
each group in its own region: ``fe_ingress`` at the west end beside the
``fe_*`` pins, the gain, timers, registers and arbiter about the centre line,
and the demapper east of them, short of the SRAM row. The two soft-bit SRAMs
stand side by side (R0) against the east edge of the core, with their pins
facing south into the pin band. Their tops lie 30 um below the upper
partitions, which leaves a routing strip under the pin edge of the
upper-right partition. The AXI, ``irq`` and ``idle`` pins are on the north
edge across the top of the upper logic column. The clock, reset and scan
pins are on the south edge across the bottom of the lower column, and their
trunks run up to the centre of the spine. The ``fe_*`` pins are on the west
edge and the ``dec_*`` pins on the east edge, both within the spine.

Compact outline
===============

The compact outline is a derivative of release 1.0 that recovers the area
which the spine leaves unused at the top. It keeps the RTL, memories, clocks,
modes, port names, pin edges and every target of release 1.0, and adds a
utilization of 53% for the top's own content at the first floorplan. Only the
outlines, the macro and pin placement, the power grid, the clock tree and the
scan stitch change. Release 1.0 stays buildable beside it. The derivative is
selected by the make variable ``OUTLINE`` (``base`` or ``compact``) and by the
sign-off variant ``compact`` (``carrier_rx-compact`` and
``nolana_ulrx-compact``), which keeps the limits and area goals of release
1.0.

The figures below are those that the outline and floorplan scripts derive
from the kit's LEF sizes, the platform's site of 0.48 by 3.78 um and the
synthesized areas. The partition's synthesized area is that of release 1.0,
1,045,668 um2 (run record 012). The top's own cells take 219,971 um2 in
11,964 cells, in the netlist that was synthesized against the routed
partition's views (run record 014, trial 3). The slack, power and IR drop of
the final layouts are given in run record 015.

Centre column
-------------

The top's logic stands in one vertical column, 320.16 um wide, between the
two columns of partitions. It runs from the south edge of the core to the
north edge. A plain channel of 37.80 um (10 rows) divides the two rows of
partitions and meets the column in the middle of the core. The partitions
fill the four corners of the core and are placed as in release 1.0:
``u_carrier0`` upper left (R0), ``u_carrier1`` upper right (MY),
``u_carrier2`` lower left (MX) and ``u_carrier3`` lower right (R180). Every
partition's pin window then lies on an edge of the column, beside the
channel.

Each soft-bit SRAM is turned R90, so it stands 219.77 um wide and 685.49 um
high against the west side of the column, with its signal pins facing east
into the column's logic. One stands at the north end of the column and one
at the south end, each about 600 um clear of the channel, so neither faces a
partition's pin window. The rest of the column is placed without fences. The
AXI, ``irq`` and ``idle`` pins on the north edge, the clock, reset, test and
scan pins on the south edge, the channel's pins and the partitions' pin
windows are left to draw each group of logic towards them. The plan's order
of fences (clock multiplexers and reset synchronizers under the south SRAM,
``axi_slave`` under the north one, the register block, timers, gain, arbiter
and partition port registers about the channel, the ingress FIFO under them
and the soft-bit buffer beside both SRAMs' pins) overflowed the column at
global route by 57,545 tracks, while the same floorplan placed freely
overflowed by 1 track and routed with no violation (run record 014, trials 2
and 3).

Partition
---------

The partition keeps the rule of release 1.0 for its core area, the
synthesized area over 0.53 with the width rounded up to whole sites, but
takes a fixed height of 343 rows. Four copies, the centre column and the
channel then make a die of about 1.27:1. The SRAM column stays on the outer
(west) side of the R0 copy with the bands, orientations and west channel of
release 1.0, and the lane, engine and scheduler fill the logic east and south
of it. The die adds a margin of 21 sites (10.08 um) at each side and 3 rows
(11.34 um) at the top and bottom, as in release 1.0. Built through routing,
the partition's global route ran 956 tracks over, in the west channel at the
foot of the SRAM column, and the router closed it with no violation (run
record 014).

.. list-table:: Partition outline of the compact derivative
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - core for 53%
     - 1,972,958 um2
     - 1,045,668 / 0.53
   * - core height
     - 1,296.54 um
     - 343 rows of 3.78 um
   * - core width
     - 1,522.08 um (3,171 sites)
     - 1,972,958 / 1,296.54 = 1,521.71 um, rounded up to whole sites
   * - core area
     - 1,973,438 um2
     - 1,522.08 x 1,296.54
   * - utilization at the floorplan
     - 53.0%
     - 1,045,668 / 1,973,438
   * - die
     - 1,542.24 x 1,319.22 um
     - 1,522.08 + 2 x 10.08 by 1,296.54 + 2 x 11.34
   * - die area
     - 2,034,554 um2
     - under the goal of 2,040,000 um2, which allows a core of at most
       3,179 sites at this height

Every signal pin and the clock pin lie in the inner 150 um of the east edge
of the R0 copy, the edge that faces the centre column, at its south end next
to the channel. The 184 pins are taken from south to north in data-flow
order: the sample inputs (``smp_*``), the configuration port (``cfg_*``), the
symbol stream (``sym_*``), the status outputs (``sts_*``), then
``core_rst_n``, ``scan_en``, ``core_clk``, ``scan_in`` and ``scan_out``, each
bus from bit 0 up. They are placed in pairs, one pin on Metal3 and the next
on Metal5 a track (0.42 um) to the north, in slots of 1.26 um (3 tracks), so
every pin lies on a horizontal track in each of the four orientations. The
92 slots fill 115.92 um, centred in the window and rounded to the track, from
y = 17.22 to 133.14 um of the die. ``core_clk`` is at y = 124.74 um. The four
orientations bring every pin window onto an edge of the centre column within
150 um of the channel.

Top outline
-----------

The column is as wide as a turned soft-bit SRAM, its keep-outs and a strip
beside its pins allow. The strip of 88 um carries the SRAM's nets and the
trunks past it (section Routing beside a turned SRAM). The channel is the
largest whole number of rows under 40 um. The die adds a margin of 42 sites
(20.16 um) at each side and 6 rows (22.68 um) at the top and bottom, as in
release 1.0.

.. list-table:: Top outline of the compact derivative
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - centre column
     - 320.16 um (667 sites)
     - 219.77 (turned SRAM) + 2 (keep-out at the back) + 10 (keep-out at the
       pins) + 88 (strip) = 319.77, rounded up to whole sites
   * - channel
     - 37.80 um (10 rows)
     - 11 rows would be 41.58 um
   * - core
     - 3,404.64 x 2,676.24 um
     - 2 x 1,542.24 + 320.16 by 2 x 1,319.22 + 37.80 (708 rows)
   * - die
     - 3,444.96 x 2,721.60 um
     - 3,404.64 + 2 x 20.16 by 2,676.24 + 2 x 22.68
   * - aspect ratio
     - 1.27
     - 3,444.96 / 2,721.60
   * - die area
     - 9,375,803 um2
     - 5.4% less than the 9,906,196 um2 of release 1.0, under the goal of
       9,910,000 um2
   * - core less the partitions
     - 973,418 um2
     - 320.16 x 2,676.24 (column) + 2 x 1,542.24 x 37.80 (channel)
   * - top's own content
     - 521,271 um2
     - 219,971 (own cells) + 2 x 685.49 x 219.77 (soft-bit SRAMs, 301,300)
   * - utilization at the floorplan
     - 53.6%
     - 521,271 / 973,418. Exactly 53% would need a column of 323.94 um.

The own cells are those of the synthesized netlist, before scan, the clock
tree and timing repair add theirs.

Macro placement
---------------

The partitions are placed at the core's corners and fixed. The soft-bit
SRAMs are placed R90 with their west side on the first site at least 2 um
(the keep-out at the back) east of the column's west edge. The north SRAM
keeps at least 8 rows (30.24 um) between its top and the core's north edge,
snapped down to a row, and the south SRAM stands 8 rows above the core's
south edge. These bands leave room for the escape of the pins on the north
and south edges. The core runs from (20.16, 22.68) to (3,424.80, 2,698.92) um,
the column from x = 1,562.40 to 1,882.56 um and the channel from
y = 1,341.90 to 1,379.70 um.

.. list-table:: Soft-bit SRAMs of the compact top
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - North end (um)
     - Clear of the channel
   * - ``u_softbit_buffer.g_sram[0].u_sram.u_macro``
     - (1,564.80, 1,980.72)
     - 2,666.21, 32.71 um under the core's north edge
     - 601.02 um
   * - ``u_softbit_buffer.g_sram[1].u_sram.u_macro``
     - (1,564.80, 52.92)
     - 738.41
     - 603.49 um

Each SRAM has a placement blockage of 2 um round it and of 10 um on its pin
(east) side, which keeps the capture flip-flops off the pins' vias. The strip
between that keep-out and the column's east edge is 87.99 um wide, since the
SRAM stands 2.40 um from the column's edge on the site grid. The channel
outside the column, on both sides, is covered by soft placement blockages,
which keep cells out at placement and still let timing repair put repeaters
on the channel's nets.

The top's pins lie across the column and the channel. The AXI, ``irq`` and
``idle`` pins are on the north edge and the clock, reset, test and scan pins
on the south edge, both within the column's width less 10 um at each side.
The ``fe_*`` pins are on the west edge and the ``dec_*`` pins on the east
edge, each side as one group in order, within the channel's height less 2 um
at each side.

Routing beside a turned SRAM
----------------------------

Of the signal layers only Metal5 crosses an SRAM, and Metal5 runs east to
west, so every vertical net in a half of the column passes the SRAM in the
strip beside it. The strip of 87.99 um has 183 tracks on each of Metal2 and
Metal4 at the 0.48 um pitch, 366 in all. In the upper half they carry the
SRAM's nets and the AXI nets between the north edge and the middle (at most
the 116 AXI, ``irq`` and ``idle`` nets). In the lower half they carry the
SRAM's nets and the 23 clock, reset, test and scan nets.

Each soft-bit SRAM has 88 nets. Port A (write) uses 9 address bits, 32 data
bits, its clock and its write and memory enables. Port B (read) uses 9
address bits, 32 read data bits, its clock and its read and memory enables.
The bit masks and BIST inputs are tied and ``A_DOUT`` is not read. Every
signal pin of the kit's SRAMs is on Metal2 along one long edge, so on a
turned SRAM the pins stand on a vertical edge and are reached from Metal3
through Via2.

The read data pins (``B_DOUT``) may drive at most 0.064 pF by the kit's
Liberty. On the platform's Metal3 at 0.183 fF/um that is 350 um of wire at
nominal capacitance and about 310 um at the slow corner, whose capacitance is
about 12% higher, less the capture flip-flop's pin. Each capture flip-flop
must therefore stand in the strip beside its pin. No fence holds it there.
The placer is left to draw it to the SRAM pin that it reads, and the routed
loads are judged in run record 015.

Channel nets
------------

The channel carries the 28 ``fe_*`` nets from the west pins to the ingress
FIFO and the 35 ``dec_*`` nets from the output stage to the east pins. Each
runs about 1,560 um, from the die edge to the column. The channel has 90
Metal3 tracks.

The ``fe_*`` inputs keep their budget of 14.6 / 1.0 ns against ``dfe_clk``,
counted from its mean arrival at the FIFO's write side. This leaves about
17 ns of the 32.552 ns period inside the block, and the wire's delay of about
0.35 ns only adds to the hold margin.

A ``dec_*`` net has about 0.29 pF of wire (1,560 um at 0.183 fF/um) and
10 fF of load, about 0.33 pF at the slow corner. This is more than the 0.3 pF
that a drive-1 cell may drive, so each ``dec_*`` net needs a stronger driver
or a repeater in the channel, which the soft blockage allows. The output
budget of 5.0 / 0.5 ns at 100 MHz leaves 4.7 ns inside the block after the
setup uncertainty, against a wire delay of about 0.35 ns. ``dec_ready``
(4.5 / 0.5 ns) feeds only the output stage.

Power grid over the turned SRAMs
--------------------------------

The partition's grid is that of release 1.0, because its SRAMs are not
turned. At the top, the Metal1 rails, the Metal5 stripes of 2.0 um at a
75.6 um pitch, the TopMetal1 and TopMetal2 stripes of 2.2 um at a 75.6 um
pitch and the rings of release 1.0 cover the column and the channel, and
TopMetal2 runs over the whole block joined to the partitions' TopMetal1.

A turned SRAM's Metal4 supply pins run east to west, parallel to Metal5. The
wide pins are 4.42 um wide and 17.68 um apart within a net, with a pin of the
other net midway between. They form two arrays of 16 pairs whose pitch does
not carry across the middle of the SRAM. Measured along the SRAM's length
(685.49 um), the lower array starts with ``VDD`` at 6.145 um and the upper
array with ``VSS`` at 400.885 um. Between the arrays stand 16 narrower pins
of 2.81 um, which get no stripe.

The top's grid lays a Metal5 stripe of 4.42 um along each wide pin, 16 pairs
per array and 64 stripes per SRAM, joins it to the pin down its whole length
by Via4 and to TopMetal1 by Via5 where that crosses. The grid takes a
stripe's offset as its centre line, so the offsets of the two arrays are the
centres of their first pins, 8.355 and 403.095 um. The stripes of the two
nets are 4.42 um apart, and no stripe lies over a pin of the other net.
The IR-drop
shares stay at 1.5% for each level, and the drops of the final layouts are
in run record 015.

Clocks, scan enable and scan
----------------------------

The clock trunks and the clock tree are built as in release 1.0, with two
additions. The tree builder and the repair after it may clone a clock mux
and hang part of its clock's tree on the clone, which keeps those registers
off the trunk. Before the trunks are built, every clone's loads go back to
its mux, and once the trunks stand the four muxes are held from repair. The
``axi_clk``, ``dfe_clk`` and ``dec_clk`` trunks then take 13, 18 and 17
buffers, as in release 1.0.

The highest partition clock pin, that of ``u_carrier0``, lies 1,504.44 um
above the die's south edge (1,379.70 + 124.74), against 1,531 um in release
1.0, so the insertion delay of 5.1 ns and the skew of 0.8 ns across the
block keep their margins.

``scan_en`` runs on the fixed trunk of ``sg13g2_buf_16`` of release 1.0. In
the compact outline the trunk stands 275.77 um east of the column's west
edge (2 + 219.77 + 10 + 88 / 2), in the middle of the strip beside the south
SRAM's pins. It climbs from the south edge to the channel in 3 stages of at
most 500 um, and two more buffers, 2 rows below and 1 row above the channel,
drive the lower and upper partitions, which is 5 trunk buffers in all. The
top's own scan enables branch off 4 rows below the channel.

The scan order is that of release 1.0. Chip chain k runs from ``scan_in[k]``
through the top's segment k and then through the partitions' segments k in
the order ``u_carrier0``, ``u_carrier1``, ``u_carrier3``, ``u_carrier2``, to
``scan_out[k]``, with the same lockup latch rule. The hops between partitions
cross the column (about 320 um) or the channel between two pin windows (at
most about 340 um), and ``scan_out`` runs down the lower half of the column
from the window of ``u_carrier2``.

Antenna diodes
--------------

The ECO puts an antenna diode (``sg13g2_antennanp``) at each partition input
whose net spans 150 um or more, except ``core_clk`` and the fixed
``scan_en`` trunk. A diode stands just outside the partition's edge. For a
pin on a side edge it stands beside that edge at the pin's height, and for a
pin on the north or south edge above or below the pin. Every pin of the
compact partition is on a side edge, so its diodes stand in the column,
level with their pins.

Differences from the plan
-------------------------

.. list-table:: Compact outline as planned and as built
   :header-rows: 1

   * - Item
     - Plan
     - Built
     - Reason
   * - partition core width
     - 1,524.00 um (3,175 sites)
     - 1,522.08 um (3,171 sites)
     - The outline script keeps release 1.0's rule, the fewest whole sites
       that hold the synthesized area at 53%. The plan took 4 sites more,
       within the 3,179 that the area goal allows.
   * - partition die
     - 1,544.16 x 1,319.22 um (2,037,087 um2)
     - 1,542.24 x 1,319.22 um (2,034,554 um2)
     - As the core width.
   * - top die
     - 3,448.80 x 2,721.60 um (9,386,254 um2)
     - 3,444.96 x 2,721.60 um (9,375,803 um2)
     - The partition's 1.92 um counts twice in the core width.
   * - top's own content
     - 521,136 um2 over 973,563 um2, 53.5%
     - 521,271 um2 over 973,418 um2, 53.6%
     - Own cells of the synthesis of run record 014 (219,971 um2, against
       219,836 um2 in run record 012), over the narrower core.
   * - strip beside a turned SRAM
     - 88.39 um
     - 87.99 um
     - The SRAM stands on the site grid, 2.40 um from the column's edge.
   * - logic in the column
     - fenced in the plan's order
     - placed freely
     - The fences overflowed at global route (run record 014, trial 2).
   * - clock muxes
     - as in release 1.0
     - clones merged back before the trunks, muxes held after them
     - The tree builder and the repair cloned the muxes, which kept
       registers off the trunks (run record 014).
   * - highest partition clock pin
     - at most about 1,530 um above the south edge
     - 1,504.44 um
     - The pin's place in the window.

Why a shorter spine is not enough
---------------------------------

A spine of release 1.0 cut down to the soft-bit SRAM height cannot reach 53%.
The SRAM nets need a pin band of at least 55 um, and the logic columns at
least the 120 um that routed. With the partitions of release 1.0 such a
spine is 275.94 um high on the row grid, and the top reaches 41.0%, or 37.7%
with the 30 um routing strip kept. A spine of 240 um, whose 20 um pin strip
has 96 tracks for the two SRAMs' 176 nets, would still give only 45.3%. For
53% the 275.94 um spine would need logic columns of about 10 um.

Revision register and spare cells (ECO 2)
=========================================

Release 1.2 is release 1.1 with ECO 1, which added 30 cells to the routed
partition (Nolana-ULRX integration notes, section Release 1.2). Neither level
held spare cells, so the new cells stood where fill had stood and the
partition's base layers changed for a fix of 30 cells. Release 1.3 is a
second ECO on release 1.2's routed layouts, whose top is that of release 1.1.
It adds a register from which software reads the release, and spare cells at
both levels, so that a later fix can be made in metal alone and seen by
software. It keeps release 1.2's RTL behaviour, memories, clocks, modes,
ports, pins, outlines, clock trees, the place of every existing cell and
every target. Release 1.3 is built with ``RELEASE=1.3`` and signed off under
``carrier_rx-compact-eco2`` and ``nolana_ulrx-compact-eco2``, with the limits
and area goals of every release.

Revision register
-----------------

REVISION is a read-only top register. Its address, fields and the answer of
earlier releases at its address are given in the Nolana-ULRX interface
specification, section Top registers. Its 16 bits come from the wrapper
``metal_revision`` in ``rtl/lib``. Each bit has one ``sg13g2_tiehi`` and one
``sg13g2_tielo``, and both are kept, with the bit's net on the cell that its
value names. The decode and read path in ``reg_block`` on ``core_clk`` are
the only logic change. The RTL change is the patch ``eco/eco2.patch``,
applied after ``eco/eco1.patch``.

Synthesis must keep the 32 tie cells as instances and must not fold the
value into the read multiplexer. The comparison of fan-in cones that found
ECO 1's edit takes tie cells as constants. It would then see only bits 0, 1
and 8 change, give the 13 bits that read 0 in both releases no read path,
and leave the unused cell of each pair without a load, so no pair would
reach the layout and the next value could not be set in metal. The cone
comparison of ECO 2 therefore takes the wrapper's outputs as free inputs.
The top's stage places the 32 tie cells by name, in pairs beside the read
multiplexer, and copies the read term of all 16 bits.

Spare cell mix
--------------

Spares stand in clusters of ten cells and one tie cell. The widths are those
of the kit's LEF, and every cell is one row (3.78 um) high.

.. list-table:: Cells of a spare cluster
   :header-rows: 1
   :widths: 24 12 64

   * - Cell
     - Width (um)
     - Use in a fix
   * - ``sg13g2_inv_2``
     - 1.92
     - inverted input of a joining gate, delay with a buffer
   * - ``sg13g2_buf_4``
     - 3.84
     - hold repair at an SRAM input or a crossing, drive of a long net
   * - ``sg13g2_nand2_2``
     - 2.88
     - joining gate
   * - ``sg13g2_nor2_2``
     - 2.88
     - joining gate
   * - ``sg13g2_and2_2``
     - 2.88
     - joining gate
   * - ``sg13g2_or2_2``
     - 2.88
     - joining gate
   * - ``sg13g2_xor2_1``
     - 3.84
     - comparison of two bits, inversion under control
   * - ``sg13g2_mux2_2``
     - 5.28
     - load enable of a register, selection
   * - ``sg13g2_a21oi_2``
     - 3.84
     - decode of an enable
   * - ``sg13g2_sdfrbpq_1``
     - 16.80
     - added register, which can join a scan chain
   * - ``sg13g2_tielo``
     - 1.92
     - ties every input of the cluster
   * - cluster
     - 48.96
     - 185.07 um2, 102 sites

The mix follows the edits that a fix needs. ECO 1's edit was one
``sg13g2_nor2b_1`` that joined an existing net with a copy of the patched
logic in front of it (the OR of the stop and finish masks), 30 cells in all,
so a cluster has the four two-input joining gates and an inverter for an
inverted input. Hold and setup repairs at the SRAM pins and the crossings
need buffers and inverters, and buffers or pairs of inverters in series give
a hold repair its delay. Enables and decodes take the multiplexer and the
AND-OR-invert. An added register needs a flip-flop with a scan input, so
that it can join a chain in metal. A plain ``sg13g2_dfrbpq_1`` would leave
it on no chain.

Spare count and grid
--------------------

The spares are about 1% of each level's placed cells. In the partition they
stand on a grid over the core that the SRAMs leave to standard cells.

.. list-table:: Spare cells of the partition
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - placed cells of release 1.2
     - 39,835
     - run record 016
   * - spare cells at 1%
     - about 400
     - 0.01 x 39,835 = 398
   * - clusters
     - about 40
     - 400 cells in clusters of ten
   * - core left to standard cells
     - 1,472,642 um2 (1.47 mm2)
     - 1,973,438 (core) - 500,796 (SRAMs)
   * - grid pitch
     - about 190 um
     - square root of 1,472,642 / 40 = 191.9
   * - area of the spares
     - 7,403 um2
     - 40 x 185.07
   * - utilization
     - +0.38 points
     - 7,403 / 1,973,438
   * - cells added
     - about 440
     - 40 x (10 + 1 tie cell)

The grid is denser where the lane, engine and scheduler stand, east and
south of the SRAM column, and each of the two SRAM bands holds one cluster
beside its capture flip-flops and delay cells. The west channel stays free
of cells.

At the top about 15 clusters stand in the centre column, about 1% of the
top's 15,737 placed cells of release 1.2. One stands near the pins of each soft-bit SRAM,
one near the AXI port registers and one near the decoder port registers,
and the others are spread over the column.

.. list-table:: Spare and revision cells of the top
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - clusters
     - about 15
     - 1% of the top's placed cells
   * - spare cells
     - about 165
     - 15 x (10 + 1 tie cell)
   * - area of the spares
     - 2,776 um2
     - 15 x 185.07
   * - revision tie cells
     - 32 cells, 232 um2
     - 16 x (1.92 + 1.92) x 3.78
   * - utilization of the top's own content
     - +0.31 points
     - (2,776 + 232) / 973,418
   * - cells added
     - 232
     - 165 spare cells, 16 unused tie cells, and the read term's 51 cells
       with the 16 tie cells that the bits read

The layouts of run record 017 hold 40 clusters in the partition, three of
them at the SRAM bands and the state SRAM's pins, and 15 at the top, four of
them at the soft-bit SRAMs' pins, the AXI port registers and the decoder port
registers.

Names, ties and placement
-------------------------

The cells of cluster n are named ``spare_<n>_<kind>``, with n in two digits
and the kind ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``,
``xor2``, ``mux2``, ``a21oi`` or ``flop`` (``spare_07_nand2``,
``spare_07_flop``), and its tie cell ``spare_<n>_tie`` on the net
``spare_<n>_tie_lo``. The tie cell
drives every input of the cluster, the flop's clock (``CLK``), data
(``D``), scan input (``SCD``), scan enable (``SCE``) and reset
(``RESET_B``) included, so the flop is held in reset. Every output is left
open. Spares are on no scan chain and off the clock tree, are not hold
buffers, and switch neither at idle nor at full load, so they add leakage
alone to the power and the IR drop.

The spares are placed into the routed databases of release 1.2. The fill
cells are removed, every existing cell is locked, and each cluster is placed
on free sites near its grid point, at least one site from any cell with
signal pins, because a spare beside such a cell in an SRAM band or along a
pin edge could take the access points of its pins. Only the tie nets are
routed, and fill goes back into the gaps that remain.

Both levels keep ports, pins, pin order, outline, clock tree and placement
under the sign-off command's ``frozen`` item, against release 1.2's final
layouts. Every added flop counts as a change of the clock tree, so the clock
tree is held with ``except = ["spare_*"]`` and that reason. The goals allow
the cells added (the spares, and at the top the revision cells and the read
term) and no cell removed, moved or resized.

Use in a metal-only change
--------------------------

A fix made in metal takes the spares nearest its logic. Each input that it
uses is cut from the tie net and joined to its signal, each output it uses
is wired to its loads, and the inputs left over stay on the tie.

A spare flop takes its clock from the nearest leaf net of the ``core_clk``
tree that drives fewer than 8 sinks, because 8 is the fanout limit of the
kit's Liberty, and its reset from the reset net of its domain. It joins a
scan chain in metal through its scan input and scan enable (``SCD`` from
the flop before it, ``SCE`` from ``scan_en``), beside a flop of the same leaf
net, so that no lockup latch is needed. The project's clock check then
measures its skew and insertion with the other registers, and the scan
table gains its flop.

A bit of REVISION is changed by moving the bit's net to the other cell of
its pair in metal. Release 1.4 moves bits 0 and 1 to their ``sg13g2_tielo``
cells and bit 2 to its ``sg13g2_tiehi`` cell, on Metal1 to Metal3 with
their vias (section Clock power recovery and REVISION in metal (ECO 3)).

Clock power recovery and REVISION in metal (ECO 3)
==================================================

Release 1.4 is a third ECO, on release 1.3's routed layouts. In the
partition it resizes buffers of the ``core_clk`` tree to lower the
partition's power, and at the top it moves REVISION from 0x0103 to 0x0104 in
metal alone. It keeps release 1.3's RTL behaviour, memories, clocks, modes,
ports, pins, outlines, the place of every cell and every target. Release 1.4
is built with ``RELEASE=1.4`` and signed off under
``carrier_rx-compact-eco3`` and ``nolana_ulrx-compact-eco3``, with the
limits and area goals of every release. Its own goals are a partition power
at the workload of at most 20.8 mW (5% below release 1.3's 21.96 mW, so
1.16 mW less), a block power of at most 87.8 mW, and idle power within 15%
of full load.

Partition power at the workload
-------------------------------

The sign-off's power check gives release 1.3's partition 21.956 mW at the
workload. The table divides that figure by group from the check's instance
power, as ``make carrier-power-breakdown RELEASE=1.3`` prints it for the
sign-off run of release 1.3's layouts (run record 017). The main tree is
the part of the ``core_clk`` tree below the entry gate
``u_entry_gate.u_cell``, with its depth counted from the gate's output. A
leaf is a buffer that drives a register, latch or clock gate.

.. list-table:: Power of release 1.3's partition at the workload
   :header-rows: 1
   :widths: 40 12 34 14

   * - Group
     - Cells
     - Sizes
     - Power (mW)
   * - main tree, depth 1
     - 1
     - 1 ``buf_16``
     - 0.062
   * - main tree, depth 2
     - 3
     - 1 ``buf_16``, 2 ``buf_8``
     - 0.118
   * - main tree, depth 3
     - 10
     - 8 ``buf_16``, 2 ``buf_8``
     - 0.346
   * - main tree, depth 4
     - 32
     - 15 ``buf_16``, 17 ``buf_8``
     - 0.790
   * - main tree, depth 5
     - 5
     - one each of ``buf_16`` to ``buf_1``
     - 0.076
   * - main tree, depth 6
     - 42
     - 2 ``buf_16``, 18 ``buf_8``, 3 ``buf_4``, 18 ``buf_2``, 1 ``buf_1``
     - 0.517
   * - main tree, upper levels
     - 93
     -
     - 1.908
   * - main tree, leaves
     - 394
     - 22 ``buf_16``, 204 ``buf_8``, 148 ``buf_4``, 11 ``buf_2``, 9
       ``buf_1``
     - 5.557
   * - main tree
     - 487
     -
     - 7.465
   * - rest of the clock tree (the pin to the entry gate, the entry gate,
       the ungated tree and the cells below the clock gates)
     - 3,975
     -
     - 0.594
   * - clock gates
     - 1,162
     -
     - 2.176
   * - registers
     - 6,495
     -
     - 7.548
   * - latches
     - 1,165
     -
     - 0.217
   * - logic
     - 26,542
     -
     - 2.734
   * - SRAMs
     - 4
     -
     - 1.222
   * - spare cells
     - 440
     -
     - 0.000
   * - fill, taps and antenna cells
     - 62,295
     -
     - 0.000
   * - total
     - 102,565
     -
     - 21.956

The rest of the clock tree is the clock tree's 4,462 cells and 8.059 mW less
the main tree. The clock network (the tree, the entry gate and the clock
gates) takes 10.235 mW, 46.6% of the total, and with the registers and
latches 17.999 mW, 82.0%. The architecture plan's 417 leaves at 5.66 mW
counted the buffers named as leaves anywhere on ``core_clk``, 23 of which
stand outside the main tree.

.. list-table:: Leaves of release 1.3's main tree with their sinks
   :header-rows: 1

   * - Cell
     - Leaves
     - Sinks
     - Leaves (mW)
     - Sinks (mW)
     - Leaf alone (uW)
     - Leaf with sinks (uW)
   * - ``sg13g2_buf_16``
     - 22
     - 65
     - 0.712
     - 0.189
     - 32.38
     - 40.98
   * - ``sg13g2_buf_8``
     - 204
     - 1,150
     - 3.319
     - 3.012
     - 16.27
     - 31.03
   * - ``sg13g2_buf_4``
     - 148
     - 953
     - 1.430
     - 4.755
     - 9.66
     - 41.79
   * - ``sg13g2_buf_2``
     - 11
     - 40
     - 0.075
     - 0.102
     - 6.78
     - 16.05
   * - ``sg13g2_buf_1``
     - 9
     - 9
     - 0.020
     - 0.025
     - 2.23
     - 5.04

The sinks are the registers, latches and clock gates on a leaf's output. A
``buf_8`` leaf takes 16.3 uW alone and 31.0 uW with its sinks, a ``buf_4``
leaf 9.7 uW and 41.8 uW. A smaller leaf slows its sinks' clock edges and raises their internal power,
so a resize is judged by the power of the leaf with its sinks and never by
the buffer alone.

Resized buffers
---------------

The candidates are the 487 buffers of the main tree. The 346 that drive
only sinks are taken as leaves. The other 141 drive at least one buffer of
the tree and are tried as upper levels. They are the 93 upper buffers of
the table and 48 leaves that also drive buffers. No leaf of the main tree
drives an SRAM clock pin. The SRAMs are clocked through two clock gates and
the buffer below them, which are no candidates, so the SRAM branches keep
their sizes and their intended advance. The sizes are ``sg13g2_buf_1``,
``buf_2``, ``buf_4``, ``buf_8`` and ``buf_16``. A resized cell keeps its
place, and no cell is added, removed or moved.

A register is on a port path when, in ``func``, it is reached from an input
other than ``core_clk``, ``scan_clk`` and ``scan_en``, or when it reaches an
output. The partition has 4,081 of them among the timer's 7,704 registers,
the same count that the sign-off's clocks item takes. They include every
register with an asynchronous reset, since ``core_rst_n`` reaches each one
through its recovery and removal checks. The top takes only a metal change,
so its timing at the partition pins rests on the partition's views. The
clock arrival at every register on a port path must therefore stay within
20 ps of release 1.3's at the slow and fast corners, so that the top's hold
(+0.074 ns in release 1.3) and setup at the partition pins hold with its
base layers unchanged.

.. list-table:: Rules for a resized buffer
   :header-rows: 1
   :widths: 30 40 30

   * - Rule
     - Limit
     - Corner
   * - Liberty's and the SDC's slew, capacitance and fanout limits
     - as the views give them
     - slow, fast and typ
   * - clock-pin slew with a spare flop
     - 150 ps at every load of the leaf with 25 fF added at the leaf's
       driver, the pin and wire of a spare flop at the spare grid's reach
     - spare (typical Liberty, typical SPEF with the load added)
   * - power
     - the leaf with its sinks below release 1.3's; for an upper buffer the
       whole partition
     - typ, at the timer's clock activity
   * - clock arrival at the registers on port paths
     - within 15 ps of release 1.3's on release 1.3's parasitics, and 19 ps
       once routed and extracted, which leaves 1 ps of the 20 ps window to
       the extraction of the views
     - late arrival at slow, early arrival at fast
   * - hold floor
     - no endpoint under 50 ps of hold slack that was not under it in
       release 1.3, and none of those worse
     - every corner
   * - setup floor
     - the same at 300 ps of setup slack
     - every corner
   * - antenna rule
     - no violation on the resized database before routing. A resize on a
       violating net is taken back, since a diode would be an added cell.
     - the resized database

Paths from ``scan_en`` are false in the resize stage, because ``scan_en``
is a constant in both modes of sign-off. Every candidate leaf first takes
``sg13g2_buf_1`` and grows one size a round until the limits and the
spare-flop rule hold. A leaf that would grow back to its own size keeps it.
The leaves are then taken one at a time, from the largest power of a leaf
with its sinks down, each at the smallest size from that floor up that keeps
the power, window and floor rules. The upper buffers follow, deepest level
first, and each trial is judged by every limit again, the window, the
floors and the whole partition's power at typical. The skew and insertion
budgets are those of section Budgets, and the sign-off's clocks item and
the own clock check measure them.

The layout is made in sessions. Each one starts from release 1.3's final
database, applies the chosen sizes less the resizes taken back, and routes
again only the input and output nets of the resized cells, with antenna
repair by metal bridges alone, every other wire kept. The routed nets are
extracted by corner as the views are. A register on a port path outside
19 ps, or an endpoint that falls under the hold floor, takes back the
resizes on its clock path (the cells on its clock nets and their loads) for
the next session, and the build fails after six sessions. A session starts
from release 1.3's database and never from the last one, because nets
routed a second time came out longer than release 1.3's wires. The gaps
that smaller cells leave are filled.

Estimate of the recovery
------------------------

The resize stage prints its estimate before the layout. In the build of run
record 018 it gives the following.

.. list-table:: Resizes of the estimate, run record 018
   :header-rows: 1

   * - From
     - To
     - Cells
   * - ``sg13g2_buf_16``
     - ``sg13g2_buf_8``
     - 10
   * - ``sg13g2_buf_8``
     - ``sg13g2_buf_4``
     - 23
   * - ``sg13g2_buf_8``
     - ``sg13g2_buf_2``
     - 36
   * - ``sg13g2_buf_8``
     - ``sg13g2_buf_1``
     - 8
   * - ``sg13g2_buf_4``
     - ``sg13g2_buf_2``
     - 125
   * - ``sg13g2_buf_4``
     - ``sg13g2_buf_1``
     - 3
   * - ``sg13g2_buf_2``
     - ``sg13g2_buf_1``
     - 4
   * - total
     -
     - 209, none added

.. list-table:: Candidates of the estimate, run record 018
   :header-rows: 1

   * - Candidates
     - Tried
     - Resized
     - Kept by the window
     - Kept by another rule
   * - leaves
     - 337 (above ``sg13g2_buf_1``)
     - 183
     - 138
     - 16 (spare-flop slew)
   * - upper buffers
     - 139
     - 26
     - 111
     - 1 (limits), 1 (hold floor)

The estimated saving is 0.847 mW of 76.959 mW for the whole partition at
typical with the timer's default activity, 0.604 mW of it on the resized
leaves with their sinks. That activity is not the workload's, so the
estimate compares sizes, and the sign-off's power check at the workload
measures the result. In the stage's timing the insertion delay runs from 1.505 to
2.526 ns against the budget of 2.7 ns, and the worst slacks are 0.329 ns of
setup and 0.055 ns of hold. The worst clock-pin slew at the spare corner is
150.0 ps, the rule's limit, so every leaf stands at the smallest size that
the rule allows. ``check_antennas`` on the resized database gives no
violation, and no resize is taken back for it. The sign-off goals of the
partition are at most 209 cells resized, from this estimate, and none
added, removed or moved. The cells that the sessions take back, and the
partition's power at the workload, are given in run record 018.

The power goal of 20.8 mW is not reached in release 1.4. The port-register
window binds on the 4,081 registers on port paths, which include every
register on ``core_rst_n``, and 138 of the 337 leaves and 111 of the 139
upper buffers keep their sizes for it. With the window left out, the stage
estimates 2.397 mW with 436 buffers resized, but the insertion delay then
reaches 2.749 ns, over the 2.7 ns budget (run record 018). The architecture
plan's estimate of about 1.9 mW counted the leaves as free of the window.

REVISION in metal at the top
----------------------------

The patch ``eco/eco3.patch``, applied after ``eco/eco1.patch`` and
``eco/eco2.patch``, sets REVISION's value to 0x0104 and changes nothing
else. In the layout three bits move to the other cell of their tie pair
(``u_reg_block.u_revision.g_bit[i].u_high``, pin ``L_HI``, and ``u_low``,
pin ``L_LO``).

.. list-table:: REVISION bits moved in release 1.4
   :header-rows: 1

   * - Bit
     - Release 1.3
     - Release 1.4
     - Layers of the old wire
     - Layers of the new wire
   * - 0
     - ``u_high``
     - ``u_low``
     - Metal1, Metal2, Via1
     - Metal1 to Metal3, Via1, Via2
   * - 1
     - ``u_high``
     - ``u_low``
     - Metal1 to Metal3, Via1, Via2
     - Metal1 to Metal3, Via1, Via2
   * - 2
     - ``u_low``
     - ``u_high``
     - Metal1 to Metal3, Via1, Via2
     - Metal1, Metal2, Via1

The three nets are routed with every other net held as it was, from Metal1
up to Metal3, the highest layer that their old wires use. On Metal1 and
Metal2 alone the router left 6 violations at bits 0 and 1. No cell is added,
removed, moved or resized at the top, fill included, and the fill stays as
it was. The router adds no antenna diode, and ``check_antennas`` on the
whole top gives no violation. Metal4, Metal5, TopMetal1, TopMetal2, Via3,
Via4, TopVia1 and TopVia2 do not change. The procedure is given in the
Nolana-ULRX integration notes, section Metal-only change on release 1.3.

The top's ``frozen`` item keeps base layers, ports, pins, pin order,
outline, placement and clock tree against release 1.3's final top, and its
``layers`` entry lists the eight layers above. The sign-off command counts a
cell only while one of its pins has a net. The move therefore counts the
three tie cells that gain a net as added and the three that lose theirs as
removed, so the top's goals allow 3 cells added and 3 removed, with that
reason, and none resized or moved. The partition's ``frozen`` item keeps
ports, pins, pin order, outline, placement and logic against release 1.3's
final partition, since sizes differ. The top is timed on the partition's
new views, and its GDS takes the new partition.

Clock power recovery completed and REVISION 0x0105 (ECO 4)
===========================================================

Release 1.5 is a fourth ECO, on release 1.4's routed layouts. In the
partition it resizes buffers of the ``core_clk`` tree again, with the
port-register window of release 1.4 split by what each register sees at the
partition pins, and at the top it moves REVISION from 0x0104 to 0x0105 in
metal alone. It keeps release 1.4's RTL behaviour, memories, clocks, modes,
ports, pins, outlines, the place of every cell and every target. Release 1.5
is built with ``RELEASE=1.5``, the default, and signed off under
``carrier_rx-compact-eco4`` and ``nolana_ulrx-compact-eco4``. Its goals are
those of release 1.4: a partition power at the workload of at most 20.8 mW,
a block power of at most 87.8 mW, and idle power within 15% of full load.
Release 1.4 draws 21.143 mW in the partition (run record 018), so release
1.5 must save 0.343 mW more.

Two register sets
-----------------

Release 1.4 held all 4,081 registers on port paths within 20 ps of release
1.3's clock arrival, and those include every register with an asynchronous
reset. That window protects the top's timing at the partition pins, which a
metal-only top cannot repair. It is needed at the data ports. For
``core_rst_n``, which enters already synchronized and is checked by recovery
and removal, a later clock at a reset register only adds recovery slack at
the top, and the binding check is the partition's own removal check.
Release 1.5 therefore splits the registers on port paths in two.

.. list-table:: Register sets of release 1.5
   :header-rows: 1
   :widths: 28 36 12 24

   * - Set
     - Members
     - Registers
     - Window against release 1.3
   * - data ports
     - reached in ``func`` from an input other than ``core_clk``,
       ``scan_clk``, ``scan_en`` and ``core_rst_n``, or reaching an output
     - 177
     - 20 ps at slow and fast
   * - reset alone
     - reached from ``core_rst_n`` and from no other input, and reaching no
       output
     - 3,904
     - 150 ps at slow and fast

The windows count from release 1.3's arrival, because the top's base layers
and clock tree are still release 1.3's. A 150 ps window keeps the
sign-off's port skew (0.116 ns in release 1.4) well inside the 500 ps of its
``clocks`` item. The room left after release 1.4's shifts, from the port
window check on release 1.4 (no derates, the views' extraction), is 8.0 ps
in the data set (worst shift +12.0 ps at slow) and 132.4 ps in the reset
set (worst +17.6 ps at slow). The resize stage measures arrivals with the
derates, and there the data set has 2.4 ps left under its 15 ps window
before routing.

Removal on the reset
--------------------

The partition's constraints give ``core_rst_n`` a minimum input delay of 0
from the reference register, so a later clock at a reset register takes
from its removal slack one for one, unless the reference moves with it.
Hold by class and flat timing print removal on ``core_rst_n`` as a row of
its own. On release 1.4 (the layouts of run record 018) they give the
following.

.. list-table:: Removal slack on core_rst_n, release 1.4
   :header-rows: 1

   * - Where
     - Slow (ns)
     - Fast (ns)
     - Worst endpoint
   * - partition, ``func`` and ``shift``
     - +0.370
     - +0.101
     - ``u_scheduler.g_user[11].word1[28]$_DFFE_PN0P_/RESET_B``
   * - flat, into the partitions
     - +3.649
     - +1.339
     - the same register in ``u_carrier2``
   * - flat, the whole block
     - +0.964
     - +0.343
     - ``u_softbit_buffer.commit_ptr[8]$_DFFE_PP0P_/RESET_B``

The partition has 4,025 removal endpoints, all on ``RESET_B`` pins. Its
removal check binds well before the 150 ps window: at fast the worst
register has 51 ps above the hold floor of 50 ps. At the top, ``shift``
holds the reset synchronizer released, so the partitions' reset pins are
constant and no removal check exists there.

Reference register
------------------

The partition's constraints set every port budget from the register
nearest the mean clock arrival (``at_mean_arrival``), which the sign-off
derives afresh on each layout. A written constraints file keeps the
register chosen when the tree was built, and ECO 3 already moved the mean
about 29 ps later at slow. The resize stage of release 1.5 therefore reads
the committed constraints with the tree marked built, and reads them again
after the leaf pass, after each accepted upper-level resize and whenever
the mean has moved 2 ps, each time with the hold and setup floors checked.
The mean register arrival at slow and at fast may move from release 1.4's by
no more than the worst port-path hold and removal slacks at fast, less the
50 ps floor. On release 1.4 the stage finds the reference register
``u_queue.g_word[23].entry[4]$_DFFE_PP_/CLK``, a mean of 1.919 ns at slow
and 0.832 ns at fast, a worst removal slack of 0.102 ns and a worst
port-path hold slack of 0.089 ns at fast. The mean may thus move by
38.8 ps, and the stage keeps 6 ps of that for routing, since the routed
nets moved the mean about 4 ps later than the estimate before routing.

Skew cap
--------

Skew must not grow. The cap is stated in the own clock check's measure:
the slow corner without derates, the flow's final extraction, and the
clock pins of registers and latches, with the SRAM pins reported apart. In that measure the latest register of release 1.4 arrives
at 2.232 ns and the spread is 0.556 ns against the budget of 0.6 ns. The
latest register may arrive no later and the spread may grow no wider, while
the earliest register is free to move. The stage starts from the own
check's arrivals of release 1.4 and adds its own shifts with the derate
taken out, so its figures of the start are the own check's (1.676 to
2.232 ns), and the stage stops if they are not. Its own arrivals on the
views' slow extraction, without the derate, lie 81 to 173 ps later (1.782
to 2.396 ns), since that extraction scales the capacitance for the slow
corner and the flow's final one does not. The 44 ps left under the budget
stay free for a later metal-only fix, and insertion stays inside 2.7 ns.

Resizes
-------

The stage starts from release 1.4's final partition, whose sizes are now
the starting ones, including the 203 that ECO 3 changed. It takes release
1.4's rules (section Resized buffers), with the windows, the reference, the
skew cap and the mean's bound above added, and the settings of ECO 4 apart
from those of ECO 3. The frozen comparison and the goals count against
release 1.4, and the windows and the power goal against release 1.3. The
layout is made in sessions from release 1.4's database, as in release 1.4,
with 19 ps once routed for the data set and 149 ps for the reset set.

The stage prints its estimate before the layout. In the trial build of run
record 019 it gives the following.

.. list-table:: Resizes of the estimate, release 1.5
   :header-rows: 1

   * - From
     - To
     - Cells
   * - ``sg13g2_buf_16``
     - ``sg13g2_buf_8``
     - 2
   * - ``sg13g2_buf_16``
     - ``sg13g2_buf_4``
     - 2
   * - ``sg13g2_buf_8``
     - ``sg13g2_buf_4``
     - 67
   * - ``sg13g2_buf_8``
     - ``sg13g2_buf_2``
     - 45
   * - ``sg13g2_buf_4``
     - ``sg13g2_buf_2``
     - 14
   * - ``sg13g2_buf_4``
     - ``sg13g2_buf_1``
     - 3
   * - ``sg13g2_buf_2``
     - ``sg13g2_buf_1``
     - 8
   * - total
     -
     - 141, none added

Of the leaves, 123 are resized and 24 kept by a rule (8 by the skew cap,
14 by the data window, 2 by the setup floor), and 190 already stand at the
smallest size that the spare-flop slew allows. Of 124 upper buffers, 19 are
resized, and 57 are kept by the window, 34 by the mean's bound, 9 by the
skew cap and 5 by the limits. The estimated saving is 0.773 mW of
76.172 mW for the whole partition at typical with the timer's default
activity. The sign-off goals of the partition are at most 141 cells
resized and none added, removed or moved, counted against release 1.4. Once
routed, 10 resizes were taken back for registers of the reset set over
149 ps, and the sign-off's power check gives 20.439 mW at the workload for
the 131 that remain, and 85.78 mW for the block (run record 019).

REVISION 0x0105 at the top
--------------------------

The patch ``eco/eco4.patch``, applied after the other three, sets
REVISION's value to 0x0105 and changes nothing else. In the layout bit 0
moves from its ``sg13g2_tielo`` back to its ``sg13g2_tiehi``, by release
1.4's procedure from release 1.4's final top, with every other net held.
Bit 0's wire of release 1.4 uses Metal1 to Metal3 with Via1 and Via2, and
the new wire goes no higher. The top's ``frozen`` item keeps base layers,
ports, pins, pin order, outline, placement and clock tree against release
1.4's final top, and its ``layers`` entry is fixed in advance as Metal4,
Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1 and TopVia2, so that a
route that climbs higher fails. Following the counting rule of release 1.4,
the top's goals allow 1 cell added and 1 removed and none resized or moved.
The top is timed on the partition's new views, and its GDS takes the new
partition.

Release 1.6: receive-path mends laid out afresh
===============================================

Release 1.6 mends three faults of release 1.5 at the ports (a packet mixed
with the next codeword, the DMRS reference after slot 15, a partition that a
timer load left waiting) and a race on the partition's shared read port. Its
RTL is release 1.5's with these mends, in ``rtl/``, and it is laid out
afresh by the flow of release 1.1 on the compact outline, with its memories,
clocks, modes, ports, pins, pin order and outlines. The layout run took
minutes, where a functional ECO on release 1.5's partition would have changed
about 650 endpoints. It is built with no make variable and signed off under
``carrier_rx-compact`` and ``nolana_ulrx-compact``.

DMRS reference over the transmission
------------------------------------

The reference bit of the DMRS symbol is c(slots_tx) of c_init = 35, with
slots_tx up to 16 x 10 x 128 - 1 = 20,479 (Nolana-ULRX interface
specification, section Loop engine). The Gold unit computes it when the
symbol's first block has filled, for each user on air, as z^m modulo the
characteristic polynomial of each register, m = slots_tx + 1600 < 2^15,
by square and multiply from the top exponent bit. The two registers and the
step counter of the scrambling walk hold the state, so no register is added.
A user takes 18 cycles, 32 users 577 cycles, against the 30,240 cycles from
the first block's fill to the symbol's last block at the design's
``BLOCK_LEN`` of 8. The engine's run waits for the walk, as it does on data
symbols, whose walk for 32 users takes up to about 2,000 cycles.

Whole packets
-------------

A packet is read whole once its grant is taken. An item of the repetition
combiner for the slot being read waits in DECIDE or WRITE from the grant's
cycle until the header has been formed and the slot's first word read, at
most 5 cycles, and a first write sets the slot's invalid and saturation flags
in the cycle of its data write. The next codeword's first write of a slot is
always its data symbol 0, the slot's first word, so nothing later in the
packet can be overwritten during its 97 beats. With 32 users finishing with
grants withheld and restarting on the same slots, 131 grant offsets gave no
wrong beat or flag, and the engine's longest run was 939 cycles against its
budget of 960, as in release 1.5.

Whole symbol bodies
-------------------

The partition holds a symbol open until its body sample 511, so the symbol
timer always sends whole bodies. A load stops the timer at once, but the
body under way is still sent to sample 511 with the carrier's samples, or
with the watchdog's zero samples while the carrier is disabled, and an armed
timer starts at a strobe only after that body or in its last four samples,
which are padded. With the front end's symbol grid unchanged, the first
strobe after a load comes after the body, as in release 1.5.

Layout
------

The compact outline stays as release 1.1 fixed it from a synthesized area of
1,045,668 um2 (1,542.24 x 1,319.22 um for the partition), so release 1.6's
synthesized area of 1,052,211 um2 takes 53.3% of the partition's core. Two
steps join the flow at the top. A hook before the floorplan's tie repair
keeps the 32 tie cells of the revision register under their names, and a
stage after the top's ECO times the routed top in ``shift`` and puts a delay
cell in front of each register data input that keeps less than 30 ps of
hold. In ``shift`` every functional tree hangs from ``scan_clk``, so crossings
that no functional mode checks for hold, such as the soft-bit buffer's from
``core_clk`` to ``dec_clk``, meet the trees' different insertion delays. In
``func`` these paths are crossings bounded by a maximum delay.

The spare cells of release 1.3 and the clock buffers that releases 1.4 and
1.5 resized belong to those releases' ECO stages, which run at commit
04bbb17. Release 1.6 has no spare clusters, its unused revision tie cells
stand where the placer put them, and its partition's clock tree is the
flow's own.

Power grid and IR drop
======================

The block has one supply (``VDD``, ``VSS``), and the SRAM array supply is
joined to ``VDD``. Signals use Metal1 to Metal5 at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - partition
     - Metal1
     - cell rails, 0.44 um
   * - partition
     - Metal5
     - stripes of 2.0 um at a 12.6 um pitch across the SRAMs' Metal4 supply
       pins
   * - partition
     - TopMetal1
     - stripes of 3.2 um at a 50.16 um pitch over the whole partition, which
       are its supply pins
   * - top
     - Metal1
     - cell rails, 0.44 um
   * - top
     - Metal5
     - stripes of 2.0 um at a 75.6 um pitch in the spine and the logic
       columns, each over a rail of its own net, and stripes at a 15.12 um
       pitch across the soft-bit SRAMs' Metal4 supply pins
   * - top
     - TopMetal1
     - core ring of 5 um and stripes of 2.2 um at a 75.6 um pitch
   * - top
     - TopMetal2
     - core ring of 5 um and stripes of 2.2 um at a 75.6 um pitch over the
       whole block, joined to the partitions' TopMetal1

The TopMetal1 and TopMetal2 rings and stripes of the top are the block's
supply pins.

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add. The partition is allowed 1.5% and the top 1.5%.

Scan
====

Each partition has six chains and the top has six. Chip chain k runs from
``scan_in[k]`` through the top's segment k and then through the partitions'
segments k in the order upper-left, upper-right, lower-right, lower-left
(``u_carrier0``, ``u_carrier1``, ``u_carrier3``, ``u_carrier2``) to
``scan_out[k]``. Chains are stitched after the first global placement.
Every run of one clock net in a chain ends on a flip-flop other than the first
stage of a synchronizer, so that no lockup latch follows a synchronizer's
first stage.

At both levels a lockup latch (``sg13g2_dllrq_1``) ends every segment and
sits wherever a chain changes clock net, that is, at each step from the net
of one clock gate or tree root to another. The latch is enabled while the
clock of the flip-flop before it is low, so the next stage takes the data
half a period later.

In a partition, the flip-flops are ordered by clock branch first and location
second, and the six chains are cut from that order (commit 20a1985). A chain
thus takes whole branches, and a branch is split only where one chain ends.
The branches are taken in the order of their angle around the scan pins, so
that each chain covers a sector and runs out and back within it. The latch
that ends a partition segment launches ``scan_out`` on the falling edge, and
the shift SDC times it so. One ``sg13g2_buf_2`` stands between that latch
and the pin. The flow buffers the ports before the chains are stitched, so
the ECO stage adds this buffer at every scan port, because the sign-off
command requires a buffer between each port and the logic (run record 007).

At the top, each chain keeps to one clock family (``core_clk`` with
``axi_clk``, ``dfe_clk`` or ``dec_clk``), so that no shift path runs between
clocks that are asynchronous in ``func``, and the chains are divided among
the families by size. The latch that ends a top segment feeds
``scan_in[k]`` of ``u_carrier0``. The chip's ``scan_out[k]`` is
``scan_out[k]`` of ``u_carrier2``, through the partition's port buffer and
one ``sg13g2_buf_8`` at the top. The flow places the top's port buffers at
global placement, and its timing repair sized up or replaced the six on the
scan outputs.

.. list-table:: Scan chains of release 1.0 (final netlists of run record 012)
   :header-rows: 1

   * - Level
     - Flip-flops per chain
     - Lockup latches per chain
     - Lockup latches in all
   * - partition
     - 1,082 or 1,083, 6,495 in all
     - 231, 245, 10, 227, 234, 219
     - 1,166, of which 1,160 sit at changes among the 1,162 clock nets of
       the flip-flops and 6 end the segments
   * - top
     - 500, 500, 500, 500 (``core_clk`` family), 268 (``dec_clk``), 491
       (``dfe_clk``), 2,759 in all
     - 4, 5, 7, 10, 4, 17
     - 47, of which 41 sit at changes among the 44 clock nets of the
       flip-flops and 6 end the segments

At the top the changes of clock net follow the register-bank gates. The
``dfe_clk`` chain passes the 16 FIFO word gates and the free ``dfe_clk`` net,
the ``dec_clk`` chain the two capture gates, the output stage gate and the
free net, and the four ``core_clk`` chains share 23 nets, of which three are
split between two chains. Ordered by location alone within sectors, the
partition's chains would have needed 1,380 latches (run record 005).

From release 1.3 each spare cluster holds one ``sg13g2_sdfrbpq_1``
(section Revision register and spare cells (ECO 2)). These spare flops are
scan flops on no chain, and they are counted apart from the chains above.

.. list-table:: Spare flip-flops of release 1.3, on no chain
   :header-rows: 1

   * - Level
     - Spare flops
     - Planned
   * - partition, each of the four copies
     - 40
     - about 40
   * - top, own
     - 15
     - about 15
   * - block
     - 175
     - about 175 (4 x 40 + 15)

A spare flop's clock, scan enable, scan input, data and reset are tied low,
so it is held in reset and never shifts. Stitched into a chain as it stands,
it would stop that chain's shift, and given a clock for the chain it would
add a sink to the clock tree, which ECO 2 keeps as release 1.2 built it. It
therefore joins a chain in metal only when a change uses it, and the chain
and this table then count it. The chains, their lengths and their lockup latches are
otherwise those of release 1.2. Every check that counts scan flops finds
the spares by their names (``spare_*``) and counts them apart.

``core_rst_n`` and ``scan_en`` enter the partition unregistered. A registered
``scan_en`` would sit behind the closed entry gate that it must open.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, slow corner (1.08 V, 125 C)
     - 8.680 ns period less 0.261 ns uncertainty (3%), 5% OCV. The placed
       WNS of the first trial must be no worse than -0.434 ns (5% of the period).
   * - SRAM read, slow corner
     - about 6.5 ns (512x64), 5.2 ns (64x64) and 6.6 ns (two-port)
       clock to output at real slew and load, 5% more with OCV, captured at
       once
   * - hold
     - 50 ps uncertainty at the slow and fast corners in both modes
   * - hold buffers
     - under 10% of the standard-cell area at each level. The SRAM input
       delay cells take about 9,000 um2 per partition and 3,000 um2 at the top.
   * - partition data ports
     - 60% of the period outside (5.208 ns) and 40% inside (3.472 ns)
   * - ``core_clk`` skew
     - 0.6 ns within a partition and 0.8 ns across the block, over register
       clock pins. SRAM clock pins are reported separately with their
       intended advance.
   * - ``core_clk`` insertion delay
     - 2.7 ns within a partition and 5.1 ns from the pin, planned at 2.2 ns
       and 3.8 ns
   * - idle power
     - standard cells at most 15% of full load, with partitions and SRAM
       groups gated
   * - utilization
     - 53% at the first floorplan of each level, as defined above, or lower
       where the soft-bit SRAM row bounds the top's spine
   * - static IR drop
     - 1.5% per level, 3% per rail in total
   * - throughput
     - ``lane_cycles_per_ksample`` at most 1,000

The measured figures against these budgets are given in the run records.
