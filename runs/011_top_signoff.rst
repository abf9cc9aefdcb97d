Run 011: top routed to GDS and signed off in full, OPEN
=======================================================

``make top-final top-signoff TOP_LANE_VIEW_STAGE=routed`` (eight threads) of ``rdp_top`` on the routed partition's views,
rebuilt from the floorplan for the strap halo of run 010 (commit 3e1488c), with the top SDCs' ``lane_rst_n`` exceptions
counted from the port (26ce82b). Then ``make top-clocks``, ``scan-check``, ``flat-timing`` and their failure cases. This is
the first routed database, GDS and full ``signoff run`` of the top.

Placement and tree
------------------

Both are the same as in run 008 (placed func setup -9.6 ps at SS, 207 shift hold buffers after the tree): the halo changes
no cell position.

Global route
------------

No overflow. The first check failed:

.. code-block:: text

   Global route overflow: 0
   core_trunk            222.0 um,   0% on M6 and M7
   core_split            217.9 um,  18% on M6 and M7
   func slow: setup WNS -67.5 ps, hold WNS 14.4 ps
   GLOBAL ROUTE CHECK FAILED in func mode

The worst path ran from the register block's ``channel_enable[1]`` (``cfg_clk``) to channel 1's settings clock gate
(``core_clk``) through four hold buffers (166 ps) that the repair in shift mode had put there; shift hold repair took 384
buffers on 237 endpoints, where run 010 took 128 on 119. Hold repair in shift mode sees no functional setup. Fix (889a84b):
after both hold repairs, functional setup is repaired on the sign-off constraints by sizing and new buffers only, so that no
hold buffer is removed. The check then passed in both modes:

.. code-block:: text

   [INFO RSZ-0051] Resized 44 instances: 16 up, 0 up match, 0 down, 28 VT
   func slow: setup WNS 6.1 ps, hold WNS 14.4 ps
   func fast: setup WNS 167.0 ps, hold WNS 10.0 ps
   shift slow: setup WNS 820.6 ps, hold WNS 10.5 ps
   shift fast: setup WNS 847.7 ps, hold WNS 9.7 ps

The trunk lost M6 and M7: run 010's global route put 87% of it there, this one none, after a change far from it. A trial on
this run's tree that kept only the 19 clock nets above the taps on M6 and M7 (timing disabled below the taps) did not clear
the overflow in 30 extra iterations, and the router dropped the wide rule on ``core_split_east``. The clock plan's layers for
the trunk, split and taps are therefore not met (``clock_trunk_layers`` in signoff/pending).

Detailed route
--------------

With the strap halo the route converged to no violation in six passes, 1 h 44 min in all (run 010 stuck at 60):

.. code-block:: text

   pass   violations   elapsed
   0          19,184   34 min 59 s
   1           3,409   34 min 26 s
   2           2,530   18 min 28 s
   3             138    8 min 14 s
   4              27    1 min 19 s
   5               0    0 min 29 s

Sign-off
--------

The first full run (on ``6_final`` as routed) stopped in power and IR drop, which could not read the extracted parasitics:

.. code-block:: text

   power  error  run  the parasitics do not fit the layout (instance scan_out_buffer\[34\]:A not found)
   parasitics  fail SS  48 of 44623 loaded nets have no or partial parasitics (unrouted or open?): _01281_, net7935, ...

