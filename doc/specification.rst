Kangra-RDP specification
========================

Kangra-RDP is the read data path of the memory controller of a mobile application processor, for LPDDR5X at 8533 MT/s. It takes
eight byte lanes from the PHY, each on its own recovered clock, aligns the two lanes of every x16 channel, decodes the DMI pin,
buffers the bursts in SRAM and returns them on four 128-bit read-return ports in the order in which the DRAM sent them. It runs at a
core clock of 1066 MHz in ASAP7 and is built as two levels: the lane partition ``rdp_lane``, hardened once and placed eight times, and
the top ``rdp_top``, which holds four channels, eight SRAMs, the register block and the eight partitions.

The ports, registers and every rule that is visible at them are given in *Kangra-RDP interface*. This note gives the design behind
them: the units and their pipelines, the budgets and how they were derived, the floorplan and the clocks.

Throughput and latency
----------------------

At 8533 MT/s a byte lane moves 8 beats per lane clock, so the PHY hands over 64 data bits, 8 DMI bits and a valid each lane clock, and
a BL16 on one lane (128 data bits, 16 DMI bits) takes two lane clocks. A channel's two lanes together deliver 256 bits every two core
cycles, which its return port moves as two 128-bit transfers. Four channels give 512 bits per core cycle.

The latency target is 14 core cycles from the last beat of a burst at the later lane's pins to the first transfer of its half at the
read-return port, with the port ready. We count it from the pin, with the insertion delays of both trees:

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - cycles
   * - input register (the edge that samples the last handover)
     - lane_rclk
     - 0
   * - pairing and entry write, write-pointer update
     - lane_rclk
     - 1
   * - lane insertion (at most 350 ps), clock to output, pointer path (at most 750 ps)
     - lane_rclk to core_clk
     - 1.23
   * - phase to the next core edge at the first synchronizer flop
     - core_clk
     - up to 1
   * - second synchronizer flop
     - core_clk
     - 1
   * - ``burst_avail`` register
     - core_clk
     - 1
   * - pop and read mux into the read register
     - core_clk
     - 1
   * - DMI decode, two stages, into the partition's output register
     - core_clk
     - 2
   * - SRAM write
     - core_clk
     - 1
   * - SRAM read
     - core_clk
     - 1
   * - bank select into the output register
     - core_clk
     - 1
   * - clock insertion of the output register and output path to the port (within the 515 ps budget)
     - core_clk
     - 0.2
   * - total
     -
     - 12.4 at most

No stage may be added to this path without taking a cycle from another. In RTL simulation the pointer path and insertions are zero,
and the testbench measures 10 to 11 cycles from the sampling lane edge to the edge after which ``rrC_valid`` shows the transfer.

Lane partition
--------------

Capture
~~~~~~~

Every PHY input has an input register on the lane clock. The first handover of a pair is copied into a hold register, and at the next
lane edge the entry is written from the hold register (beats 0 to 7) and the input register (beats 8 to 15), so capture costs two lane
cycles. Handovers pair by their order within a run of valid. After a lane reset, capture is armed only after it has seen valid low,
so pairing always starts on a burst boundary. The capture registers take an early branch of the lane tree to keep their hold fix at
the pin-timed inputs small.

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds ``EB_DEPTH`` bursts of 144 bits, stored raw, in flip-flops. Each entry is clocked through its own clock gate, which
opens only for the write of that entry. The write and read pointers count modulo ``2 * EB_DEPTH`` in Gray code. Because the depth
need not be a power of two, a binary counter runs over the middle ``2 * EB_DEPTH`` codes of the 32-code reflected Gray sequence
(from ``16 - EB_DEPTH`` to ``15 + EB_DEPTH``). The reflected sequence is symmetric about its middle, so its first and last codes
differ in the top bit alone and the wrap changes one bit like every other step. The entry index is the counter minus its first code,
modulo ``EB_DEPTH``.

Each pointer leaves its own register as Gray code and crosses through two synchronizer flops. The write side is full when its pointer
is ``EB_DEPTH`` ahead of the synchronized read pointer, and a burst that completes while the buffer is full is dropped and counted as an
overflow. The overflow is sent to the core side as a toggle through a synchronizer.

Read side
~~~~~~~~~

``burst_avail`` is registered from the synchronized write pointer compared with the next read pointer (the read pointer plus the pop
of this cycle), so it is never stale in the cycle after a pop. The read pointer moves only on a pop from the channel, so a lane that
has its burst waits for its partner. The pop selects the entry with a mux straight into the read register. That mux reads lane-clock
flops, which the synchronized write pointer qualifies: an entry is read only after its pointer update has passed two synchronizer
flops, so it has been stable for at least one core cycle. The flow bounds this path like the pointers.

