Run 018: the ECO round with nets whose pins changed kept off the stale SPEF
=========================================================================

Run 016's routed top (``make top-final``, unchanged) repaired by one ECO round with the flow of commit 1fce809 (the round of run
017, plus: every session drops from sign-off's SPEF the nets whose set of pins changed since the routed top, and keeps their
placement estimate; clock leaf slew and leaf buffers count register pins only), then signed off with ``--record``. Threads:
twelve for the round, fourteen for sign-off.

ECO round
---------

.. code-block:: text

   clocks      entry (TT): setup +97.2 ps, hold -26.9 ps; u_cell_leaf_0_net: 4 of 15 sinks beyond a gap of 92.6 um,
               buffered at (201.6, 69.0); 2 size steps; 2 nets then off the SPEF
   func        entry: setup -18.6 ps (SS), hold -41.7 ps (FF); 33 size steps; exit: setup +1.0 ps (SS), hold +15.0 ps (FF)
   shift_fast  2,277 nets off the SPEF; entry: hold -14.3 ps (FF), 22 cells added; exit +15.0 ps
   shift_slow  2,321 nets off the SPEF; entry: hold +5.0 ps (SS), nothing added; exit +15.8 ps
   setup       2,321 nets off the SPEF; entry: setup -20.5 ps (SS), hold -16.2 ps (FF); exit: setup +20.6 ps (SS)
   route       2,626 nets to route again, 1 for a pin without access; keep-out: 245 obstructions, 28 more nets

The sessions after ``func`` see functional hold at FF 31 ps worse than ``func`` itself ended with (-16.2 against +15.0 ps; the
worst path ``u_regs.counter_clear[22]`` to ``u_status.counter_clear_q[22]``, +7.4 ps in run 017's sign-off): on a net that only
gained a hold buffer, the placement estimate stands for the whole net where the extracted network was right for most of it.
Those sessions repair only shift hold and setup, so the figure goes to the route as it is.

The route kept the trunk held and routed the DRT-1231 pin's net again from the round's pin file, so it ran once:

.. code-block:: text

   pass   violations
   0           5,152
   1           1,106
   2             998
   3              79
   4, 5           15
   6               0
   detailed route 44 min 42 s on twelve threads, peak 27.8 GB; global route before it, overflow 0

Wall times: extraction 4 min (started 04:58), the five repair sessions 15 min, the route 54 min, final views and GDS 13 min:
about 86 min for the round.

Sign-off
--------

``signoff run --only slack`` first, then the whole run with ``--record`` on fourteen threads (``make top-signoff``):

.. code-block:: text

   OPEN  slack        40 of 42 items passed
         fail hold/func/FF: -0.010052 ns (at least 0), u_regs.lane_offset[10]$_SDFFE_PN0P_/QN to
              u_channel1.u_deskew.offset[2]$_DFF_P_/D; 3 of 18642 endpoints miss, by 0.02617 ns in all
         fail hold/shift/FF: -0.003481 ns (at least 0), the same path; 3 of 18673 endpoints miss
   PASS  clocks, routing, drc (0 violations), lvs, ir (1.48% VDD), power (87.0 mW), levels, goals
   SIGNOFF OPEN rdp_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Worst path of each mode and corner (sign-off's timing tables):

.. code-block:: text

   func SS setup +19.1 ps  u_channel1.u_deskew.g_lane[0].u_check.target[3]$_SDFF_PN0_ -> u_channel1.u_deskew.quiet[4]$_SDFFE_PP1P_
   func SS hold +27.4 ps  rr1_ready -> u_channel1.u_return_port.rr_valid$_SDFFE_PN0P_
   func TT setup +142.4 ps  rr0_ready -> u_channel0.u_read_buffer.u_odd_sram.u_macro
   func TT hold +18.2 ps  u_regs.lane_offset[10]$_SDFFE_PN0P_ -> u_channel1.u_deskew.offset[2]$_DFF_P_
   func FF setup +191.6 ps  rr2_ready -> u_channel2.u_read_buffer.u_odd_sram.u_macro
   func FF hold -10.1 ps  u_regs.lane_offset[10]$_SDFFE_PN0P_ -> u_channel1.u_deskew.offset[2]$_DFF_P_
   shift SS setup +923.1 ps  cfg_rst_n -> u_cfg_reset_sync.first_stage$_DFF_PN0_
   shift SS hold +7.4 ps  rr1_ready -> u_channel1.u_return_port.rr_valid$_SDFFE_PN0P_
   shift TT setup +924.1 ps  lane_rst_n -> u_lane0
   shift TT hold +10.4 ps  rr1_ready -> u_channel1.u_return_port.rr_valid$_SDFFE_PN0P_
   shift FF setup +920.7 ps  lane_rst_n -> u_lane0
   shift FF hold -3.5 ps  u_regs.lane_offset[10]$_SDFFE_PN0P_ -> u_channel1.u_deskew.offset[2]$_DFF_P_

Setup gained 12.5 ps over run 017 (+19.1 ps); the worst path no longer starts at ``any_lane_in_reset``. The path that the
sessions after ``func`` read at -16.2 ps (``u_status.counter_clear_q[22]``) is not among sign-off's misses.

What is left
------------

The three offset registers of channel 1 still miss hold at FF, by 10.1 ps instead of 12.9. With the stale network gone, the
round's hold repair timed their new clock branch on the placement estimate and still read their clock about 25 ps earlier than
sign-off reads it on the routed branch. The estimate of a new 74 um clock branch, before it is routed, is what binds. The next
attempt is a second round on sign-off's extraction of this result, where the branch is routed and extracted and its pins no longer
change; it has not been run.

Own checks on this top: ``make top-clocks``: CLOCK REPORT PASSED; at SS top registers 443.9 to 528.9 ps, SRAM pins 486.3 to
492.8 ps, partition pins 396.9 to 413.1 ps (445 allowed), insertion 528.9 ps (595), skew 85.0 ps (100); at FF insertion 342.7
ps, skew 67.5 ps. ``make flat-timing``: FLAT TIMING FAIL, 2 misses, the same as sign-off's (-10.1 ps functional and -3.5 ps shift hold at FF). The scan shift simulation and the four-state check were not run on this top (run 017's pass).

Correction (run 019): the nets kept off the stale SPEF did not keep their placement estimate. ``read_spef`` replaces a scene's
parasitics wholesale, so after the read those nets had their pin capacitance and no wire: the new clock branch of the offset
registers read 0 ps of wire, and ``u_status.counter_clear_q[22]`` read -16.2 ps for the same reason. Commit c971030 estimates each
such net again after the read; run 019's record gives the figures.
