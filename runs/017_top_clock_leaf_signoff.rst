Run 017: the ECO round with a TT clock session and a trunk keep-out, on run 016's routed top
==========================================================================================

Run 016's routed top (``make top-final``, unchanged) repaired again by one ECO round with the flow of commits 2513391 and
817b9e0, then signed off with ``--record``. The round aimed at run 016's two open rows: register clock slew at TT on four pins
and one corner-spacing marker on M4 beside the trunk. Threads: twelve for the round, ten for sign-off.

Causes found on run 016
-----------------------

- Clock slew. The four pins (``u_channel1.u_deskew.offset[0,1,2,7]``) read 63.1 ps at TT and 68.0 ps at SS on sign-off's
  extraction, a ratio of 0.93, where the ECO's SS limit of 75 ps assumed run 011's 0.70. Their leaf buffer
  (``u_settings_gate.u_cell_leaf_0``, ``BUFx24``) stood among eleven other registers and drove these four 92.6 um away over a
  114 um net, whose slew is the wire's and changes little with the corner.
- Corner spacing. The marker lay between ``net5825``'s M4 wire and ``core_tap_1``'s via stack down to its tap buffer, in the flow's
  own detailed route (the same shapes are in the base database), where the trunk is held as special wires; the router's own
  report had no marker there.

Changes (commit 2513391)
------------------------