The read register has no enable. It loads the entry at the read pointer in every cycle, and its valid bit follows the accepted
pop, which takes about 200 ps off the pop's path from the port. So ``out_data`` and ``out_syndrome`` move while ``out_valid`` is 0,
and the flags ``out_corrected`` and ``out_uncorrectable`` are 1 only together with ``out_valid``.

The read side also reports each new burst that the synchronized write pointer shows (``burst_arrived``) for the channel's arrival check,
the lane's reset state (``lane_in_reset``, Lane reset) and overflows.

To drop data, the read side does not reset anything on the lane side. While ``flush`` is high or the core reset is active, the read
pointer follows the synchronized write pointer every cycle. A core reset therefore needs no lane clock edge, and the lane keeps its
pairing.

Lane reset
~~~~~~~~~~

A lane reset moves the write pointer to its first code. The read side must never take that jump for bursts, whatever the pointer's
synchronizer flops resolve to, and a synchronized copy of the reset could resolve a cycle later than the pointer bits. The read
side is therefore stopped by a reset state that is asserted asynchronously at the lane edge of the jump:

- ``write_running`` in ``rdp_lane_buffer`` samples ``lane_rst_sync_n`` on the lane clock. It falls at the lane edge at which the
  write pointer takes its reset code and rises one lane edge after the synchronized reset is released.
- In ``rdp_lane_read`` it asserts ``u_pointer_reset_sync`` (an ``rdp_reset_sync`` on ``core_clk``) asynchronously, and the
  release goes through two flops. While its output ``pointer_live`` is low, ``burst_avail`` is held at 0 and overflow is masked.
  A flop that samples the assertion takes 0 or what it would have taken without it, which describes only bursts written before
  the jump. A pop already decided (``burst_avail`` was 1) completes with its data, because the read pointer and the read
  register are not held.
- ``lane_in_reset`` is the OR of the two-flop level synchronizer of ``lane_rst_sync_n`` (``u_lane_reset_sync``) and a register
  (``pointer_down``) of the inverted ``pointer_live``. The register shows a lane reset of any length to the channel, since the
  reset state lasts at least two edges. A reset while the lane clock is stopped moves no pointer and shows through the level
  synchronizer.
- ``burst_arrived`` is held at 0 by ``pointer_down``, not by ``pointer_live``. The channel registers ``lane_in_reset`` once
  (``any_lane_in_reset``) and ignores arrivals from that cycle, which is the first cycle in which ``burst_arrived`` is held. A
  burst written before the reset is therefore counted or ignored, and never taken out of the count while its half is still
  judged. The jump reaches ``burst_arrived`` two edges after the first synchronizer flop takes it. ``pointer_live`` falls within
  the crossing's 750 ps bound of the lane edge of the jump, which is less than a core cycle, so ``pointer_down`` has risen by
  the edge after that flop's and holds the jump off.
- In scan mode ``write_running | scan_mode`` drives the reset pin, so shift data in ``write_running`` never resets the read side.

DMI decode
~~~~~~~~~~

Two core-clock stages follow the read register. The mode comes with the pop, because it follows the set point of the read that the
burst belongs to. Stage 1 applies read DBI and forms the ECC syndrome with an XOR tree of 128 data bits into 8 check bits. The error flags come from two 256-entry tables, built by constant functions, that map the syndrome to a data-bit or a check-bit
error, which is shorter than an OR of 128 compares. Stage 2
decodes the syndrome into the bit to correct, corrects it and registers the burst with its flags in the partition's output register.
The code and the modes are given in the interface specification.

Top
---

Issue queue
~~~~~~~~~~~

Each channel keeps 16 reads. A read handshaken at edge ``n`` is registered at the port, gets ``E = n + LATENCY`` and ``O = E + ODD``
from a 9-bit cycle counter (compared modulo 512), is checked against the order rules at ``n + 1`` and enters the queue at ``n + 2``,
with its tag, due cycles, DMI mode and buffer slot. Set-point values come from the channel's copy of the registers, so a read keeps what
it was accepted with.

In training a half can wait for its burst without limit, and a due cycle compared modulo 512 would then seem to lie ahead again. A
read is therefore marked overdue (``overdue_queued``) from the cycle in which its even half is ``OVERDUE_AGE + 4`` cycles past due
(``OVERDUE_AGE`` is 64), so both its halves are then at least 64 cycles past due. The mark is found by an equal compare, which
every read meets because it enters the queue before its due cycle.

