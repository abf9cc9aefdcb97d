Kangra-RDP integration notes
============================

``rdp_top`` is a hard macro of 417.312 x 127.980 um in ASAP7 that takes the eight byte lanes of the LPDDR5X PHY on its south edge
and returns read data on four 128-bit ports on its north edge, at a core clock of 1066 MHz. The eight lane partitions ``rdp_lane``
sit in a row along the south edge, each straight above its own PHY lane. The eight SRAMs of the read data buffers sit in a row
above them, two per channel, facing each other across the channel's logic column. The register block sits at the east end
beside the AXI4-Lite port, and ``core_clk`` enters at the northeast corner.

Signals route on M2 to M7 (M5 and below inside the partitions) and the power mesh covers the whole core on M8 and M9, so the block
leaves no layer free for routing over it.

The partition gives SIGNOFF PASS in both modes at every corner. The top passes every sign-off check but routing and drawing rules,
which find one M3 corner 20 nm from the clock trunk (run 031, the top after three post-route rounds), and the project's clock
report and flat timing read ``core_clk`` skew at 117.6 ps against 100 ps, so the block is not signed off (Known limits). Every
timing figure of sign-off and flat timing passes. Figures below are from run 031 unless a run is named; the generated tables
come from the databases named in them
(``build/rdp_top/results/asap7/rdp_top/eco3/6_final.odb`` is the top after its third post-route round) and are built again
from another database with ``make integration INTEGRATION_TOP_ODB=...``.

Outline and macros
------------------

The outline, the macros and the placement keep-outs below are read from the routed top by ``make integration-layout``. Macro
positions are lower-left corners after orientation.

.. include:: integration_outline.rst

The die is 53,407 um2. The core keeps 1.08 um to the die's north and south edges and 1.296 um to its east and west edges. The
partitions stand 5.4 um above the core's south edge, in a band that holds the wires from the PHY pins. They step 44.928 um, which
leaves channels of 9.637 um between them, and neighbouring channels' SRAMs are 9.950 um apart.

Every channel between two partitions, and between the SRAMs of two channels, is a placement keep-out, since a row there would be
shorter than a tap spacing and nothing needs buffering across it. Around every partition and SRAM the standard-cell rows stop
1.08 um short (``TOP_MACRO_HALO``). The core's M5 straps stop 1.08 um short of each partition's north and south edges, where its
pins are, and the SRAMs' own M5 grid has the same halo on all four sides.

Pins
----

Every signal pin is on the die's edge, on M5 on the north and south edges and on M4 on the east edge. Nothing enters from the west.
The PHY pins of lane ``N`` lie under partition ``N``, each straight below the partition pin that it drives, so a lane's ``dq``,
``dmi`` and ``lane_rclk`` pins interleave over the span given. Each channel's read-issue and read-return pins are centred over its
logic column at a pitch of 0.192 um. The register port is centred on the register block, with ``cfg_rst_n`` at its north end and
``cfg_clk`` in its middle, and ``lane_rst_n`` and the test pins follow south of it. The table is written by
``make integration-layout`` from the routed database. A row gathers the bits of one bus that lie on one edge and layer, with the
span of their centres along that edge (x on the north and south edges, y on the east edge).

.. include:: integration_pins.rst

Power grid and static IR drop
-----------------------------

The block has one supply, ``VDD`` and ``VSS`` (0.63 V at SS, 0.70 V at TT), and no power domains. Its power pins are the M9 straps
of the mesh. M8 runs horizontally and M9 vertically, both 2.0 um wide at 0.4 um spacing, with a strap of each net every 10 um. Below
the mesh the grid has M7, M6 and M5 straps every 5.4 um and M1 and M2 rails. A partition's power pins are its own M5 straps, which
the top's M6 straps join where they cross them. An SRAM's supply bars on M4 are joined by an M5 grid over it every 2.7 um.

The SoC feeds each rail through the M9 straps at points on a 50 um grid, VDD and VSS columns offset by 22.4 um. The IR limit of 3%
per rail is shared between the levels, because their drops add: 0.8% in the partition, which is fed over its M5 pins, and 2.2% in
the top. The drops below are the static sign-off figures on the workload's power at SS, with ideal supplies at the feed points, from
the partition's and the top's sign-off of run 031. The sum adds the worst point of each level, which lie in different
places, so it is an upper bound. The top's figure rests on the SRAMs' estimated power (see Estimates).

.. include:: integration_ir.rst

Power on the workload
---------------------

We split the power on the testbench's sustained workload (the run that measures 512 bits per core cycle) by group with
``make integration-power``. It loads the routed database of each level with sign-off's extraction and the activity that sign-off's
power check takes from that run, reads the functional SDC and runs ``report_power`` at SS and at TT, one corner a session on two
threads. The top sees each partition through a Liberty view without power, so the partitions' figure is eight times the partition's
own on its copy in the workload (``u_lane0``).