The scan stitch names each scan port's buffer after the port's bit (``scan_in_buffer[35]``), which reads back from the SPEF as
a bit of a bus. Fix (3d05425): the final stage renames every instance whose name ends in an index (24 buffers) before the
database, DEF, netlist and SPEF are written; the source of the names is the stitch script, to be mended at the next rebuild.
The same run also failed structure and crossings on facts that the interface states and the configuration did not yet say
(cfg_clk's fixed phase to core_clk, unused AXI address bits, constant response bits, unsampled lane scan outputs; 1e14e28).

The second full run, on the renamed final views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
       routing, lvs, corners, parasitics, constrained, sdc, exceptions, power, ir
     - pass
   * - slack
     - setup func SS -14.2 ps (7 endpoints); hold func FF -3.8 ps (7); hold shift -82.5 ps SS, -58.7 ps TT, -48.2 ps FF
       (240 endpoints)
   * - electrical
     - slew: 22 pins over 320 ps at SS, worst 1.036 ns on a scan chain's input wire, 0.54 ns on ``scan_mode``'s net;
       8 ports meet logic with no buffer
   * - clocks
     - clock slew at TT 93.1 ps against 60 ps, 1,277 of 7,761 register clock pins
   * - drc
     - M6.W.3, 8 markers: the trunk's double-width rule (0.064 um, twice M6's minimum) on vertical M6 jogs

Power on the workload at SS is 86.98 mW, of which 71.64 mW is the macros': the SRAMs' typical-only Liberty (24.1 mW, an estimate), the 3 mW per SRAM that the limits add (24 mW) and the eight partitions (23.5 mW). Static IR drop with the package's feed
points is 1.51% on VDD (9.53 mV, at ``core_lane_buffer_0``) and 1.66% on VSS, within 2.2%.

Every miss stands in signoff/pending with its figure. A third full run with those rows in place, recorded into
runs/signoff.csv (``TOP_SIGNOFF_ARGS=--record``), gave the same figures:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed, 264 s
   OPEN  slack        37 of 42 items passed, 268 s
   OPEN  clocks       11 of 13 items passed, 1382 s
   OPEN  drc          3 of 4 items passed, 2641 s
   SIGNOFF OPEN rdp_top (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, faults, record

Diagnosis of the timing and clock misses. With the trunk and split on M4, ``core_clk`` reaches its registers about 90 ps later
than the tree was balanced for (run 008: 528 ps on M6 estimates; routed: 615.6 ps), while ``cfg_clk``'s fixed delay and the
scan inputs' budgets did not move. The register block's paths into the channels and the scan inputs into the channels' chains
carry the difference:

.. code-block:: text

   Startpoint: u_regs.set_point_latency[21]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_channel2.u_deskew.latency[21]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk)
      0.3178 ^ u_regs.set_point_latency[21]$_SDFFE_PN0P_/CLK      (cfg tree, FF)
      0.1206    core_split_buffer/Y                                 (one split stage on M4)
      0.4958 ^ u_channel2.u_deskew.latency[21]$_DFF_P_/CLK        (core tree, FF)
   slack -0.0289 (shift, FF)

Own checks on the routed top
----------------------------

- ``make top-clocks``: ``core_clk`` insertion 615.6 ps at SS (limit 595), partition pins 465.2 to 504.5 ps (limit 445), skew
  83.0 ps (limit 100); at FF 418.8 ps and 69.3 ps. ``lane_rclk`` reaches the partitions' registers in 195 to 262 ps at SS.
  Fails, as listed.
- ``make scan-check``: 36 chains, 26,805 of 26,805 scan flops, shift through every chain passes; the partition's 3 chains pass.
- ``make flat-timing`` (both netlists, the partition's SPEF under each of its eight instances, both modes at SS and FF):
  setup -23.3 ps (func, SS, 13 endpoints), hold -3.8 ps (func, FF), -72.1 and -77.4 ps (shift, SS and FF), the clock figures
  above; every Gray pointer bit 90.8 to 123.1 ps at SS and 46.4 to 65.3 ps at FF, each pointer's spread 29.9 to 32.3 ps at
  SS and 17.4 to 18.8 ps at FF, within 750 and 300 ps in all eight lanes; SLVT 10.6% at the top and 8.0% in the partition;
  no unannotated or partly annotated driver. The flat SDC and the Gray measurement were mended in this
  run (0477659, 9f4f56e).

Picture: the routed top, SRAMs (green) above the eight partitions (pink).

.. image:: 011_top.png
