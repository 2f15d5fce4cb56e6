===================================
Nolana-ULRX interface specification
===================================

Nolana-ULRX takes the four carriers of one beam as interleaved samples on its
west port, is configured over AXI4-Lite on its north port and delivers
packets of soft bits on its east port. Everything that can be seen at these
ports, at the ports of the carrier partition and in the registers is given
here, with the receive-path arithmetic that the reference model and the RTL
both implement bit for bit. The architecture, budgets and floorplan are in
the Nolana-ULRX specification.

Numbers are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right, which rounds towards minus infinity. ``sat_N(x)``
clamps x to [-2^(N-1), 2^(N-1) - 1] and ``wrap24(x)`` keeps bits [23:0].
Phase is held in 24-bit units, where 2^24 is one turn.

Top ports
=========

Every functional output of ``nolana_ulrx`` is launched by a flip-flop with
no logic between it and the pin, and ``scan_out`` by the lockup latch that
ends its chain. In the layout the flow puts a port buffer before every output
pin, and its timing repair can add buffers, or a pair of inverters, between
the flip-flop and that buffer. The AXI port has no AWPROT or ARPROT, so the
north side carries 114 AXI nets and ``irq`` and ``idle``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 8 34

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``core_clk``, ``axi_clk``, ``dfe_clk``, ``dec_clk``, ``scan_clk``
     - in
     - 1
     -
     - south
     - clocks (see the Nolana-ULRX specification, section Clocks)
   * - ``core_rst_n``, ``axi_rst_n``, ``dfe_rst_n``, ``dec_rst_n``
     - in
     - 1
     - async
     - south
     - active-low domain resets
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 1 in ``shift``: scan clock selected, reset synchronizer outputs
       released. The four reset pins must be held high for the whole of a
       shift, because each pin still clears the two scan flops of its
       synchronizer.
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 in ``shift``: scan shift, clock gates open
   * - ``scan_in``
     - in
     - 6
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 6
     - ``scan_clk``
     - south
     - chain outputs
   * - ``fe_valid``
     - in
     - 1
     - ``dfe_clk``
     - west
     - the other ``fe_*`` inputs carry a sample
   * - ``fe_i``, ``fe_q``
     - in
     - 12
     - ``dfe_clk``
     - west
     - sample
   * - ``fe_carrier``
     - in
     - 2
     - ``dfe_clk``
     - west
     - carrier tag of the sample
   * - ``fe_symbol_start``
     - in
     - 1
     - ``dfe_clk``
     - west
     - the sample is the first cyclic-prefix sample of a symbol
   * - ``s_axi_aw*``: ``awvalid``, ``awready``, ``awaddr[15:0]``
     - 
     - 
     - ``axi_clk``
     - north
     - write address channel
   * - ``s_axi_w*``: ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
     -
     -
     - ``axi_clk``
     - north
     - write data channel
   * - ``s_axi_b*``: ``bvalid``, ``bready``, ``bresp[1:0]``
     -
     -
     - ``axi_clk``
     - north
     - write response channel
   * - ``s_axi_ar*``: ``arvalid``, ``arready``, ``araddr[15:0]``
     -
     -
     - ``axi_clk``
     - north
     - read address channel
   * - ``s_axi_r*``: ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
     -
     -
     - ``axi_clk``
     - north
     - read data channel
   * - ``irq``
     - out
     - 1
     - ``core_clk``
     - north
     - ``|(IRQ_STATUS & IRQ_ENABLE)``, registered
   * - ``idle``
     - out
     - 1
     - ``core_clk``
     - north
     - ``STATUS[9]``, registered
   * - ``dec_valid``, ``dec_data[31:0]``, ``dec_last``
     - out
     -
     - ``dec_clk``
     - east
     - soft-bit stream to the decoder
   * - ``dec_ready``
     - in
     - 1
     - ``dec_clk``
     - east
     - the decoder takes a word

The port timing budgets are counted from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min
     - Output delay max / min
   * - ``fe_*``
     - ``dfe_clk``
     - 14.6 / 1.0 ns
     -
   * - ``s_axi_*``
     - ``axi_clk``
     - 6.9 / 0.8 ns
     - 6.9 / 0.8 ns
   * - ``irq``, ``idle``
     - ``core_clk``
     -
     - 4.3 / 0.0 ns
   * - ``dec_valid``, ``dec_data``, ``dec_last``
     - ``dec_clk``
     -
     - 5.0 / 0.5 ns
   * - ``dec_ready``
     - ``dec_clk``
     - 4.5 / 0.5 ns
     -
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``core_clk``
     - 5.208 / 0 ns
     - 1.736 / 0 ns
   * - ``fe_*``, ``s_axi_*``, ``irq``, ``idle``, ``dec_*`` and ``scan_in``
       in ``shift``
     - ``scan_clk``
     - 24.0 / 1.0 ns
     - 24.0 / 1.0 ns
   * - ``scan_out`` in ``shift``
     - ``scan_clk``
     -
     - 8.0 / 0 ns

