Kangra-RDP interface
====================

Kangra-RDP is the read data path of an LPDDR5X memory controller. It receives eight byte lanes from the PHY, each on its own
recovered clock, aligns the two lanes of each x16 channel, decodes the DMI pin, buffers the bursts in SRAM and returns them on
four 128-bit read-return ports in the order in which the DRAM sent them. This note gives what is seen at the ports and in the
registers of ``rdp_top``, and of the lane partition ``rdp_lane`` where the top relies on it. Every rule that a testbench needs is
stated here once.

Conventions
-----------

- Channel ``c`` (0 to 3) owns lanes ``2c`` (low byte) and ``2c+1`` (high byte).
- A read is a BL32, returned by the DRAM as two BL16 bursts, the even half and the odd half. On one lane a BL16 is one *burst*
  of 128 data bits and 16 DMI bits.
- A *cycle* is a period of ``core_clk``. "Cycle ``n``" is the rising edge of ``core_clk`` numbered ``n`` and the period after it.
  A handshake completes at the edge where both valid and ready are sampled high.
- Every output of ``rdp_top`` comes from a register in its clock domain, and no ready depends combinationally on a valid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - notes
   * - ``core_clk``
     - 0.938 ns
     - main clock; northeast corner
   * - ``lane_rclk0`` to ``lane_rclk7``
     - 0.938 ns
     - from the PHY, one per lane, asynchronous to ``core_clk`` and to each other
   * - ``cfg_clk``
     - 1.876 ns
     - register port; derived 2:1 from the same source as ``core_clk``, rising edges aligned with every second ``core_clk`` edge:
       at the ports at most 11.5 ps before and 91.7 ps after it at FF, 19.2 ps and 151.1 ps at SS (flat timing of run 031)
   * - ``scan_clk``
     - 5.0 ns
     - shift only
   * - ``core_rst_n``, ``cfg_rst_n``
     - asynchronous
     - active low, asserted asynchronously and released through a two-flop synchronizer in ``core_clk`` and ``cfg_clk``
   * - ``lane_rst_n``
     - asynchronous
     - active low, asserted asynchronously and released through a two-flop synchronizer in each ``lane_rclk``. It reaches
       ``core_clk`` as a level through a two-flop synchronizer for the channels, and only the read side's pointer reset state in
       each partition is asserted asynchronously. ``riC_ready`` is 0 from the fourth ``core_clk`` edge after ``lane_rst_n``
       falls, or the third when a lane clock's first edge after the fall comes before the first ``core_clk`` edge. A lane
       leaves reset at the third rising edge of its ``lane_rclk`` after ``lane_rst_n`` rises (two for its synchronizer, one for
       the pointer reset state); until then ``STATUS`` [12] shows a lane in reset, also while that clock stands

The ``lane_rclk`` of a lane may stop, because it is divided from the read strobe. The PHY must give at least these rising edges,
and the block needs no others:

- at least 2 edges after the edge that samples the last handover with ``phyN_valid`` high;
- at least 4 edges with ``phyN_valid`` low after ``lane_rst_n`` rises, before the first valid handover.

The clock may stop at any other time, during any reset too. A core or cfg reset needs no lane edges.

PHY lane port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``lane_rclkN``
     - 1
     - in
     - lane clock
   * - ``phyN_dq``
     - 64
     - in
     - one handover: 8 beats of the byte, beat ``b`` in bits ``[8b+7:8b]``
   * - ``phyN_dmi``
     - 8
     - in
     - DMI of beat ``b`` in bit ``b``
   * - ``phyN_valid``
     - 1
     - in
     - the handover is valid

A burst is two handovers: beats 0 to 7, then beats 8 to 15. Handovers are paired by their order within a run of
``phyN_valid``: the first and second form a burst, the third and fourth the next, and so on. The last handover of a run with an
odd count is dropped. After a lane reset the lane starts at the first rising edge of ``phyN_valid``; a run that is already under way
when the reset ends is ignored.