.. include:: integration_power.rst

These are not sign-off's figures. Sign-off gives 89.60 mW at SS (run 031), because its limits add 3 mW to each SRAM for the IR
drop, and the IR drop above is taken on that power. Our session also reads no activity on the outputs of the partitions' and SRAMs'
views and on the pins that they drive (the power engine keeps none behind a register arc of a macro), and those count as idle. For
the top's own cells it therefore gives 17.64 mW at SS, where sign-off's total less the SRAMs (48.03 mW) and the partitions
(23.65 mW) leaves 17.92 mW.

The SRAM share is an estimate. The kit's ``fakeram7_64x256`` Liberty has one typical corner, which gives the same 3.0 mW per macro
at both corners.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``core_clk``
     - north edge, northeast corner
     - 0.938 ns
     - SoC clock controller
   * - ``cfg_clk``
     - east edge, middle of the register port
     - 1.876 ns
     - divided 2:1 from ``core_clk``'s source
   * - ``lane_rclk0`` to ``lane_rclk7``
     - south edge, under partition ``N``
     - 0.938 ns
     - from the PHY, asynchronous to every other clock
   * - ``scan_clk``
     - east edge
     - 5.0 ns
     - shift only

``core_clk`` passes a scan mux beside its port and a buffered trunk to the die's centre line, from which a balanced split feeds
one tap per channel. Each tap drives its two partitions' ``core_clk`` pins, its SRAM pair and its channel's registers, so the east
partitions are not clocked ahead of the west ones. The routed arrivals from the port (``make top-clocks``, run 031) are:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS mean (ps)
     - SS range (ps)
     - FF mean (ps)
     - FF range (ps)
   * - ``core_clk``, top registers (8,244)
     - 486.6
     - 442.6 to 560.3
     - 307.5
     - 280.8 to 361.1
   * - ``core_clk``, SRAM clock pins (8)
     - 499.0
     - 494.8 to 502.5
     - 307.4
     - 304.8 to 309.8
   * - ``core_clk``, partition pins (8)
     - 414.5
     - 410.5 to 422.6
     - 264.5
     - 261.9 to 271.2
   * - ``core_clk``, partition registers
     -
     - 496.5 to 520.1
     -
     - 314.4 to 331.2
   * - ``cfg_clk``, top registers
     - 438.7
     - 409.6 to 464.7
     - 260.6
     - 236.5 to 280.4