In ``shift`` every register runs on ``scan_clk`` and the tester holds the
functional pins, so they take 60% of the 40 ns period outside (24 ns in and
out). Their minimum of 1.0 ns requires the tester to hold its inputs, and
to read no output, for 1 ns after each edge. This is because the registers
at these ports sit on the front-end, AXI and decoder branches, up to 2.7 ns
from the ``core_clk`` branch that dominates the mean arrival from which the
budgets count. ``scan_out`` is launched by the lockup latch that ends the
segment of ``u_carrier2``, which opens on the falling edge, and reaches the
pin through the partition's port buffer (``sg13g2_buf_2``) and the top's
(``sg13g2_buf_8``). It keeps 40% of the 20 ns half period outside (8.0 ns),
with a minimum of 0. In ``func`` the scan
ports are timed on ``core_clk``, ``scan_out`` with 40% of the half period
outside (1.736 ns). The reset pins are bounded by one ``core_clk`` period
(8.680 ns) to every first synchronizer stage and have no hold check.

Partition ports
===============

The ``smp_*``, ``cfg_*``, ``sym_*`` and ``sts_*`` ports of ``carrier_rx`` are
registered on both sides of the boundary, by a flip-flop at the port inside
the partition and by one in the top. Their budget is 60% of the ``core_clk``
period outside the partition and 40% inside, so the partition SDC sets an
input and output delay of 0.6 x 8.680 = 5.208 ns and leaves
0.4 x 8.680 = 3.472 ns for the path between the port and its register, with
a minimum delay of 0. ``core_rst_n`` enters unregistered (it is already
synchronized by the top) and is checked by recovery and removal against
``core_clk`` with the same 5.208 ns input delay. ``scan_en`` is held at 0
in ``func`` and at 1 in ``shift`` by case analysis. It enters the partition
unregistered into a buffer tree of about 2.2 ns, so it has a budget of its
own, which the placement constraints apply (commit 770fdb2).

.. list-table:: ``scan_en`` budget at 8.680 ns
   :header-rows: 1

   * - Part
     - Figure
   * - top port to the top's trunk (input delay at the top)
     - 5.200 ns
   * - top trunk up the lower logic column
     - about 1.0 ns
   * - outside the partition's pin (5.200 + 1.0, input delay of the partition)
     - 6.200 ns
   * - partition tree (8.680 - 6.200, less 0.261 ns uncertainty)
     - 2.219 ns

In ``shift`` the same 60% and 40% split applies to the 40 ns scan period,
which gives the data ports, ``core_rst_n`` and ``scan_en`` an input or output
delay of 24 ns, with a minimum delay of 0 as in ``func``.

A scan hop between partitions starts at a lockup latch that opens on the
falling edge, so it has the half period up to the next rising edge. Each
partition keeps 40% of that half period at its end of the hop and the wire
between them 20%. ``scan_in`` therefore has an input delay of 60% of the half
period, counted from the falling edge, and ``scan_out`` an output delay of
60% of it, both with a minimum delay of 0.

.. list-table:: Partition scan port delays
   :header-rows: 1

   * - Mode
     - Half period
     - ``scan_in`` input delay (from the falling edge)
     - ``scan_out`` output delay
   * - ``func``
     - 4.340 ns
     - 2.604 ns
     - 2.604 ns
   * - ``shift``
     - 20.0 ns
     - 12.0 ns
     - 12.0 ns

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - partition clock, ``scan_clk`` in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates and scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - chain segments, ``scan_out`` launched by the lockup latch through
       one port buffer
   * - ``smp_valid``
     - in
     - 1
     - a body sample is present
   * - ``smp_i``, ``smp_q``
     - in
     - 12
     - gain-corrected sample
   * - ``smp_index``
     - in
     - 9
     - body sample index 0 to 511
   * - ``smp_symbol``
     - in
     - 3
     - symbol in slot 0 to 6
   * - ``smp_slot``
     - in
     - 3
     - slot in frame 0 to 4
   * - ``smp_frame``
     - in
     - 10
     - frame 0 to 1023
   * - ``smp_invalid``
     - in
     - 1
     - on the sample with index 511 only: the symbol is invalid
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request pulse, at most one outstanding
   * - ``cfg_we``
     - in
     - 1
     - the request is a write
   * - ``cfg_addr``
     - in
     - 10
     - word address in the partition (AXI byte address bits [11:2])
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse when the access is complete
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``, 0 for a write
   * - ``sym_req``
     - out
     - 1
     - level, a packet is waiting for readout
   * - ``sym_grant``
     - in
     - 1
     - one-cycle pulse, send one packet
   * - ``sym_valid``
     - out
     - 1
     - high for exactly 97 consecutive cycles per packet
   * - ``sym_data``
     - out
     - 32
     - beat 0 header, beats 1 to 96 data symbols {Q[15:0], I[15:0]}
   * - ``sym_last``
     - out
     - 1
     - on beat 96
   * - ``sts_idle``
     - out
     - 1
     - level, no active user and no work pending. A packet that waits for
       readout or is being read out is work pending.
   * - ``sts_done``
     - out
     - 1
     - pulse, a user finished its codeword and its packets are queued
   * - ``sts_refused``
     - out
     - 1
     - pulse, a user activation was refused
   * - ``sts_drop``
     - out
     - 1
     - pulse, a queued packet was dropped because its slot was written again
   * - ``sts_overrun``
     - out
     - 1
     - level, the sticky overrun bit

Every symbol on ``smp_*`` must carry body samples 0 to 511 in index order.
The partition holds a symbol open until body sample 511 has filled its last
block, so a body that stops short leaves the partition waiting. The symbol
timer always sends whole bodies (section Symbol timer).

Registers
=========