The PHY launches a handover with the clock that it sends, so the inputs are timed against the ``lane_rclkN`` pin (375 ps before
the edge at most, 0 ps after at least).

DMI modes
~~~~~~~~~

Every read carries the DMI mode of its set point. The mode of a burst is the mode of the read that the burst belongs to.

.. list-table::
   :header-rows: 1

   * - mode
     - name
     - function
   * - 0
     - off
     - DMI ignored, data passed as received
   * - 1
     - read DBI
     - beat ``k`` is inverted when its DMI bit is 1
   * - 2
     - link ECC
     - DMI beats 0 to 7 carry check bits ``c[7:0]`` of a single-error-correcting code over the 128 data bits; DMI beats 8 to 15
       carry nothing and are ignored
   * - 3
     - reserved
     - treated as mode 0

Link ECC code. Data bit ``i`` (0 to 127) is bit ``i % 8`` of beat ``i / 8``. Its column of the H-matrix, ``h(i)``, is the
``i``-th value, counting from 0 in ascending order, among the 8-bit values with at least two bits set (``h(0) = 0x03``,
``h(1) = 0x05``, ``h(2) = 0x06``, ``h(3) = 0x07``, ``h(4) = 0x09``, and ``h(127) = 0x88``). Check bit ``j`` has the column
``1 << j``. The DRAM sends ``c`` as the XOR of ``h(i)`` over all data bits that are 1. The receiver forms the syndrome ``s`` as
``c`` XOR the same sum over the received data:

- ``s = 0``: no error;
- ``s`` has exactly one bit set: a check bit was in error, the data is correct, and the burst counts as corrected;
- ``s = h(i)``: data bit ``i`` is inverted, and the burst counts as corrected;
- any other ``s``: the burst is uncorrectable, its data is passed as received and its read half is returned with ``rr_err``.

This is a SEC code, not SECDED. Two errors whose columns XOR to another column are miscorrected into a third bit and counted as
corrected. Two errors that give a syndrome outside every column are counted as uncorrectable.

Read-issue port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``riC_valid``
     - 1
     - in
     - a read is offered
   * - ``riC_tag``
     - 8
     - in
     - returned with every transfer of the read; any value, repeats allowed
   * - ``riC_fsp``
     - 2
     - in
     - set point of the read
   * - ``riC_ready``
     - 1
     - out
     - the read is accepted at an edge where valid and ready are both 1

Inputs and ``riC_ready`` are timed against ``core_clk`` (470 ps input budget, 515 ps output budget). The host holds a read
offered until it is accepted. ``riC_ready`` is 1 only when all of these hold:

- the channel is active (its settings are copied, see below) and is neither draining nor in a quiet period;
- no clock domain behind it is in reset, and no lane of the block is in reset;
- the issue queue (16 reads) and the read data buffer (64 reads) have room.

Scheduling
~~~~~~~~~~

A read accepted at cycle ``n`` with set point ``s`` gets the due cycle ``E = n + LATENCY[s]`` for its even half and
``O = E + ODD[s]`` for its odd half, where ``ODD[s]`` is 2 or 4. It keeps these, its tag and its DMI mode until it is returned,
so a change of ``riC_fsp`` applies from the read that carries it, and reads already accepted keep their own values.

The DRAM sends the halves of all reads in the order of their due cycles. At full rate with an odd offset of 4, halves of two reads
interleave as even A, even B, odd A, odd B. A read must meet all of these, where "scheduled" means accepted and not yet popped:

- ``E`` is at least 2 cycles after the even due cycle of the previous read of the channel;
- ``O`` is at least 2 cycles after the odd due cycle of the previous read of the channel;
- ``E`` and ``O`` are each at least 2 cycles away from every scheduled half of the channel.

A read that breaks a rule is an order error (see Errors and drain). ``LATENCY`` values below 8 are not supported.

Arrival check
~~~~~~~~~~~~~