The read-issue, read-return and register port budgets count from the mean arrival of their clock at the block's registers, as
sign-off measures it on its own extraction, so the SoC balances its own registers on these ports against that mean: 451.8 ps at SS
and 286.3 ps at FF for ``core_clk``, 411.5 ps and 244.6 ps for ``cfg_clk`` (sign-off's clocks check, run 031). The clock report's
means over the top's registers in the table read 34.8 ps and 21.2 ps later for ``core_clk`` and 27.2 ps and 16.0 ps later for
``cfg_clk``; that difference is not reconciled, and sign-off's figures are the ones its port budgets use. The insertion is
560.3 ps against 595 ps. The skew over the top, the SRAMs and the partitions is 117.6 ps against 100 ps at SS: the seven
registers of ``u_channel2.u_read_buffer.g_slot[9]`` are clocked through a leaf buffer added after the route, at 555.4 to
560.3 ps, and the earliest top register at 442.6 ps (Known limits). These are registers inside the block; the port budgets are
unaffected.

``cfg_clk`` must reach its port with its rising edges aligned with every second rising edge of ``core_clk`` at its port, since the
two are timed as synchronous clocks. At the ports its rising edge may come up to 11.5 ps before and 91.7 ps after the matching
``core_clk`` edge at FF, and 19.2 ps before and 151.1 ps after at SS (flat timing of run 031): the worst ``cfg_clk``-to-``core_clk``
hold and ``core_clk``-to-``cfg_clk`` setup slacks bound how early it may come, and the worst ``cfg_clk``-to-``core_clk`` setup and
``core_clk``-to-``cfg_clk`` hold slacks how late. These paths lie inside the block, where the SoC's timing does not see them.
Its tree was delayed at clock tree synthesis to match ``core_clk``'s mean arrival at the registers that exchange data with it, and
trimmed again on the routed trunk. In shift both trees run from ``scan_clk``, and a
delay on the scan input of one clock mux keeps the two trees as far apart at FF as in functional use.

Each ``lane_rclkN`` runs straight from its pin to the partition above it (9.3 ps at SS) and is muxed with ``scan_clk`` inside. The
PHY inputs of lane ``N`` are timed against the ``lane_rclkN`` edge at the port that launches them, with an input delay of at most
375 ps and at least 0 ps. Flat timing of run 031 gives at most 271.9 ps of insertion and 53.9 ps of skew at SS from the port, with
the capture registers 44.3 ps ahead of the rest of the tree. ``lane_rclk`` is divided from the read strobe and may stop, and the PHY
must give these rising edges:

- at least 2 edges after the edge that samples the last handover with ``phyN_valid`` high, before the clock stops;
- at least 4 edges with ``phyN_valid`` low after ``lane_rst_n`` rises, before the first valid handover.

The clock may stop at any other time, during any reset too. A core or cfg reset needs no lane edge.

Resets
------

Every reset is active low and asynchronous, and each is released inside the block through a two-flop synchronizer in its own
clock, so the SoC needs no timing on its release. ``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously. ``lane_rst_n`` is
asserted asynchronously on the lane side of each partition and reaches ``core_clk`` as a level through a two-flop synchronizer for
the channels. On the core side only the read side's pointer reset state in each partition is asserted asynchronously.
``scan_mode`` holds every synchronizer's output inactive. ``Q`` below is the quiet period of *Kangra-RDP interface*, Errors and drain.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - synchronized in
     - effect on traffic in flight
   * - ``core_rst_n``
     - north, beside ``core_clk``
     - ``core_clk``, once at the top, then one register stage to every core-domain register, in five copies (one for each channel
       with its two partitions, one for the status counters)
     - reads in flight are dropped with no return, and ``riC_ready`` stays low for ``Q`` cycles after release
   * - ``lane_rst_n``
     - east
     - ``lane_rclk`` in each partition, and ``core_clk`` as a level in each partition
     - ``riC_ready`` is low on every channel from the fourth ``core_clk`` edge after ``lane_rst_n`` falls (the third when a lane
       clock's first edge after the fall comes before the first ``core_clk`` edge) until ``Q`` cycles after the lanes leave reset,
       and every scheduled half returns with ``rrC_err``
   * - ``cfg_rst_n``
     - east, north end of the register port
     - ``cfg_clk``
     - the register port and the channel enables reset, reads in flight finish, and ``riC_ready`` stays low until software enables
       the channel again

The core reset leaves its synchronizer through five copies of one register stage, each placed among its loads and each driving
them through a buffer tree of its own, so that no register fans out across the die. All five take the synchronizer's output at
the same edge, so every core register leaves reset in the same cycle. The copies in the routed top, with the cells that their
trees reach (the synchronous resets' gates in front of the registers) and the partitions whose core reset pin they drive, are
written by ``make integration-layout``:

.. include:: integration_reset.rst

*Kangra-RDP interface*, Resets, gives the full behaviour and the first access after each reset.

Scan
----

The block has 36 chains, shifted on ``scan_clk`` at 200 MHz. ``scan_mode`` high selects ``scan_clk`` at every clock mux, in the top
and in each partition, and ``scan_en`` high selects the scan input of every scan flop. Both are held low in functional use, as are
``scan_clk`` and ``scan_in``. Every chain stays on one clock tree, so it needs no lockup latch. A chain with an odd number of flops
shifts out inverted. The lengths are those of the scan shift simulation of the routed top (``make scan-check``, run 031).

.. list-table::
   :header-rows: 1

   * - chains
     - runs through
     - tree
     - flops per chain
     - inverting
   * - ``3N`` and ``3N+1`` (N = 0 to 7)
     - partition ``N``
     - ``lane_rclkN``
     - 956
     - no
   * - ``3N+2``
     - partition ``N``
     - ``core_clk``
     - 471
     - yes
   * - 24 to 34
     - top
     - ``core_clk``
     - 750 (27, 31 and 34) and 749
     - the chains of 749
   * - 35
     - top
     - ``cfg_clk``
     - 239
     - yes

The 27,545 scan flops load in 956 shift cycles, 4.78 us at 200 MHz. Only shift is timed in test mode, and capture with
``scan_mode`` high and ``scan_en`` low has no mode of its own.

Constraints
-----------

Each level has one SDC for each mode, ``func`` and ``shift``. They define the clocks at the ports, hold the test ports by case
analysis, and give every port its budget:

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``phyN_*``
     - 375 ps in, against ``lane_rclkN`` at the port, minimum 0
     - the same against ``scan_lane_clk``
   * - ``riC_*``, ``rrC_*``
     - 470 ps in (``rrC_ready`` 600 ps), 515 ps out, against ``core_clk``'s mean arrival
     - the same against ``scan_clk``
   * - ``axi_*``
     - 845 ps in and out, against ``cfg_clk``'s mean arrival
     - the same against ``scan_clk``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - held at 0 (``scan_out`` bounded to 938 ps)
     - 2.0 ns in and out against ``scan_clk``'s mean arrival, or ``scan_lane_clk``'s for the lane chains
   * - resets
     - 938 ps from the port, no hold
     - the same

Every clock has 28 ps of setup and 8 ps of hold uncertainty. Cells are derated by 5% early and late, the SRAM by 10%. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs load 8 fF. In ``shift`` every tree runs on ``scan_clk``, which is also defined on the
``core_clk`` and ``cfg_clk`` ports. The lane ports carry a clock of their own, ``scan_lane_clk``, with the same waveform, for the
partitions' functional views, which time their lane chains against their ``lane_rclk`` pins; the tree and global-route stages
read those views in shift. On the partitions' shift views, as sign-off, flat timing and the post-route ECO read them,
``constraints/rdp_shift_lane_ports.sdc`` follows the shift SDC and counts the PHY inputs and the lane chains' scan ports from
``scan_clk`` with the same budgets. The top's shift SDC in the views (``rdp_top_shift.sdc``) is the two files together.

An SDC is read after the netlist, the Liberty of the corner and the parasitics. It sets propagated clocks when the Tcl variable
``::clock_tree_built`` is 1 before it is read. It takes its port budgets from the mean clock arrival at the registers of the loaded
layout, with ``at_mean_arrival`` from the sign-off command's ``sdc.tcl`` (``/opt/signoff/sdc.tcl``), which works in OpenROAD and
OpenSTA. The budgets therefore follow the database that is timed. A tool without that helper needs each ``at_mean_arrival`` replaced
by the clock and latency that it gives on the routed database. The flat SDCs, one per mode, time both netlists as one design, with
each partition's own crossing bounds under its instance name (``make flat-timing``). Every exception has its reason in the SDC.

Views
-----

``make views`` writes the hand-off views of each level into ``build/views/rdp_top/`` and ``build/views/rdp_lane/``:

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``LEVEL.gds``, the top's with the partitions merged in, the SRAMs left as the kit's empty stubs
   * - abstract
     - ``LEVEL.lef``
   * - netlist
     - ``LEVEL.v``
   * - timing
     - ``LEVEL_CORNER_MODE.lib`` for the corners ``slow``, ``typical`` and ``fast`` and the modes ``func`` and ``shift``
   * - parasitics
     - ``LEVEL_CORNER.spef``
   * - constraints
     - ``LEVEL_MODE.sdc``

The top's views are written from the routed top of the last ECO round.

Gray pointer crossings
----------------------

Every Gray pointer bit must reach its first synchronizer flop within 750 ps of its launch register, and the bits of one pointer must
arrive within 300 ps of each other, in all eight lanes at SS and FF. Flat timing of the routed hierarchy (``make flat-timing``, run
031) times every lane in place. The lanes read alike because each partition is the same layout and the pointer paths lie inside it.
The partition timed alone (``make lane-gray``, run 031) gives at FF a worst bit of 72.1 ps and a write pointer spread of 20.3 ps,
where flat timing reads 72.1 and 19.7 ps.

.. include:: integration_gray.rst

Estimates
---------

The SRAM has a typical Liberty only, with no slow or fast corner, so every figure that rests on it is an estimate:

- the SRAMs' share of the power split and the total of both corners, and sign-off's power, which adds 3 mW per SRAM to it;
- the top's static IR drop, which that power drives, and the sums of both levels;
- every SRAM timing arc at SS and FF. Those arcs carry a 10% derate, and the flow keeps the kit's usual spread from TT to SS
  (about x1.5) and to FF (about x0.73) in hand on them.

Known limits
------------

- The top's routed database has one M3 corner 20 nm from the clock trunk net ``core_tap_3`` (rule M3.S.6, run 031), and its
  ``core_clk`` skew over the top, the SRAMs and the partitions is 117.6 ps against 100 ps at SS. Its setup margin is +11.8 ps at
  SS and its hold margins +8.5 ps functional and in shift at FF; flat timing reads setup at +5.0 ps and hold at +8.5 ps.
- The top's Liberty views are written with one corner loaded per session, from sign-off's parasitics; they time the block's
  ports as seen at its pins and leave out paths inside it, as any abstract does.
- An extra burst inside a gap-free stream is found only at the next gap, and an overflow while the channel flushes is not counted.
- After a lane reset with a stopped ``lane_rclk``, the write side's synchronized read pointer can be stale for about six lane edges.
  The channel is in its quiet period then and drops lane data anyway.
- A lane whose counting cycle moves by one between bursts can leave a one-cycle gap at the return port. With a fixed lane phase
  there is none.

*Kangra-RDP specification*, Known limits, gives the reasons for the last three.