Bits outside the fields listed in the tables below read 0 and ignore writes.

Top registers
-------------

All registers are 32 bits wide at AXI byte addresses. Reset values are in
parentheses. Carrier c (0 to 3) has its registers at 0x0100 + 0x20 x c.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4E4C5258
   * - 0x0004
     - CTRL
     - RW
     - [3:0] timer enable per carrier (0). Samples of a disabled carrier are
       discarded ahead of its symbol timer, which neither starts nor
       advances, except that a symbol body under way is completed with
       inserted zero samples (section Symbol timer).
   * - 0x0008
     - STATUS
     - RO
     - [3:0] partition idle (``sts_idle``), [7:4] partition overrun,
       [8] soft-bit buffer empty, [9] all idle (every partition idle,
       soft-bit buffer empty, demapper idle)
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - [3:0] done, [7:4] refused, [11:8] packet dropped in a partition,
       [12] ingress drop, [13] soft-bit drop, [14] overrun, set when one
       partition overrun bit is set while no other one is (0)
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - [14:0] (0)
   * - 0x0014
     - FE_DROPS
     - RO, write clears
     - [15:0] samples dropped at a full ingress FIFO, saturating (0)
   * - 0x0018
     - SB_DROPS
     - RO, write clears
     - [15:0] packets dropped by the soft-bit buffer, saturating (0)
   * - 0x001C
     - TIMER_ERRORS
     - RO, write clears
     - [7:0] carrier 0 to [31:24] carrier 3, strobe errors, each saturating
       at 255 (0)
   * - 0x0020
     - REVISION
     - RO
     - [15:8] major release, [7:0] minor release, [31:16] zero. Release 1.3
       reads 0x0000_0103, release 1.4 0x0000_0104, release 1.5 0x0000_0105
       and release 1.6 0x0000_0106.
   * - 0x0100 + 0x20 x c
     - GAIN
     - RW
     - [15:0] unsigned gain, 0x1000 = 1.0 (0x1000)
   * - 0x0104 + 0x20 x c
     - LLR_SCALE
     - RW
     - [7:0] unsigned LLR scale, 0x40 = 1.0 (0x40)
   * - 0x0108 + 0x20 x c
     - TIMER_LOAD
     - WO, reads 0
     - [9:0] frame, [12:10] slot, [31] arm. A write with [31] = 0 disarms
       and stops the timer.
   * - 0x010C + 0x20 x c
     - TIMER_STATUS
     - RO
     - [9:0] frame, [12:10] slot, [15:13] symbol (7 in the guard),
       [16] armed, [17] running
   * - 0x8000 + 0x1000 x c + offset
     - partition c
     - via ``cfg_*``
     - partition registers below, at offset 0x000 to 0xFFF

A read of an unmapped address returns 0 with SLVERR (``rresp`` = 2), and a
write to one is ignored and answered with SLVERR. An address that is not
word aligned is unmapped. Writes to read-only top registers are ignored with
OKAY. ``s_axi_wstrb`` applies per byte to the read-write top registers and to
IRQ_STATUS. TIMER_LOAD takes a write only when all four byte strobes are
set. Partition registers are always written as whole
words and ignore ``s_axi_wstrb``. Every word-aligned address in the
partition windows is answered with OKAY.

REVISION exists from release 1.3. Its value is wired in tie cells and has
no reset. In releases 1.0 to 1.2 its address is unmapped.

.. list-table:: Answer at 0x0020 by release
   :header-rows: 1

   * - Release
     - Read
     - Write
   * - 1.0, 1.1, 1.2
     - 0 with SLVERR
     - ignored, SLVERR
   * - 1.3
     - 0x0000_0103 with OKAY
     - ignored, OKAY, as for the other read-only registers
   * - 1.4
     - 0x0000_0104 with OKAY
     - ignored, OKAY, as for the other read-only registers
   * - 1.5
     - 0x0000_0105 with OKAY
     - ignored, OKAY, as for the other read-only registers
   * - 1.6
     - 0x0000_0106 with OKAY
     - ignored, OKAY, as for the other read-only registers

Partition registers
-------------------

Offsets are byte offsets in the partition window. User u (0 to 31) has its
four registers at 0x400 + 16 x u. Addresses that are not listed read 0 and
ignore writes, and are acknowledged normally.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Offset
     - Name
     - Access
     - Fields (reset)
   * - 0x000
     - PCTRL
     - RW
     - [4:0] kp (2), [12:8] kf (12), loop gain shifts
   * - 0x004
     - CELL
     - RW
     - [8:0] cell identity (0)
   * - 0x008
     - PSTATUS
     - RO, W1C
     - [0] idle (as ``sts_idle``), [1] overrun (W1C), [2] refused (W1C),
       [15:8] packets dropped, saturating at 255. Every write clears the
       drop count. The overrun rule is given in the Nolana-ULRX
       specification, section Schedule and throughput.
   * - 0x00C
     - LANE_CYCLES
     - RO, write clears
     - cycles of all block passes, 32-bit wrapping. Each pass adds the
       cycles from its first to its last user-sample, both counted (n for
       a pass of n user-samples without a bubble). The lane takes the
       user-samples of a pass back to back, so LANE_CYCLES equals
       LANE_SAMPLES in every cycle. A write clears both counters.
   * - 0x010
     - LANE_SAMPLES
     - RO, write clears
     - user-samples of all block passes, 32-bit wrapping. A write clears
       both counters.
   * - 0x014
     - UL_GAP
     - RW
     - [7:0] gap period GP in transmitted slots (128), [15:8] gap length GL
       in slots (20). GP = 0 disables the gap.
   * - 0x400 + 16 x u
     - UCFG0
     - RW
     - [0] active, [6:1] subcarrier k (0 to 47), [7] modulation
       (0 π/2-BPSK, 1 π/4-QPSK), [8] DMRS-only tracking, [11:9] resource
       unit code, [14:12] repetition code, [19:15] first accumulator slot,
       [23:20] LLR shift (0)
   * - 0x404 + 16 x u
     - UCFG1
     - RW
     - [15:0] RNTI, [25:16] start frame, [28:26] start slot (0)
   * - 0x408 + 16 x u
     - UPHASE
     - RW
     - [23:0] NCO phase of the user in the state SRAM
   * - 0x40C + 16 x u
     - UFREQ
     - RW
     - [23:0] frequency word of the user in the state SRAM