Each lane ``l`` has an arrival offset ``OFFSET[l]`` (0 to ``MAX_OFFSET``). A burst of lane ``l`` that belongs to a half with due
cycle ``D`` is expected to *arrive*, that is to be counted by the channel, in cycle ``D + OFFSET[l]`` or the cycle after. The
channel counts the bursts of each lane as its elastic buffer receives them, and gives each one to the oldest half of that lane that
has none yet:

- a burst with no scheduled half to take it is an extra burst;
- a burst counted before ``D + OFFSET[l]`` of its half is early;
- a half whose burst has not been counted by the end of cycle ``D + OFFSET[l] + 1`` is missing.

Each of these is an arrival error of that lane. Halves are at least 2 cycles apart, so the two-cycle windows of a lane never
overlap, and a lost, early or late burst is found at its own half. Training sets ``OFFSET[l]`` to the smaller of the two counting
cycles that a lane shows (the lane's status register gives the measured ``arrival - D`` of each burst).

An extra burst that enters a gap-free stream moves every later burst of its lane into the window of the next half, which no check
that relies on timing can tell from a correct stream. It is found at the first window left empty, or at the first burst that
arrives with no half to take it, and halves popped before that can carry the wrong burst with ``rr_err`` low. An extra burst that
lands where no window is open is found at once. An extra burst counted in the first cycle of a window, ahead of
the half's own burst in the second, would be taken by that half. A lane carries one burst every two lane clocks, so its bursts are
counted two cycles apart, and this needs an extra burst and a late synchronizer resolution together.

With ``CHECK_ENABLE`` of the channel at 0 (training) the check reports nothing, and a lost or extra burst is not found. Offsets are
still measured. A half is popped once both lanes have a burst for it, so after a lost burst every later burst of that lane goes
with the half before its own. The last half of the stream then waits for a burst until the channel drains (a lane reset, an
overflow or an order error), which returns it with ``rrC_err``, or until a core reset, which drops it.

The channel keeps the halves due soon, in due order, in a deskew window of 16 halves. A half is in the deskew window from cycle
``D - 5`` at the earliest. A burst counted while no half in the deskew window waits for it is not measured, and ``LANE_STATUS``
keeps its value.

Read-return port
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``rrC_valid``
     - 1
     - out
     - a transfer is offered
   * - ``rrC_data``
     - 128
     - out
     - one quarter of the read
   * - ``rrC_tag``
     - 8
     - out
     - tag of the read
   * - ``rrC_beat``
     - 2
     - out
     - 0 and 1 for the even half, 2 and 3 for the odd half
   * - ``rrC_err``
     - 1
     - out
     - the half has no good data
   * - ``rrC_ready``
     - 1
     - in
     - the transfer is taken at an edge where valid and ready are both 1

Outputs and ``rrC_ready`` are timed against ``core_clk`` (515 ps output budget, and ``rrC_ready`` arrives up to 600 ps after the
clock's mean arrival at the block's registers). Every output comes from a register. Once ``rrC_valid`` is 1, it and every other output stay
unchanged until the transfer is taken.

The port is a registered-ready output stage: a port register, whose contents are the outputs, and one skid entry of the same
width. The channel sends a transfer in any cycle in which it has one and the skid entry is empty; the port register takes it if it
is empty or its transfer is taken at that edge, and the skid entry takes it otherwise. A full skid entry moves into the port
register at the edge where the port register's transfer is taken, so ``rrC_ready`` may fall or rise at any edge, including the
first after ``rrC_valid`` rises and between the two transfers of a half, without a transfer being lost, repeated or reordered.
``rrC_ready`` reaches only the load enables of the port register and the skid entry, the skid's valid bit and a handshake
register; nothing on the channel side depends on it in the same cycle. With ``rrC_ready`` held at 1 the skid entry stays empty.

A read's slot in the read data buffer is freed one cycle after the handshake of its last transfer (beat 3), since that handshake
is registered before it is counted. ``riC_ready`` can therefore rise one cycle later than the earliest cycle at which the buffer
would have room.

A core reset empties the port register and the skid entry: a transfer held there is dropped with its read, as for every read in
flight (see Resets).

Each half leaves as two transfers, beat 0 then 1 or beat 2 then 3, with no other transfer between them. Halves leave in the order of
their due cycles, so halves of two reads can interleave. A transfer carries DRAM beats 0 to 7 of the half (beat 0 or 2) or 8 to 15
(beat 1 or 3). Within a transfer, bits ``[16k+7:16k]`` are the byte of lane ``2c`` and bits ``[16k+15:16k+8]`` the byte of lane
``2c+1`` of the ``k``-th DRAM beat of that transfer, after DMI decode.

``rrC_err`` is 1 on both transfers of a half when either lane's burst was uncorrectable (data as received), or when the half was
returned by a drain or a lane reset without data (data all zeros).

With ``rrC_ready`` held at 1, a channel returns 128 bits every cycle when its lanes deliver a burst every two cycles, and the first
transfer of a half is offered at most 14 cycles after the later lane's last handover of that half is sampled at its pins (counted
as ``core_clk`` edges after that ``lane_rclk`` edge, up to the edge after which ``rrC_valid`` first shows the transfer).