The order check compares the new due cycles with those of the previous read and with the odd half of the read before it. Those are
the only scheduled halves that a legal read can come near, because evens and odds are each in order. A due cycle that has passed is
dropped from the comparison. ``riC_ready`` is registered, and it counts the two reads in the issue pipeline and a read taken in the
same cycle, so the queue never holds more than 16 reads and the buffer never more than 64.

On an order error ``riC_ready`` falls at ``n + 2``, so up to two more reads can be taken. The offending read and those reads are not
scheduled. They are returned last, in acceptance order, each as four transfers with ``rrC_err`` and zero data. Only the offending read
is counted.

Deskew control
~~~~~~~~~~~~~~

Halves are added to a window of 16 in due order once they are due within six cycles (``WINDOW_LEAD``). The window is shared by the
pop and by both lanes' arrival checks. A lane's burst counts in the cycle in which ``burst_arrived`` is 1 and goes to the oldest
half in the window that has none. A burst whose half has not entered the window yet is early. Bursts are not counted while ``flush``
is high, in the cycle after it falls, or while any lane is in reset.

With the arrival check on, a half is popped in the first cycle at or after ``D + max(OFFSET)`` in which both lanes show
``burst_avail``, and never in two cycles in a row. With the check off, it is popped once both lanes show ``burst_avail`` and it is in
the window. The pop is decided from the lanes' registered ``burst_avail`` and one register of the channel (about 100 ps of logic), so the
round trip from the partition's register and back into its read register fits in one cycle. An error found for a later half does not
stop the pop of the head in that cycle, and a popped half returns its data.

The measured offset of a burst is its counting cycle minus the due cycle of its half, held at -32 and 31, whether the check is on
or off.

A half 64 or more cycles past due (``OVERDUE_AGE``) is overdue in the window too. The window is in due order, so its overdue
halves are the first ``overdue_count`` from the head:

- The half after them is checked every cycle and joins them once it is that old. A half added already overdue makes every half in
  the window overdue.
- An overdue half joins the window as soon as there is room, without the due compare.
- The arrival check treats an overdue half as late, neither early nor in its window. A burst counted for it measures 31, and with
  the check on the burst is unexpected and a half without one is missing.
- The pop's ``head_reached`` holds while the head is overdue.

A half that is not overdue is less than 70 cycles past due, well within the range of the modulo compare.

Drain
~~~~~

A drain starts in the cycle after the error. ``flush`` is high, no half is popped and ``riC_ready`` is low. It lasts the quiet
period ``Q`` (*Kangra-RDP interface*, Errors and drain) from the last trigger (a lane reset triggers it in every cycle while it
lasts) and until every scheduled half has gone to the return port. Those halves go one per cycle as they enter the window, with
``rrC_err`` and zero data. An overflow drains the channel, and the lane's overflow counter counts it. During a core reset ``flush``
is high, and the quiet period starts at the release.

Enable and copy
~~~~~~~~~~~~~~~

The copy is taken when ``CHANNEL_ENABLE`` is 1, the channel is not active, and no read is scheduled, buffered or still in the issue
pipeline, both lanes show no burst, and the channel is neither draining nor in reset. ``active`` rises at the next edge and
``riC_ready`` one edge later. ``flush`` is high while the channel drains, or while it is not active and has nothing scheduled.

Read data buffer and return port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two ``fakeram7_64x256`` macros, behind ``rdp_sram_64x256``, hold the even and the odd halves of 64 reads at the read's slot address.
Slots are allocated in acceptance order. A half is written at the edge after the partition's output register shows it, with the data
taken straight from the partition's outputs. Halves are released in pop order, which is due order. A half is read from its macro at
least one cycle after it was written, and a write wins over a read on the same macro. At full rate each macro sees one write and one
read every four cycles, so reads fit in the free cycles.

The bank select picks a 128-bit transfer from the macro's output, so no 256-bit register is needed. The return port is a
registered-ready output stage of two registers of the same width:

- The port register (``rr_valid``, ``rr_data``, ``rr_tag``, ``rr_beat``, ``rr_err``) drives the outputs, so every output comes from
  a register.
- The skid entry holds one more transfer. With its data, tag, beat, error bit and valid bit it is 140 flops a channel.
- The channel sends a transfer in every cycle in which it holds a half and the skid entry is empty. The send depends on registered
  state alone, so ``half_done``, the dispatch of the next half and the SRAM enables do not see ``rrC_ready``.
- The port register is free when it is empty or its transfer is taken at this edge. A free port register loads the skid entry if
  that is full, and otherwise the transfer sent in this cycle. A transfer sent while the port register is held goes into the skid
  entry.