The resource unit code 0 to 7 selects N = 1, 2, 3, 4, 5, 6, 8 or 10
resource units, and the repetition code 0 to 7 selects M = 1, 2, 4, 8, 16,
32, 64 or 128 repetitions. UPHASE and UFREQ wait for the user's lock in the
state SRAM arbiter. The state SRAM is not cleared by reset, so software must
write UPHASE and UFREQ before it activates a user.

A write to UCFG0 with [0] = 1 activates an inactive user. The activation is
refused when the user's accumulator slots (N slots for M = 1, otherwise 2N,
from the first accumulator slot) run past slot 31 or overlap those of
another active user. A refused user stays inactive with the other UCFG0
fields stored, PSTATUS[2] is set and ``sts_refused`` pulses. Writes to UCFG0 and UCFG1 of an active user are
ignored, except a write to UCFG0 with [0] = 0, which stops the user at the
next symbol boundary without any packet for the codeword under way. That
write changes no other field, and UCFG0 keeps the values stored at the
activation.

A stopped user stays active until its stop applies, and its accumulator
slots are freed after that by the packet queue, one a cycle. A write to a
partition register is taken 2 ``core_clk`` cycles after its ``cfg_req`` is
sampled. A stop taken outside a symbol applies one cycle later, and a stop
taken inside a symbol applies during the scheduler's walk over the users at
the symbol's end, 1 + u cycles after the walk starts for user u. The queue
frees slot k of the stopped user's S slots 5 + k cycles after the stop
applies, so an activation over them is accepted when it is taken 5 + S or
more cycles after the stop applied and refused before. The queue waits
while the scheduler's walk, the Gold sequence or the loop engine is busy.
A stop that applies outside a symbol in the cycle in which the partition
opens the next one frees its slots at the cycles above, and that symbol's
Gold walk and first pass wait until the queue has freed them.
For stops inside a symbol, with the Gold sequence and the loop engine idle,
it starts after the walk's last cycle, cycle 32 counted from the walk's
start, and frees the users stopped at the same symbol end one after another
in increasing index. Slot k of the first of them is freed at cycle 36 + k.
User 31 stopped alone is the exception: its stop applies in cycle 32, so
its slot k is freed 5 + k cycles later, at cycle 37 + k. Slot k of each
later user is freed 2 + S + k cycles after the first slot of the user
before it, where S is that user's slot count. In every case an activation
is accepted when it is taken after the cycle in which the last of its
slots is freed.

At the top, two successive accesses reach one partition at least 18
``core_clk`` cycles apart. This shortest spacing is reached when the master
hands over the next access while the one before it is under way and accepts
every response at once. With AW and W presented in the first ``axi_clk``
cycle after the previous write's response, the spacing is 20 cycles. A lone
activation after a stop outside a symbol is accepted from 6 + S cycles after
the stop's ``cfg_req``, so as the next access it is accepted for S up to 12.

.. list-table::
   :header-rows: 1

   * - Stopped user's slots S
     - First accepted lone activation, ``cfg_req`` after the stop's ``cfg_req`` (partition port)
     - At the top, at the shortest spacing of 18 cycles
   * - 1 or 2
     - 7 or 8 cycles
     - the next access
   * - 12
     - 18 cycles
     - the next access, the largest S for which it is accepted
   * - 16 or 20
     - 22 or 26 cycles
     - a later access, 22 or 26 or more cycles after the stop

Releases 1.2 and 1.3 free the slots at these cycles whether or not other
registers are accessed. Releases 1.0 and 1.1 do so only while the partition
has other work. In an otherwise idle partition (no other user active, and no pass,
update, combine or readout pending) their entry clock gate closes in the
cycle of the stop, and the slots are freed only after the next register
access opens it, from 5 cycles after that access's ``cfg_req``. A lone
activation over the slots is then refused whenever it comes, and one that
follows another access, such as a read of the stopped user's UCFG0, is
accepted 2 cycles later than in releases 1.2 and 1.3.

Receive path
============

Ingress and gain
----------------

On every ``dfe_clk`` rising edge with ``fe_valid`` high, the word
{``fe_carrier``, ``fe_symbol_start``, ``fe_i``, ``fe_q``} of 27 bits is
written into the 16-entry ingress FIFO. The FIFO is read on ``core_clk`` at
one word per cycle while it is not empty. A write that finds the FIFO full is
dropped and counted in FE_DROPS. The gain stage computes, for I and Q,
``sat12((x * GAIN[c] + 2048) >>> 12)`` with a fixed latency and without
reordering.