Errors and drain
----------------

A channel drains on an arrival error or overflow of either of its lanes, or on an order error. While it drains:

- ``riC_ready`` is 0;
- halves already popped from the lanes are returned with their data;
- every half still scheduled is returned with ``rrC_err`` and zero data, in due order, after those;
- on an order error the offending read, and any read accepted after it before ``riC_ready`` fell (at most two cycles later), are
  returned after them in acceptance order, each as its four transfers with ``rrC_err``;
- no half is popped from the lanes, and lane data is dropped for the quiet period ``Q`` from the error on.

Then the channel returns to normal operation with the same settings. Each error adds 1 to its counter and sets its sticky bit.
An overflow is a burst that arrives at a full elastic buffer; it is dropped.

The quiet period is ``Q = 127 + 4 + MAX_OFFSET + 6`` cycles, 149 at ``EB_DEPTH`` 12 and 141 at 8: the largest latency, odd-half
offset and arrival offset that the registers can hold, and a margin for reads accepted in the two cycles before ``riC_ready`` falls.
It is a constant, because the reads that it must cover may have been accepted with a copy of the settings that a cfg reset, a core
reset or a later register write has since replaced. It covers every burst of every read accepted before it started.

The largest offset, ``MAX_OFFSET = 2 * EB_DEPTH - 12`` (12 at the design's ``EB_DEPTH`` of 12), keeps the elastic buffer from
overflowing at full rate when the two lanes of a channel arrive that far apart. A write above it stores ``MAX_OFFSET``.

Enable and settings
-------------------

The register block keeps the set-point table, the arrival offsets and, per channel, ``CHANNEL_ENABLE`` and ``CHECK_ENABLE``. A
channel uses its own copy of these, taken in the core domain:

- when ``CHANNEL_ENABLE`` is 1 and the channel is not active, the copy is taken in the first cycle in which the channel has no read
  scheduled or buffered, both of its elastic buffers are empty, and it is neither draining nor in a quiet period nor in reset. The
  channel is then active.
- when ``CHANNEL_ENABLE`` is 0 the channel is not active: ``riC_ready`` falls, and reads already accepted finish with their own due
  cycles, DMI modes and the offsets of the copy.
- register writes never change a copy in use. They take effect at the next enable.
- while a channel is not active and has no read scheduled, its lane data is dropped.

Resets
------

Each reset alone does this to traffic in flight:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Queues, buffers, counters and status are cleared and reads in flight are dropped with no return. ``rrC_valid`` and
       ``riC_ready`` are 0 during the reset. They are 0 from the second ``core_clk`` edge after ``core_rst_n`` falls. A read
       accepted, or a transfer taken, at the first two edges belongs to the traffic that the reset drops. After release the lanes'
       data is dropped and ``riC_ready`` stays 0 for the quiet period ``Q``, because the PHY still delivers bursts of the dropped
       reads. The lane side is not reset and keeps its pairing. The registers on ``cfg_clk`` keep their values, so a channel that
       is still enabled takes its copy again after ``Q``.
   * - ``lane_rst_n``
     - The lane side of every partition is reset (pointers, pairing, overflow). ``riC_ready`` is 0 on every channel from the
       fourth ``core_clk`` edge after ``lane_rst_n`` falls, or the third when a lane clock's first edge after the fall comes
       before the first ``core_clk`` edge. It stays 0 while any lane is in reset and for ``Q`` after the last one leaves it.
       Every scheduled half is returned with ``rrC_err``, as in a drain but without counting an error, and lane data is dropped.
       Reads accepted up to that edge are scheduled and returned with ``rrC_err``, like every scheduled half. Halves already
       popped return with their data. Each lane then starts at a rising edge of ``phyN_valid``.
   * - ``cfg_rst_n``
     - The register block resets: every setting and enable is 0 and the AXI port accepts nothing. Reads in flight finish with their
       copied settings. ``riC_ready`` stays 0 until software enables the channel again. Counters and status are core-domain state
       and keep their values.

No port accepts a transfer while the logic behind it is in reset. A read offered in the first cycle after any reset ends is not
accepted, because ``riC_ready`` is still 0 (core and lane: quiet period; cfg: no enable). The AXI ready signals rise at the third
``cfg_clk`` edge after ``cfg_rst_n`` rises, so a request offered in the first cycle after the release is taken at the fourth edge.

Register port
-------------

AXI4-Lite slave on ``cfg_clk``, 12-bit address, 32-bit data, timed with 845 ps input and output budgets. Ports:
``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``.

- One write and one read are handled at a time. Address and data of a write may come in either order or together. The write takes
  effect when both have been taken. ``axi_bvalid`` is 1 from the edge at which the write takes effect. The read takes effect when
  its address is taken, and ``axi_rvalid`` follows.
- A read and a write of the same register that take effect in the same cycle: the read returns the value from before the write.
- The low two address bits are ignored. ``axi_awprot`` and ``axi_arprot`` are ignored.
- Bytes whose ``axi_wstrb`` bit is 0 are not written. A write to a counter clears it whatever its ``axi_wstrb``, 0 included.
- An address outside the map returns SLVERR (``2'b10``) and reads as 0. Every other access returns OKAY. A write to a read-only
  register is ignored.

Register map
~~~~~~~~~~~~

Access is RO (read only), RW (read and write), W1C (a bit written with 1 is cleared) or WC (cleared by any write, not by a read).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``PARAMS``
     - RO
     - [7:0] ``EB_DEPTH``, [15:8] ``MAX_OFFSET``, [23:16] issue queue depth (16)
   * - 0x004
     - ``CTRL``
     - RW
     - [3:0] ``CHANNEL_ENABLE`` (bit ``c``), [11:8] ``CHECK_ENABLE`` (bit ``8+c``)
   * - 0x008
     - ``STATUS``
     - RO
     - [3:0] active, [7:4] ``riC_ready``, [11:8] draining, in a quiet period or held by a lane reset (every channel while a lane is in reset), [12] a lane is in reset
   * - 0x00C
     - ``LANE_STICKY``
     - W1C
     - [7:0] overflow, [15:8] arrival error, [23:16] uncorrectable, [31:24] corrected, bit ``l`` of each byte for lane ``l``
   * - 0x010
     - ``CHANNEL_STICKY``
     - W1C
     - [3:0] order error
   * - 0x020 + 4s
     - ``SET_POINT0`` to ``SET_POINT3``
     - RW
     - [6:0] ``LATENCY`` in cycles, [8] ``ODD`` (0: 2 cycles, 1: 4 cycles), [13:12] ``DMI_MODE``
   * - 0x040 + 4l
     - ``LANE_OFFSET0`` to ``7``
     - RW
     - [3:0] ``OFFSET``, stored as at most ``MAX_OFFSET``
   * - 0x060 + 4l
     - ``LANE_STATUS0`` to ``7``
     - RO
     - [5:0] measured offset of the lane's last counted burst, ``arrival - D`` (two's complement, held at -32 and 31),
       [15:8] syndrome of the last burst with a nonzero syndrome
   * - 0x080 + 4l
     - ``CORRECTED_COUNT0`` to ``7``
     - WC
     - [15:0] corrected bursts
   * - 0x0A0 + 4l
     - ``UNCORRECTABLE_COUNT0`` to ``7``
     - WC
     - [15:0] uncorrectable bursts
   * - 0x0C0 + 4l
     - ``OVERFLOW_COUNT0`` to ``7``
     - WC
     - [15:0] dropped bursts
   * - 0x0E0 + 4l
     - ``ARRIVAL_COUNT0`` to ``7``
     - WC
     - [15:0] arrival errors
   * - 0x100 + 4c
     - ``ORDER_COUNT0`` to ``3``
     - WC
     - [15:0] order errors

RW registers reset to 0 with ``cfg_rst_n``. Counters stop at 0xFFFF. A clear takes effect at the ``cfg_clk`` edge at which its
write does. An event counted at that edge, or in the ``cfg_clk`` cycle that follows, is kept, so the counter reads 1 (or 2)
afterwards and no event is lost. A W1C bit whose event occurs in that window stays 1. Counters, sticky bits and lane status reset
with ``core_rst_n``.

Register reads of core-domain state see it at the ``cfg_clk`` edge at which the read takes effect. A read shows an order error
from the fifth ``core_clk`` edge after the offending read is accepted, an arrival error from the fourth edge after the cycle in
which it is found (``D + OFFSET + 1`` for a missing burst, the counting cycle for an early or extra one), an overflow from the
third edge after the cycle in which the dropped burst would have been counted, and the ECC counts, sticky bits and syndrome of a
half from the sixth edge after its pop, the edge after which ``rrC_valid`` can first offer it. Each sticky bit shows its event at
the same edge as its counter. A read shows a burst's measured offset from the fourth ``core_clk`` edge after the cycle in which
the burst is counted.

Test ports
----------

``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``. ``scan_mode`` selects ``scan_clk`` at every clock
root and holds every reset synchronizer's output inactive. Chains ``3l`` to ``3l+2`` run through lane partition ``l``, chains 24 to
35 through the top. In the RTL the scan outputs are 0, and after scan insertion each carries the last flop of its chain. ``scan_mode``,
``scan_en`` and ``scan_clk`` are held at 0 in functional use.

Resources that requests share
-----------------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - SRAM write and read on one macro in one cycle
     - the write goes first and the read waits one cycle; writes are one every four cycles at full rate, so the port keeps its rate
   * - AXI write and read of one register in one cycle
     - the read returns the old value
   * - counter increment and clear in one cycle
     - counter reads 1
   * - W1C clear and event in one cycle
     - the bit stays set
   * - clear or W1C write against ``cfg_rst_n``
     - a clear or W1C write that has taken effect acts even if ``cfg_rst_n`` falls right after it
   * - set-point change against reads in flight
     - each read keeps the set point it was accepted with
   * - register write against a channel in use
     - no effect until the next enable
   * - pop against a reset
     - core reset: the pop is lost with everything else. Lane reset: a half popped before the channel sees the lane in reset
       completes with its data, later halves get ``rrC_err``
   * - ``riC_valid`` in the first cycle after a reset
     - not accepted, ``riC_ready`` is 0
   * - two halves due in one cycle, or one cycle apart
     - order error