- ``rrC_ready`` reaches only the load selects of the port register, the skid's valid bit and the handshake register
  (``read_returned``).

The port data register and the skid data register each sit behind a clock gate. Neither gate's enable sees ``rrC_ready``, because
a gate's enable is checked at the gate's own clock pin, about 210 ps ahead of the registers' mean arrival on the large-gate branch,
and from 600 ps of input delay no enable path fits. The port data gate therefore opens whenever a transfer could load (skid entry
full or a half held), and the skid data gate on every sent transfer, since the skid's contents count only while its valid bit is
set, and nothing is sent then. Every port register bit selects with ``rrC_ready`` last, between the value it takes when its
transfer is taken (the skid entry if full, else the sent transfer) and the value it takes when ``rrC_ready`` is low (its own value
while it holds a transfer, else the same offer). That select is one library ``AO22`` gate a bit (``rdp_late_select``), fed by
``rrC_ready`` and its inverse, so that ``rrC_ready`` passes its input buffers, a buffer tree and one gate. Left to itself,
synthesis merges ``rrC_ready`` with ``rr_valid`` and the send into four gates ahead of each register, which does not fit the
budget. The skid valid bit and the handshake register take ``rrC_ready`` through the same gate. The macro's output holds a half
until its second transfer is in the port register or the skid entry.

The handshake of a read's last transfer (beat 3) is registered before the buffer counts it in ``reads_done``, so a slot is freed one
cycle after that handshake. ``riC_ready`` can therefore rise a cycle after the buffer has room, which is safe.

With ``rrC_ready`` held at 1 the skid entry stays empty and every transfer goes straight into the port register, so the port keeps
its full rate and the pin-to-port latency of Throughput and latency. From the pop to ``rrC_valid`` takes 6 cycles. ``rrC_err`` is
also set on a half when either lane's ``out_valid`` was low in its write cycle, which never happens in correct operation.

Read-return ready budget
~~~~~~~~~~~~~~~~~~~~~~~~

``rrC_ready`` arrives 600 ps after the mean ``core_clk`` arrival at the top's registers, while the other read-issue and read-return
inputs have 470 ps. The functional constraints carry it, and so do the shift constraints, which copy the functional port budgets.
The minimum input delay is 0 ps in both modes.

The 938 ps period less 600 ps of input delay and 28 ps of setup uncertainty leaves about 310 ps inside the block. That covers the
input buffers, a buffer tree and one gate, but not the channel side. A port that advanced on ``~rr_valid | rr_ready`` would drive
``half_done``, the next dispatch in the read buffer, the SRAM chip enables, the address select and the release counters, and a
handshake counted straight into ``reads_done`` would reach the slot count. The path from ``rrC_ready`` therefore ends at the load
selects of the port register, the skid's valid bit and the handshake register, which are placed beside their channel's read-return
pins.

Register block
~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``cfg_clk``. It holds the set-point table, the lane offsets and the enables, and reads the core-domain
counters and status directly, because ``cfg_clk`` is synchronous to ``core_clk`` at half its rate and these paths are timed like any
other.

- A write takes effect at the edge that takes the later of its address and data. The write ready signals stay low from then until
  the response is taken. A read takes effect at its address handshake, and ``axi_arready`` stays low while ``axi_rvalid`` is high.
- While ``cfg_rst_n`` is active every ready is 0. The ready outputs are gated by the reset synchronizer's output, which asserts at
  once, so no transfer is taken at the first edge of a reset. The first access after the release is given in *Kangra-RDP interface*, Resets.
- A clear or W1C write makes a strobe one ``cfg_clk`` cycle long. The core side acts on its rising edge, once.
- Lane and channel events come from across the die and are registered once before the counters, sticky bits and lane status.
- The OR of the eight lanes' ``lane_in_reset`` is registered once and drives every channel and ``STATUS[12]``.

Sizes and limits
----------------

Cell counts and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at the slow corner, before the scan flops are swapped in, gives (run 027):

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
   * - ``rdp_lane`` (``EB_DEPTH`` 12)
     - 19,000
     - 5,284
   * - ``rdp_top``, own logic
     - 17,000
     - 41,274

``EB_DEPTH`` moves the partition's size most, by 144 flops and a 144-bit column of the read mux per entry. At its largest
allowed value, 12, the partition is still far below its planned size, so we keep 12, which is also the planned depth. The
plan's figure assumed far more logic per flop than ASAP7 needs for a buffer of flops, a mux and an XOR tree. The top is well above
its estimate, mostly in the four channels (64 tags, the queue, the window of halves and the return port) and the 40 event counters
with their read mux. Neither level is padded or cut. The whole block is 83,546 synthesized cells (eight partitions and the top, run 027) rather than the planned
169,000. The sign-off limits keep their planned figures (38,000 cells for the partition and 34,000 for the top), which only bound
the synthesized netlist from above, since sign-off allows 1.5 times the limit (51,000 on the top).