Symbol timer
------------

A slot is 3,840 samples of one carrier: symbols 0 to 6 of 528 samples
(16 of cyclic prefix and 512 of body) followed by a 144-sample guard. A frame
is 5 slots, and frames count from 0 to 1023. The timer is disarmed after
reset. A write to TIMER_LOAD with [31] = 1 arms it, and the next sample of
that carrier with ``fe_symbol_start`` set becomes cyclic-prefix sample 0 of
symbol 0 of the loaded slot and frame. From then on every sample advances
the position by one, and the armed bit stays set. A load while the timer runs
stops it, and with [31] = 1 it starts again at the next strobe in the same
way. A symbol body under way at the load is still sent whole: the stopped
timer advances with the carrier's samples to body sample 511 and sends it,
and only then waits for the strobe. A strobe within that body starts the
timer only in its last four samples, which are padded as after an early
strobe below. An earlier strobe there is ignored and tags the symbol
invalid. Body samples are sent to the partition with their index, symbol,
slot and frame, and cyclic-prefix and guard samples are discarded.

While the timer runs, a strobe on a sample at position p is compared with
the nearest symbol start, d = p - start. The start of the next slot counts
as a symbol start, and padding or a strobe error that falls in the guard tags
no symbol.

.. list-table::
   :header-rows: 1

   * - d
     - Action
   * - 0
     - none
   * - 1 to 4 (late)
     - the position is set to the symbol start at this sample. Only
       cyclic-prefix samples are affected.
   * - -4 to -1 (early)
     - the -d remaining positions are filled with zero samples, one per
       cycle, and a symbol that receives one is tagged invalid. This sample
       then becomes cyclic-prefix sample 0.
   * - other
     - the strobe is ignored, the symbol that contains p is tagged invalid
       and TIMER_ERRORS of the carrier is incremented

While the timer runs, and while it completes a body after a load or with the
carrier disabled, a carrier that delivers no sample for 90 core cycles
receives an inserted zero sample, and another every 60 cycles until samples
resume. Every symbol that receives an inserted body sample is
tagged invalid. The invalid tag travels on ``smp_invalid`` with body sample
511. The timer counts through a ``dfe_rst_n`` reset in this way. A core reset
disarms it.

Rotator lane
------------

The sine table has 256 entries of 12 bits,
``T[i] = round(2047 * sin(2π (i + 0.5) / 1024))`` for i = 0 to 255, rounded
to the nearest integer (values 6 to 2047). For a 24-bit phase p, the index is
idx = p[23:14], with quadrant q = idx[9:8] and address a = idx[7:0].

.. list-table::
   :header-rows: 1

   * - q
     - sin(idx)
   * - 0
     - T[a]
   * - 1
     - T[255 - a]
   * - 2
     - -T[a]
   * - 3
     - -T[255 - a]

The cosine is ``cos(idx) = sin((idx + 256) mod 1024)``. A sample (xi, xq) is
derotated by the phase p as

| yi = xi x cos + xq x sin, yq = xq x cos - xi x sin
| mi = (yi + 2048) >>> 12, mq = (yq + 2048) >>> 12

and summed into 22-bit integrals, which start from the first body sample of
the symbol and cannot overflow.

The phase P and frequency F of user u are read from state SRAM word u. The
nominal word of subcarrier k is ``NOM(k) = wrap24((2k - 47) x 16384)`` and
the residual frequency is ``R = wrap24(F - NOM(k))``. Before the first sample
of body block 0 the phase is advanced by 16 x F for the cyclic prefix, and in
symbol 0 of a slot also by 144 x R for the guard. For every body sample n the
lane uses P and then advances P by F. All phase arithmetic wraps to 24 bits.
After each block the lane writes back P (phase bits only) and the integrals
(word 32 + u). An invalid symbol is processed the same way.

The users walked in a symbol are those that the scheduler has on air, in
increasing user index.

Loop engine
-----------

After the last block pass of a symbol the engine processes every user on
air. It reads word 32 + u (integral Z = (I, Q)), reads word u (P, F) and
writes word u, three accesses in all.

The symbol counter parity is l = (slots_tx + symbol) mod 2, where slots_tx is
the number of slots that the user has transmitted since its start, gap slots
excluded, and symbol is 0 to 6. The derotated integral Zd (23-bit I and Q)
is:

.. list-table::
   :header-rows: 1

   * - Modulation
     - l = 0
     - l = 1
   * - π/2-BPSK
     - (I, Q)
     - (Q, -I)
   * - π/4-QPSK
     - (I, Q)
     - (((I + Q) x 181) >>> 8, ((Q - I) x 181) >>> 8)

The angle theta of Zd is found by 16 CORDIC iterations in 26-bit registers.
X and Y start at the I and Q of Zd and th at 0. If X < 0, X and Y are negated
and th is set to 2^23. Then, for i = 0 to 15, both updates using the old X
and Y:

| if Y >= 0: X = X + (Y >>> i), Y = Y - (X >>> i), th = th + A[i]
| else: X = X - (Y >>> i), Y = Y + (X >>> i), th = th - A[i]

with A = 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
10430, 5215, 2608, 1304, 652, 326, 163, 81, and theta = wrap24(th).

