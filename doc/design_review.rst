Design review
=============

The plan was reviewed before design work from the requirements and the plan alone (findings R1 to R10), and again later in
the same way (cases S1 to S4). The change that gives ``rrC_ready`` 600 ps of input delay was reviewed against the released
design as an ECO of its routed top (cases L1 to L4), and five more faults (L5 to L9) showed in the ECO's trials. The ECO did not
close timing, and the change is now in the sources, so both levels are laid out from them (run 027). L1, L2, L7, L8 and L9 are
faults of the ECO's edit and do not arise in that layout, and their checks now run on it. Two faults of the RTL (D1 and D2) were
found after release 1.0 by directed tests of lane resets and of late bursts in training. The last column names the test or run
that covers the finding. Where that test or run does not exist yet or does not pass, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - In bank-group mode the odd half of a BL32 follows one BL16 later and the gap carries a half of another read (even A, even B,
       odd A, odd B). With one due cycle per read the pops pair the wrong halves and in-order release of reads delays even B to about
       17 cycles.
     - high
     - Each half has its own due cycle, the odd one 2 or 4 cycles after the even one by set point. Halves are popped and released in
       due order, and each transfer carries ``rr_beat``.
     - bench ``workload`` and ``order`` (interleaved halves at full rate); message model (no error in 4.1 million states)
   * - R2
     - ``burst_avail`` registered from the old read pointer stays high in the cycle after a pop, so a lane holding one burst is popped
       twice and its read pointer passes the write pointer.
     - high
     - ``burst_avail`` compares the synchronized write pointer with the next read pointer.
     - bench ``skew`` (single bursts with skew); the lane unit test, which a stale ``burst_avail`` fails
   * - R3
     - Counted from the pin with 350 ps of lane insertion, a 750 ps pointer path and a cycle of phase, the plan gives about 12.4
       cycles, and one more holding stage in capture gives 14.2.
     - medium
     - The first handover is held and the entry is written from the hold register and the input register at the second lane edge.
       The budget is restated from pin to port in the specification.
     - ``burst_latency_cycles`` at most 14 in every bench run
   * - R4
     - With a deskew window longer than the 2-cycle burst spacing, a lost, extra or late burst at full rate shifts every later half by
       one with ``rr_err`` low.
     - high
     - Trained arrival offset per lane and a check of every counted burst against its half's window, and a drain with ``rr_err`` on
       every scheduled half on any error. See S1 for the window width and for the extra burst in a gap-free stream.
     - bench ``arrival``; message model
   * - R5
     - Core reset alone: the PHY still delivers bursts of reads issued before the reset, and the first read after it takes their data.
     - high
     - After a core reset ``riC_ready`` stays low and lane data is dropped for the quiet period (longest latency plus odd-half offset
       plus largest lane offset plus 4). Reads in flight are dropped without return.
     - bench ``core_reset``
   * - R6
     - Lane reset alone: lanes restart on different bursts or mid-burst, ``riC_ready`` stays high, and the core side keeps a read
       pointer ahead of the reset write pointer.
     - high
     - The lane side's reset state is synchronized into ``core_clk`` (``lane_in_reset``). While a lane is in reset and for the quiet
       period after, ``riC_ready`` is low on every channel, scheduled halves are returned with ``rrC_err`` and the read pointers follow
       the write pointers. Each lane restarts at a rising edge of valid.
     - bench ``lane_reset``
   * - R7
     - Cfg reset alone resets the latency table, modes and offsets under live traffic, and a read issued during or just after it takes
       reset values.
     - high
     - Channel enables reset to 0. Settings are copied into the core domain at enable and held, and reads in flight keep their own
       copies.
     - bench ``cfg_reset``
   * - R8
     - SRAM clock pins (25 fF, about 56 flops each) hung on the tree after clock tree synthesis add about 47 ps on their leaf, or run 130
       to 150 ps ahead of the partitions' flops, and break the 100 ps skew target, which counts macros.
     - high
     - SRAM clock pins are tree sinks from the start, one buffer per SRAM pair, balanced to the registers they exchange data with.
       SRAM paths keep the kit-scaled margin.
     - flat clock report at SS and FF, at clock tree synthesis (not run yet)
   * - R9
     - The 595 ps insertion was not split. A partition tree of 150 to 200 ps plus a top path of 420 to 440 ps misses it for the west
       partitions, and the trunk was planned on the vertical M7.
     - medium
     - At most 150 ps from the partition's ``core_clk`` pin to its registers and 445 ps from the top's port to the partition pins.
       East-west clock wires on M6, north-south on M7, double width and spacing.
     - partition sign-off, run 007: ``core_clk`` reaches the partition's 168 output registers at a mean of 104 ps at SS; the top and flat clock
       reports follow the top's clock tree
   * - R10
     - Pin-timed PHY inputs with a minimum delay of 0 need hold delay equal to the capture registers' insertion at FF (100 to 170 ps),
       3 to 5 delay cells per input.
     - medium
     - Capture registers on an early branch of the lane tree; the delay cells are in the partition's area budget.
     - partition sign-off, run 007: hold at FF +8.6 ps in ``func`` with the capture registers at 203 to 240 ps against a mean of
       240 ps at SS; 1,361 um2 of cells, inside the partition's outline
   * - S1
     - Arrival windows of three cycles overlap when bursts are two cycles apart. A lost burst whose neighbours arrive one cycle early
       is taken for the next one, and the pops pair burst ``n+1`` of one lane with burst ``n`` of the other, with ``rr_err`` low.
     - high
     - Windows of two adjacent cycles, offsets trained to the earlier one. A lost, early or late burst is found at its own half. An
       extra burst that enters a stream with no gap moves every later burst into the next window, which no timing check can tell apart
       from a correct stream; it is found at the next gap. This limit is stated in the interface specification.
     - bench ``arrival`` (lost burst at each end of the window, extra burst in a free slot); the gap-free extra burst is open
   * - S2
     - ``lane_rclk`` comes from the read strobe and may stop. The entry write needs one more lane edge after the last handover, and a
       core or lane reset while the lane clock is stopped leaves the write side with its old pointer.
     - high
     - The interface specification states the lane edges the PHY must give (2 after the last valid handover, 4 after lane reset
       release). Core reset no longer touches the lane side: the read side follows the write pointer instead. Lane reset asserts
       asynchronously and completes in the edges after release.
     - bench ``skew``, ``lane_reset`` and ``core_reset`` with lane clocks that stop
   * - S3
     - With an odd-half offset of 4, read B two cycles after read A has its even half due before A's odd half, which the first order
       rule rejected, so a legal host could issue only every 6 cycles (341 bits per cycle).
     - high
     - New rule: each half at least 2 cycles from every scheduled half, evens after the previous even, odds after the previous odd.
     - bench ``workload`` and ``order`` with odd offset 4
   * - S4
     - A channel enabled again while reads are in flight takes new arrival offsets, which are not stored per read, and good reads fail
       the arrival check.
     - high
     - The copy is taken only when the channel has nothing scheduled or buffered and both elastic buffers are empty.
     - bench ``order`` (early enable with changed offsets)
   * - L1
     - Every ``core_clk`` flop of the top is on a scan chain, the return-port flops (about 145 a channel) included. A return port
       synthesized afresh and placed as plain flops would cut each channel's chain at its return port, the 564 new flops would be on
       no chain, and ``make scan-check`` would fail.
     - high
     - The ECO keeps the return port's released flops, which keep their names, so no chain is cut. The new flops are swapped to scan
       flops by the release's swap script and stitched into the chain of the nearest released flop, each chain under 1,000 flops.
       The scan nets that change are among the frozen table's listed cells, and shift hold is repaired on the result.
     - the ECO's stitch in run 024; in run 027 the top's flops are swapped and stitched by the flow, and ``make scan-check``
       and sign-off's shift timing judge the chains
   * - L2
     - Hung on the existing clock leaves (about 16 registers per BUFx12, the worst at 53.05 ps of the 60 ps slew limit at TT), the
       roughly 141 new registers of a channel triple the leaves' load. A BUFx24, or one more BUFx16f, still leaves them above 60 ps,
       and every added stage uses up the 13 ps left under the skew limit and the 22 ps left under the port skew limit.
     - medium
     - The new registers get leaves of their own: the skid gate beside the port data gate on its branch with one BUFx12 for each 16
       skid data registers, and one BUFx12 for the 13 ungated registers beside the leaf of the channel's port valid register, trimmed
       by the release's delay buffers to the port registers' mean arrival. Slew, port skew and skew are checked before routing.
     - the ECO's trim on the placement estimate in run 024; in run 027 the clock tree is built with the new registers, and
       sign-off's clock checks and ``make top-clocks`` judge it
   * - L3
     - With no constraints in the patch, the ECO round, flat timing and the views time ``rrC_ready`` at 470 ps. Hold repair on that
       port, which has the tightest hold of the top (+1.2 ps in shift at the fast corner, run 021), can then add delay against
       130 ps of setup slack that is not there at 600 ps. Sign-off's locked bar of 470 ps would also pass constraints left at 470 ps.
     - medium
     - Both modes' constraints of the top are patched to 600 ps and read by the ECO round, flat timing, the views and sign-off. The
       ECO's sign-off configuration adds its own entry for ``rr*_ready``, ``input_ns = [0.0, 0.600]``, in both modes.
     - sign-off with that entry on release 1.0's top (run 023); in run 027 both modes' constraints of the top carry 600 ps, and
       ``signoff/rdp_top.toml`` has the entry
   * - L4
     - In the cycle of the beat-3 handshake, the Murphi channel model frees the slot, updates ``riC_ready`` and releases the next
       half. ``make model`` would therefore keep passing on a channel that is no longer the one built.
     - low
     - The channel model gains the skid entry and the one-cycle lag of the slot at its present size, and must still finish within
       five minutes. Every counterexample becomes a test.
     - ``make model``: 113,166 states in 14 s, no counterexample
   * - L5
     - The plan keeps the port data register behind a clock gate enabled by its load, which reads ``rrC_ready``. A gate's enable is
       checked at the gate's own clock pin, which sits about 210 ps ahead of the registers' mean arrival on the large-gate branch, and
       its setup at SS is about 76 ps. From 600 ps of input delay the first ECO trial missed that check by 129 ps, and the skid gate,
       enabled by ``send & ~port_free``, had the same path.
     - high
     - No clock gate's enable reads ``rrC_ready``. The port data gate opens whenever a transfer could load and the register holds
       through a select, and the skid data gate opens on every sent transfer. Each port register bit selects with ``rrC_ready``
       last, in one library ``AO22`` gate (``rdp_late_select``), between the value it takes when its transfer is taken and the
       value it takes when ``rrC_ready`` is low.
     - the ECO round's own timing in run 024; sign-off's port budgets in run 027
   * - L6
     - The release's post-route round repairs the functional mode with SS and FF loaded together. The SDC's reference register for
       the port budgets is then the one nearest the mean arrival at both corners, which sat 111 ps after the mean at SS, so the round
       judged the 600 ps port 111 ps too harshly at SS and added a hold buffer on ``rr2_ready`` at FF.
     - medium
     - The release 1.1 round repairs each corner alone (``func_slow``, ``func_fast``, and setup at SS), as sign-off times them.
     - the ECO round's logs in run 024; the post-route round of run 027 repairs each corner alone, and sign-off's port budgets
       judge it
   * - L7
     - The ECO's sweep of gates left without loads also takes the clock tree's dummy loads (``clkload*``, 307 cells), which have
       no load by design. Their leaf nets then count as changed and are routed again: trial 6 of run 025 came out with a register
       clock at 240.6 ps of slew at TT (60 ps allowed) and hold misses at FF in the same register group.
     - medium
     - The sweep keeps every cell with an input on a clock net, so 242 gates go and the released tree stays as it was.
     - the edit's log and the frozen table of trial 6 in run 025; does not arise in run 027, which has no ECO edit
   * - L8
     - Each new flop takes the scan enable net of its nearest released flop, up to 141 more loads on a net. Both modes hold
       ``scan_en`` constant, so the round's slew repair never sees those nets: sign-off read 612.9 ps of slew at SS on them in
       trial 6 of run 025 (320 ps allowed).
     - high
     - The edit gives every scan enable net with more new loads than a tree group a tree of its own (34 nets, 196 buffers).
     - does not arise in run 027, which builds every scan enable tree in the flow; sign-off's slew check judges it
   * - L9
     - The inverse of ``rrC_ready`` for the late selects' B1 pins came from one inverter on the ready tree with a tree of its own,
       two trees in series; the registers of the ungated leaf, which share the ready, sat 52 ps after the port registers' mean at
       SS, and the round's hold repair left four buffers behind the port that every port data register waits for. In trial 8 of
       run 025 the port to a port data register took 305 ps of the 310 ps that 600 ps of input delay leaves.
     - high
     - Each ready tree group drives an inverter of its own (64 a top); the ungated leaf hangs on the port data gate's clock net,
       trimmed to the mean of all the channel's port registers.
     - the round's own timing of trial 9 in run 025 (setup +1.4 ps at SS, hold +15.0 ps at FF); in run 027 the flow builds the
       ready trees, and sign-off's port budgets judge them
   * - D1
     - A lane reset moves the write pointer to its first code at the next lane edge. The read side took that change of the
       synchronized pointer as bursts, since its reset state came through a synchronizer of its own and two more registers before
       it stopped a pop. A half waiting for the reset lane's burst then left with ``rrC_err`` 0 and the bytes of an older burst
       (a lane reset between the two handovers of a burst, most lane phases; a lane reset while a half waits for a lost burst in
       training, every phase).
     - high
     - The write side's ``write_running`` falls at the edge of the pointer's reset and asynchronously asserts the read side's
       pointer reset state, which holds burst status, arrivals and overflow at 0 until two edges after the reset. ``lane_in_reset``
       also shows that state, so a reset of any length drains the channel.
     - bench ``lane_reset`` (lane resets between a burst's handovers at 32 lane phases in both lane orders) and ``arrival`` (a
       lane reset under a half waiting for a lost burst in training); both fail before the repair and pass after it
   * - D2
     - Due cycles are compared modulo 512. In training a half can wait for its burst without limit, so a burst 256 or more cycles
       late measured -32 in ``LANE_STATUS``, and a half waiting behind a full window could seem due in the future.
     - medium
     - A read is marked overdue once its even half is 68 cycles past due, and the window counts its overdue halves from the head.
       An overdue half joins the window without a compare and measures 31.
     - bench ``arrival`` (bursts 5 to 700 cycles late in training with ``LANE_STATUS`` read after each, and halves that join a
       full window 250 to 505 cycles past due in every entry); it fails before the repair and passes after it
