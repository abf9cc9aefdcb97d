Run 015: trunk on M6 and M7, and the scan stitch, on trial to global route
==========================================================================

Two changes to the top's flow were tried on copies of run 011's databases, on three threads, and were not routed in detail. The
flow takes both from this run on; the routed tops of runs 011 to 014 were built without them.

Trunk route and clock leaves
----------------------------

In run 011 the global router put the ``core_clk`` trunk and split on M4 and M5, because its single clock layer range cannot hold
eight nets to M6 and M7 alone. ``core_clk`` then reached the registers about 90 ps later than the tree was balanced for (615.6 ps
against 595 at SS, partition pins up to 504.5 ps against 445). The trunk's 0.064 um rule also broke M6.W.3, and gates driving up
to 16 registers as ``ICGx3`` left 93.1 ps of clock slew at TT against 60.

The flow now routes the eight trunk, split and tap nets alone, globally and in detail, on M6 and M7 at 0.160 um (five times the
minimum width, a width that M6.W.3 and M6.W.4 allow) before any other net (``trunk_route.tcl``). It locks their cells, holds them as
special nets through the detailed route (``trunk_hold.tcl``) and releases them afterwards for extraction (``trunk_release.tcl``).
Balance and repair at global route run in a session of their own on the routed trunk (``trunk_retrim.tcl``). The tree build sizes
gates and leaf buffers to 70 ps at SS on the placement estimate, a limit derived in the clock plan from run 011's pin-by-pin
ratios of TT to the estimate.

What was found on the way, on copies of the partition's and the top's databases:

- The global router keeps a net that already has a detailed route and counts its wires; it does not count special wires.
- In the session that runs the global route, a net with a detailed route is estimated with no wire, so the stock repair there
  is skipped and runs in the re-trim session.
- The detailed router keeps special nets as they are. Routing the trunk alone with every other net special crashed at
  write-back until the stored access points were cleared.
- OpenRCX extracts only ordinary wires, so the trunk is released before the final report.
- With the trunk, centre, halves and taps on one row, the router put two wide wires where one fits and moved ``core_trunk`` to
  M4; the buffers now sit on rows 1.35 um apart.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - trial
   * - tree: insertion, skew (placement estimate)
     - 528.0, 66.0 ps (clock wires as M6)
     - 470.6, 76.3 ps
   * - tree: worst register clock slew at SS (estimate)
     - 143.4 ps, 2,419 pins over 75
     - 73.0 ps, none over 75
   * - global route: overflow
     - 0
     - 0 (2 extra iterations)
   * - global route: trunk wire on M6 and M7
     - ``core_trunk`` 0%, ``core_split`` 18%
     - 96.3 to 99.7% (``core_tap_3`` 84.4%)
   * - global route: insertion, skew at SS
     - 621.1, 80.9 ps
     - 499.9, 87.4 ps
   * - global route: partition pins, SRAM pins
     - 473.8 to 495.5, 560.3 to 594.2 ps
     - 365.8 to 370.5, 466.4 to 475.9 ps
   * - global route: worst clock slew at SS (estimate)
     - 139.7 ps
     - 79.3 ps (50 pins over 75)
   * - global route check: func setup, hold at SS / FF
     - (run 011 flow)
     - +8.8 ps, +17.8 / +9.9 ps; shift hold +14.4 / +10.0 ps
   * - hold buffers at global route, func / shift
     - 384 in shift
     - 19 / 6

The trunk-alone route took 23 to 30 min on three threads and up to 9.7 GB; the whole global route stage 54 min 40 s.

Scan stitch
-----------

The flow holds ``scan_mode``, ``scan_clk`` and the scan inputs constant, and repair leaves a net with a constant driver alone.
The top's stitch now gives each of these ports a ``BUFx4`` at the port and a line of buffers at most 80 um apart to its loads,
with every load on its nearest buffer, names them without a bus index (``scan_in_24_buffer_3``), and takes the two gates behind
``scan_mode`` and ``scan_clk`` to x4. On a trial to the tree from run 011's floorplan:

.. list-table::
   :header-rows: 1

   * - after the tree, SS estimate
     - run 011's tree
     - trial
   * - worst scan port net
     - 1,643 ps
     - 163 ps
   * - ``scan_mode`` / ``scan_clk`` nets
     - 1,134 / 1,059 ps
     - 147 / 163 ps
   * - scan ports meeting logic with no buffer
     - 13
     - 0
   * - hold buffers of shift repair
     - 207
     - 146
   * - scan shift simulation
     - pass
     - pass, 36 chains

The 12 top chains of run 011's routed top were traced: chains 24 to 34 lie wholly on the ``core_clk`` tree and chain 35 on
the ``cfg_clk`` tree, so no lockup latch is needed. The four reset synchronizer flops are left off the chains, since they have an
asynchronous reset and ASAP7 has no scan flop with one. The shift hold misses from the register block into the channels end on D
pins, which ``SDFHx1`` checks for hold in shift too; they follow from the two trees reaching the channels about 180 ps apart at FF.

Not run
-------

The detailed route of the whole top with the trunk held, its release, extraction, sign-off, the routed clock slew at TT and the
DRC of 0.160 um M6 and M7 wires. The post-route ECO does not yet hold the trunk around its own detailed route.