Symbol 4 of every slot is the DMRS. Its reference bit is
b = c(n) XOR parity(h AND (n mod 16)), with n = slots_tx, h = cell identity
mod 16 and c(n) the Gold sequence below with c_init = 35, which runs on over
the whole transmission (3GPP TS 36.211, NPUSCH demodulation reference
signal). The reference angle is 2^21 (45 degrees) for b = 0 and
5 x 2^21 (225 degrees) for b = 1.

On a data symbol the reference is the hard decision. For π/2-BPSK,
d = bit 23 of wrap24(theta + 2^21) and the reference is 2^21 + d x 2^23. For
π/4-QPSK the reference is (theta AND 0xC00000) OR 0x200000. The error e is
wrap24(theta - reference) read as a signed 24-bit number.

.. list-table:: Loop update (none on an invalid symbol)
   :header-rows: 1

   * - Symbol and user state
     - Update
   * - DMRS, not yet acquired
     - P = wrap24(P + e), the user is acquired, F unchanged
   * - DMRS, acquired
     - P = wrap24(P + (e >>> kp)), F = wrap24(F + (e >>> kf))
   * - data, acquired and not DMRS-only
     - P = wrap24(P + (e >>> kp)), F = wrap24(F + (e >>> kf))
   * - data, not acquired or DMRS-only
     - none

Every data symbol, valid or not, is passed to the combiner with Zd, the user,
data index, resource unit, repetition, redundancy version, modulation and
invalid flag.

User scheduler and uplink gap
-----------------------------

A user that is active starts at the first symbol 0 whose frame and slot equal
its start frame and start slot, and it never runs part of a slot. An
activation is in time for symbol 0 of a slot when the ``cfg_req`` of its
UCFG0 write is sampled at the partition port 2 or more cycles ahead of body
sample 0 of that symbol. While another user is active, it can come as late
as the cycle in which the last body sample of the symbol's first block
(body sample ``BLOCK_LEN`` - 1) is sampled. A later activation starts the
user at the next match, 1,024 frames (10.24 s) later.

The transmitted slot t of a started user counts 0, 1 and on.
Repetition r = t / (16N), resource unit i = (t / 16) mod N, slot in the
resource unit j = t mod 16, and the data index in the resource unit is
d = 6j + symbol for symbols 0 to 3 and 6j + symbol - 1 for symbols 5 and 6.
The codeword takes 16 x N x M slots. It ends with the engine run of
symbol 6 of the last slot, when the user becomes inactive, ``sts_done``
pulses and its slots are queued for readout. The slot counter t and slots_tx
are the same counter.

After every GP transmitted slots, if the transmission is not finished, the
user is suspended for GL slots. A suspended user is not on air and its slot
counter, scrambler seed and loop state are held. At symbol 0 of each
suspended slot the engine advances the user's phase by 3840 x R (read word u,
write word u), the residual rotation over one slot.

Repetition combiner
-------------------

Each component of Zd is scaled to s = sat16((Zd + 32) >>> 6). The symbol is
then descrambled with c(n) of the user's current repetition. For π/2-BPSK,
with n = 96 x i + d, both I and Q are negated when c(n) = 1. For π/4-QPSK,
with m = 96 x i + d, I is negated when c(2m) = 1 and Q when c(2m + 1) = 1.
A negation is sat16(-x).

The accumulator slot of the symbol is a = first + i for M = 1, and
a = first + 2i + rv for M > 1, where rv is 0 for an even repetition index
and 1 for an odd one. The first repetition that uses a slot (repetition 0 for
rv 0, repetition 1 for rv 1) writes s, or 0 for an invalid symbol. Later
repetitions skip an invalid symbol and otherwise store sat16(acc + s) per
component. Each slot keeps two flags, cleared when the first repetition
writes data symbol 0 of the slot: an invalid data symbol was seen, and a
saturation occurred in the scaling, a negation or an add of any data symbol,
valid or not. An invalid DMRS
symbol only suppresses its loop update. Data symbols ahead of a user's first
DMRS are combined without phase correction.

Gold sequence
-------------

The sequence of 3GPP TS 36.211, pseudo-random sequence generation, is
``c(n) = x1(n + 1600) XOR x2(n + 1600)``, with x1(0) = 1, x1(1) to x1(30)
= 0, ``x1(n + 31) = x1(n + 3) XOR x1(n)``, x2(i) = bit i of c_init and
``x2(n + 31) = x2(n + 3) XOR x2(n + 2) XOR x2(n + 1) XOR x2(n)``. The
scrambling seed is c_init = RNTI x 2^14 + (nf mod 2) x 2^13 +
floor(ns / 2) x 2^9 + cell identity (3GPP TS 36.211, NPUSCH scrambling),
where nf and ns (0 to 4) are the frame and slot of the first slot of the
current repetition. The sequence is seeded again at every repetition.

When the first block of a symbol has filled, the Gold unit walks the users on
air in increasing user index. On a data symbol it steps both registers 28 bits a
cycle to the user's position. On the DMRS symbol it gives each user
c(slots_tx) of c_init = 35 as z^(slots_tx + 1600) modulo the two registers'
characteristic polynomials, by square and multiply over the 15 bits of the
exponent, 18 cycles a user. The engine's run of a symbol waits for the walk.

Soft demapper
-------------