- A ``clocks`` session before ``func``, at TT alone (the corner of sign-off's limit), holds every leaf to 56 ps. A leaf whose
  registers lie in two groups more than 20 um apart gets a buffer for the far group at its centre.
- The route session covers each trunk shape on M4 and M5 with an obstruction 0.072 um wider on every side, routes every other net
  with a wire inside one again (28 nets, ``net5825`` among them), and removes the obstructions after the route.

ECO round
---------

.. code-block:: text

   clocks      entry (TT): setup +97.2 ps, hold -26.9 ps (the routed top before repair)
               u_cell_leaf_0_net: 4 of 15 sinks beyond a gap of 92.6 um, buffered at (201.6, 69.0); 2 size steps;
               the other 11 sinks read 56.5 ps at TT
   func        entry: setup -18.6 ps (SS), hold -41.7 ps (FF); 33 size steps; exit: setup +18.6 ps, hold +15.0 ps (FF)
   shift_fast  entry: hold +4.2 ps (FF), 23 cells added; exit +15.0 ps
   shift_slow  entry: hold +20.3 ps (SS), nothing added
   setup       entry: setup -19.7 ps (SS); exit +20.2 ps (SS), hold +8.7 ps (FF)
   route       2,707 nets to route again, 1 for a pin without access; keep-out: 245 obstructions, 28 more nets

The route's first attempt stopped in its third pass (DRT-1231) on ``u_channel0.u_read_buffer.even_error[56]``'s scan input, a
pin of an unchanged net about 3 um from a trunk descent. With that pin in ``flow/rdp_top/eco_reroute_pins.txt`` (commit 817b9e0)
the route session ran again alone on the round's setup database (only the route session reads that file):

.. code-block:: text

   pass   violations
   0           5,366
   1           1,085
   2             992
   3              83
   4, 5           15
   6               0
   detailed route 48 min 55 s on twelve threads, peak 28.2 GB; global route before it, overflow 0
   Trunk: core_tap_3        159.3 um routed,  82.5% on M6 and M7   (the other seven 98.1 to 99.7%, as before)

Wall times: extraction 4 min, the five repair sessions 15 min, the first route 55 min (stopped), the second 59 min, final
views and GDS 12 min.

Sign-off
--------

``make top-signoff TOP_SIGNOFF_ARGS=--record`` (ten threads, beside the clock report, flat timing, the scan simulation and the
start of the views):

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.012945 ns (at least 0), u_regs.lane_offset[10]$_SDFFE_PN0P_/QN to
              u_channel1.u_deskew.offset[2]$_DFF_P_/D; 4 of 18642 endpoints miss, by 0.03622 ns in all
         fail hold/shift/FF: -0.00636 ns (at least 0), the same path; 3 of 18673 endpoints miss
   PASS  clocks       13 of 13 items passed
         slew/func/TT pass 55.307 ps (at most 60), u_channel1.u_read_buffer.g_slot[60].stored_tag[2]$_DFF_P_/CLK
   PASS  routing      6 of 6 items passed
   PASS  drc          ran 258 rules, 0 violations
   SIGNOFF FAIL rdp_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 016
     - run 017
   * - setup, func, SS
     - +0.7 ps
     - +6.6 ps
   * - hold, worst of both modes and three corners
     - +5.1 ps
     - -12.9 ps (func, FF), 4 endpoints; -6.4 ps (shift, FF), 3 endpoints
   * - register clock slew at TT
     - 63.1 ps, 4 pins over
     - 55.3 ps, none over
   * - routing rules
     - 1 marker of M4 corner spacing
     - met
   * - drawing rules, LVS
     - met
     - met
   * - static IR drop, top (with the partition)
     - 1.48% VDD, 1.21% VSS (1.69%, 1.43%)
     - 1.48% VDD, 1.21% VSS (1.69%, 1.43%)
   * - power, cell area, wire
     - 87.1 mW, 6,208.2 um2, 454,705 um
     - 87.0 mW, 6,207.7 um2, 454,756 um

Worst path of each mode and corner (sign-off's timing tables):

.. code-block:: text

   func SS setup +6.6 ps  any_lane_in_reset$_DFF_P_ -> u_channel0.u_deskew.u_settings_gate.u_cell
   func SS hold +29.1 ps  rr1_ready -> u_channel1.u_return_port.rr_valid$_SDFFE_PN0P_
   func TT setup +146.5 ps  rr2_ready -> u_channel2.u_read_buffer.u_odd_sram.u_macro
   func TT hold +15.0 ps  u_regs.lane_offset[10]$_SDFFE_PN0P_ -> u_channel1.u_deskew.offset[2]$_DFF_P_
   func FF setup +193.5 ps  rr2_ready -> u_channel2.u_read_buffer.u_odd_sram.u_macro
   func FF hold -12.9 ps  u_regs.lane_offset[10]$_SDFFE_PN0P_ -> u_channel1.u_deskew.offset[2]$_DFF_P_
   shift SS setup +923.1 ps  cfg_rst_n -> u_cfg_reset_sync.first_stage$_DFF_PN0_
   shift SS hold +7.1 ps  rr1_ready -> u_channel1.u_return_port.rr_valid$_SDFFE_PN0P_
   shift TT setup +924.1 ps  lane_rst_n -> u_lane0
   shift TT hold +6.9 ps  rr1_ready -> u_channel1.u_return_port.rr_valid$_SDFFE_PN0P_
   shift FF setup +920.7 ps  lane_rst_n -> u_lane0
   shift FF hold -6.4 ps  u_regs.lane_offset[10]$_SDFFE_PN0P_ -> u_channel1.u_deskew.offset[2]$_DFF_P_

Own checks
----------

- ``make top-clocks``: CLOCK REPORT PASSED. At SS: top registers 444.0 to 532.5 ps, SRAM pins 486.4 to 492.6 ps, partition pins
  396.7 to 413.0 ps (445 allowed), partition registers 485.8 to 513.4 ps, insertion 532.5 ps (595), skew 88.5 ps (100). At FF:
  insertion 344.5 ps, skew 69.5 ps. ``make top-clocks-fails`` saw the report fail on a skew limit of 10 ps.
- ``make flat-timing``: FLAT TIMING FAIL, 2 misses, the same as sign-off's: functional hold -12.9 ps and shift hold -6.4 ps at
  FF.
- ``make scan-check``: SCAN PASS, the partition's 3 chains and the top's 36.
- ``make xcheck``: pass at both levels.

Diagnosis of the hold miss
--------------------------

The four failing endpoints are the four registers that the clocks session moved onto the new leaf buffer. Its input hangs on the
old leaf net 74 um from the driver. Every later session of the round read that net from sign-off's SPEF of the routed top, whose
RC network still ended at the four registers' clock pins and not at the new buffer's input (the sessions' logs warn with STA-1651
on those four pins), so the 74 um of wire counted no delay at all. Hold repair therefore saw the four registers' clock about 28
ps earlier than it arrives, and stopped short. A second round was started on this result and stopped: its sessions read the same
kind of stale network (the leaf net's load changed again), and its clocks session put a buffer in front of the new buffer alone,
because the worst-sink figure counted a buffer's input as a sink.

Commit 677042d drops every net whose pins changed since the routed top from the SPEF that a session reads, so that such nets keep
the placement estimate, and counts register clock pins only, as sign-off's limit does, for leaf slew and leaf buffers. The round
with it is the next run.