The return port's registered-ready stage takes 141 flops a channel (the 140 of the skid entry and the handshake register), one clock
gate a channel for the skid data, and for each port register bit the offer, the held value and one ``AO22`` gate that selects
between them by ``rrC_ready``.

Arrival offset range
~~~~~~~~~~~~~~~~~~~~

At full rate a burst stays in the buffer, as the write side sees it, for the entry write, the pointer crossing, ``burst_avail``, the pop
and the read pointer's crossing back, about 10 lane cycles or 5 bursts. A lane that arrives ``d`` cycles before its partner holds
``d / 2`` more bursts. The largest offset is therefore ``MAX_OFFSET = 2 * EB_DEPTH - 12`` cycles (12 at a depth of 12, 4 at the
smallest depth of 8, which still covers the required four cycles of skew).

Queue depth
~~~~~~~~~~~

A read is scheduled from its acceptance until its odd half is popped, about ``LATENCY + ODD + OFFSET + 5`` cycles. At full rate a
channel accepts a read every 4 cycles, so the 16-entry queue sustains full rate up to a latency of about 40 cycles. The 64 slots
cover the queue and reads held in the buffer by a stalled return port.

Clocks and resets
-----------------

- ``core_clk`` enters at the northeast corner, through a scan mux at the port, and a buffered trunk runs to the middle of the die.
  From there a balanced tree feeds one tap per channel, so the east partitions are not clocked ahead of the west ones. East-west
  runs are on M6 and north-south runs on M7, with double width and spacing. Each tap feeds its two partitions' ``core_clk`` pins and its
  channel's logic and SRAMs. Of the 595 ps insertion target, at most 150 ps at SS is spent inside the partition and 445 ps from the port
  to the partition pins.
- The SRAM clock pins are tree sinks from the start, one buffer per SRAM pair, balanced to the registers that they exchange data with.
- ``cfg_clk`` enters on the east edge and is balanced to the mean insertion of ``core_clk`` at the registers that it exchanges data
  with.
- Each ``lane_rclk`` enters on the south edge under its partition and is muxed with ``scan_clk`` inside. Insertion is at most 350 ps and
  skew 80 ps within the partition. The capture registers take an early branch.
- Each reset is asserted asynchronously and released through a two-flop synchronizer in its own clock, ``lane_rst_n`` in each
  ``lane_rclk``. ``lane_rst_n`` reaches ``core_clk`` as a level through a two-flop synchronizer in each partition, beside the read
  side's pointer reset state (Lane reset). The core reset is synchronized once at the top and sent to every core-domain register
  through one register stage, so all leave reset in the same cycle.
  That stage has five copies, each fed from the synchronizer: one for each channel, which serves the channel's top logic and its two
  partitions, and one for the status counters. Each is placed with its loads, so that no one register drives the whole die. Synthesis
  would merge the copies as equivalent registers; the flow holds them apart. Reason: in the routed tops of runs 013 and 014 the worst
  setup paths (-42.3 and -28.0 ps at SS) started at the one register of that stage and ended in channel 1, across the die.
  Apart from the synchronizers, registers reset synchronously, because ASAP7's scan flops have no asynchronous reset.

Known limits
------------

These follow from the design and are not tested as faults:

- An extra burst that enters a gap-free stream is found only at the next gap, as the interface specification states. No check that
  relies on arrival timing can do better at full rate.
- The partition masks overflow pulses while the read side sees the lane in reset (either reset state) and one cycle after, and while
  the read side is flushing or in core reset, because a jump of the read pointer can make the write side see a stale code. An
  overflow whose pulse arrives while the channel flushes is not counted. The channel drops that data anyway.
- If ``lane_rclk`` stops for the whole of a lane reset, the write side's synchronized read pointer can be stale for about six lane edges
  after the release. A burst written in that time is taken for a write to a full buffer and dropped if the old write index was exactly
  ``EB_DEPTH`` (one case in 24). The channel is in its quiet period then and drops lane data anyway.
- A half is popped when both lanes show their bursts. A lane whose counting cycle moves by one between bursts can then leave a one-cycle
  gap at the return port. With a fixed lane phase there is none.

RTL freeze
----------

The RTL was frozen at commit 8151e96. A later change to ``rtl/`` must give its reason in the commit message (a report line, a
review finding or a failing test), and ``make signoff`` lays out both levels again from the changed sources.