For every data symbol (I, Q) of a packet, with the header's LLR shift sh and
the carrier's scale g = LLR_SCALE[c] (unsigned, 64 = 1.0):

.. list-table::
   :header-rows: 1

   * - Modulation
     - LLRs
   * - π/2-BPSK
     - one, ``sat8((((I + Q) >>> sh) x g) >>> 6)``
   * - π/4-QPSK
     - two, ``sat8(((I >>> sh) x g) >>> 6)`` then ``sat8(((Q >>> sh) x g) >>> 6)``

The LLRs are packed four to a 32-bit word, the first in bits [7:0]. The
scale in force is the one held when the packet leaves its partition.

Packet formats
==============

A packet at ``sym_*`` is a header beat followed by data symbols 0 to 95 of
one accumulator slot, each {Q[15:0], I[15:0]}.

.. list-table:: Header beat at ``sym_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [4:0]
     - user
   * - [8:5]
     - resource unit index
   * - [9]
     - redundancy version (0 = RV0, 1 = RV2)
   * - [10]
     - modulation (0 π/2-BPSK, 1 π/4-QPSK)
   * - [17:11]
     - repetitions combined in this slot, 1 for M = 1 and M / 2 otherwise
   * - [21:18]
     - LLR shift of the user
   * - [22]
     - an invalid symbol was seen in this slot
   * - [23]
     - a saturation occurred in this slot
   * - [31:24]
     - 0

A packet at ``dec_*`` is a header word followed by 24 LLR words
(π/2-BPSK) or 48 LLR words (π/4-QPSK). ``dec_last`` marks its last word.

.. list-table:: Header word at ``dec_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - carrier
   * - [6:2]
     - user
   * - [10:7]
     - resource unit index
   * - [11]
     - redundancy version
   * - [12]
     - modulation
   * - [19:13]
     - repetitions combined
   * - [23:20]
     - 0
   * - [24]
     - an invalid symbol was seen in this slot
   * - [25]
     - a saturation occurred in this slot
   * - [31:26]
     - 0

After the last repetition of a codeword, the user's slots are queued in
ascending slot order (resource unit 0 RV0, resource unit 0 RV2, resource unit
1 RV0 and on). Users that finish in the same slot are queued in increasing
user index.

Handshakes
==========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Rule
   * - ``fe_*``
     - No backpressure. A sample is taken on every ``dfe_clk`` edge with
       ``fe_valid`` high. Four carriers at 1.92 Msps give one sample every
       four ``dfe_clk`` cycles on average. The samples of each carrier must
       keep to a grid of 16 ``dfe_clk`` cycles, each within 3 cycles of its
       grid point. The symbol timer's watchdog inserts a zero sample when a
       carrier has had none for 90 ``core_clk`` cycles (24 ``dfe_clk``
       cycles), and a burst of one carrier can fill a block half before the
       lane has finished the other.
   * - ``s_axi_*``
     - AXI4-Lite. One transaction is served at a time. AW and W can arrive
       in either order or together, and the write is served when both have
       been taken. OKAY is 0 and SLVERR is 2.
   * - ``cfg_*``
     - ``cfg_req`` is a one-cycle pulse with ``cfg_we``, ``cfg_addr`` and
       ``cfg_wdata`` valid in the same cycle. At most one request is
       outstanding. ``cfg_ack`` is a one-cycle pulse after the access is
       complete, with ``cfg_rdata`` valid in that cycle. An access to
       UPHASE or UFREQ is acknowledged after the user's lock is free.
   * - ``sym_*``
     - ``sym_req`` is high while a packet is queued. ``sym_grant`` is a
       one-cycle pulse. If the clock edge n samples ``sym_grant`` high,
       ``sym_req`` is low from edge n + 2, and the header beat is driven
       from edge n + 5. ``sym_valid`` is then high for 97 consecutive
       cycles, with no backpressure, and ``sym_last`` marks beat 96.
       ``sym_req`` rises again after the packet if another one is queued.
       The arbiter must not grant again before ``sym_last``. ``sym_req``
       also falls without a grant when the waiting packet is dropped. A
       grant when no request is raised is ignored, and so is a grant that
       meets the drop of its packet: no header follows, edge n + 2 samples
       ``sym_req`` low, ``sym_req`` rises again from edge n + 2 or n + 3 if
       another packet waits, and ``sym_arbiter`` gives the grant up 64
       cycles after it.
   * - ``dec_*``
     - A word is transferred on a ``dec_clk`` edge with ``dec_valid`` and
       ``dec_ready`` both high. Once ``dec_valid`` is high, it stays high and
       ``dec_data`` and ``dec_last`` stay unchanged until the word is taken.
       The output stage sustains one word per cycle while ``dec_ready`` is
       high.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests that meet
     - Outcome
   * - two agents on one user's state SRAM words
     - The state arbiter keeps one lock per user. The agent (lane, engine
       or configuration) that is between the read and the write of a
       read-modify-write holds it, the lane from its prefetch read to its
       write-back. Every other access to that user stalls until the lock is
       released. A configuration write that meets an update is applied after
       the update, so the written value stands. The port is granted in fixed
       priority, lane first, then engine, then configuration, and a
       configuration access also waits while the engine has a request
       pending. The lane never waits, because the schedule keeps the engine
       and the lane on different users.
   * - AXI write and read pending in the same cycle
     - The write is served first, then the read.
   * - interrupt event and W1C of the same IRQ_STATUS bit in the same cycle
     - The bit stays set.
   * - event and write-clear of FE_DROPS, SB_DROPS or TIMER_ERRORS in the
       same cycle
     - The event is kept, so the counter reads 1 afterwards.
   * - packet waiting and soft-bit buffer without room
     - ``sym_arbiter`` grants a packet only when the buffer has room for a
       49-word packet, whatever the modulation, no packet is being written
       and the demapper is free. The packet waits in
       its accumulator slot. It is dropped, counted in PSTATUS[15:8] and
       signalled on ``sts_drop`` only when the user's next codeword writes
       the slot (a first write or an add) before the packet is read. This
       also applies to the packet whose request is raised, which then
       withdraws ``sym_req`` without a grant. Once a grant is taken the
       packet is read whole: an item of the repetition combiner for that
       slot waits in the combiner from the cycle in which the grant is taken
       until the header has been formed and the slot's first word read, at
       most 5 cycles, and then writes the next codeword's data with no drop.
   * - packet arriving at a full soft-bit buffer
     - The buffer checks the room at the header. A packet that does not fit
       whole is dropped, counted in SB_DROPS and flagged in IRQ_STATUS[13].
       With the grant rule above this happens only after a decoder-side
       reset.
   * - configuration during a block pass
     - UPHASE and UFREQ wait for the user's lock. UCFG0 and UCFG1 of an
       active user are ignored, except deactivation, which takes effect at
       the next symbol boundary. An activation takes effect at the user's
       start slot. A write to PCTRL, CELL or UL_GAP while users are on air
       can meet the updates of the symbol under way in either order, so
       software changes these registers while the partition is idle.
   * - packets of several carriers
     - ``sym_arbiter`` grants one packet at a time, in round robin starting
       from the partition after the one served last (partition 0 first after
       a core reset). It waits three cycles after ``sym_last`` before the
       next grant, and gives up a grant that brings no packet within
       64 cycles. The order of packets across carriers depends on when each
       partition raises its request and is free, so the decoder must sort
       packets by their headers. Within a carrier the order is that of the
       queue.
   * - full ingress FIFO
     - The sample is dropped and counted in FE_DROPS, and the symbol timer
       watchdog pads the missing samples.

Resets
======

Every reset is asserted asynchronously and released through the
``reset_sync`` of its own domain. While the logic behind a port is in reset,
the port accepts no transfer: ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` stay low, ``dec_valid`` stays low and front-end samples are
discarded. After ``core_rst_n`` falls, the AXI ready signals are low from the
second ``axi_clk`` edge on, and they stay low until the core has left reset
and both halves of the bridge are up again. A request taken before they
close is answered with SLVERR.

A reset of one domain alone also clears the ingress FIFO, the AXI bridge or
the soft-bit buffer that it has in common with another domain. The domain in
reset holds its own half cleared and signals this as a level through a
synchronizer. The partner domain then masks the outputs of the crossing,
clears its own half on its own clock and answers the same way, and the
crossing reopens only when both halves have been cleared and are up again.
A reset therefore never changes a signal of a running domain
asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Outcome
   * - ``dfe_rst_n``
     - The ingress FIFO is cleared on both sides. The core side is cleared
       on ``core_clk`` and its outputs to ``carrier_gain`` and the symbol
       timers are masked. Samples that arrive while the FIFO is closed are
       discarded without being counted in FE_DROPS. The timers keep
       counting, the watchdog pads the missing samples and the affected
       symbols are tagged invalid.
   * - ``axi_rst_n``
     - Both halves of ``axi_bridge`` are reset, the core half on
       ``core_clk`` with its outputs to ``reg_block`` masked. An access that
       was under way is abandoned, and ``reg_block`` ignores a late
       ``cfg_ack`` from it. The partition of an abandoned access takes no new
       request until that acknowledge has arrived.
   * - ``core_rst_n``
     - All core-domain logic is reset: the partitions, registers, gain,
       timers (disarmed), arbiter, demapper and the soft-bit write side. The
       AXI ready signals stay low, and a request outstanding when the reset
       arrives is answered with SLVERR. The soft-bit read side finishes the
       packet under way, ending it with ``dec_last``, and then clears. The
       packets that were committed but not yet started are discarded. No new
       packet is written until the read side has acknowledged the clear, and
       a packet that arrives before that is dropped whole.
   * - ``dec_rst_n``
     - The soft-bit read side and output stage are cleared. The write side
       drops the rest of the packet under way, counts it in SB_DROPS and
       resumes at the next header.

Each reset must be held low for at least three cycles of the slowest clock
that it must clear through, including the partner domains that it clears.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Clocks cleared
     - Slowest clock
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``, ``axi_clk``, ``dfe_clk``, ``dec_clk``
     - ``dfe_clk``
     - 3 x 32.552 = 97.7 ns
   * - ``axi_rst_n``
     - ``axi_clk``, ``core_clk``
     - ``axi_clk``
     - 3 x 17.360 = 52.1 ns
   * - ``dfe_rst_n``
     - ``dfe_clk``, ``core_clk``
     - ``dfe_clk``
     - 3 x 32.552 = 97.7 ns
   * - ``dec_rst_n``
     - ``dec_clk``, ``core_clk``
     - ``dec_clk``
     - 3 x 10.000 = 30.0 ns
