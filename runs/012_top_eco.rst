Run 012: post-route ECO of the top
==================================

``make top-eco NUM_CORES=8 TOP_LANE_VIEW_STAGE=routed`` (eight threads) on run 011's routed top, with the ECO of commits
b404baa to d3ceb18 (``flow/rdp_top/eco.tcl``; the route session changed between its four routes, as below). The aim was the misses of run 011 that a change of the routed database can mend:
slack, slew, port buffers, register clock slew and M6.W.3. The clock insertion, the partition pins and the trunk's layers need a
new tree and route, and were not in its scope.

Parasitics
----------

OpenROAD's own extraction (OpenRCX with the platform's rules) of run 011's routed top read func setup at SS +79.0 ps and hold
-47.7 ps, where sign-off reads -14.2 ps and -3.8 ps. With the SPEF that sign-off extracts (``signoff run --only parasitics``,
4 min 48 s), the same OpenROAD session reads -14.24 ps and -3.76 ps, sign-off's figures to the hundredth. The ECO therefore
times on sign-off's extraction, with the flow's placement estimate only on the nets it changes.

Shift mode is timed one corner a session. The scan ports' input delays count from the register nearest the mean clock arrival
at every loaded corner (``at_mean_arrival``), so a session with SS and FF picks another register than sign-off, which loads one
corner: with both loaded, OpenROAD read shift hold -5.9 ps where sign-off read -48.2 ps at FF.

Sessions
--------

.. code-block:: text

   func        entry: setup -14.2 ps (SS), hold -3.8 ps (FF)
               8 port buffers (scan_clk and seven lane chain inputs)
               440 size steps on clock gates and leaf buffers over 75 ps at SS; one gate left at 75.2 ps
               after them: hold -10.7 ps (FF), the gated registers now clocked earlier
               repair_design: 8 buffers on 6 nets; setup: 6 buffers, 7 cells resized; hold: 152 buffers
               exit: setup +7.0 ps (SS), hold +10.0 ps (FF)
   shift_fast  entry: hold -78.2 ps; repair_design: 15 buffers on 6 nets; hold: 132 buffers; exit +10.0 ps
   shift_slow  entry: hold -104.2 ps (u_lane2/scan_in[1]); one cell resized; exit +12.7 ps
   setup       entry: setup -32.2 ps (SS), the shift hold buffers on shared paths; 3 buffers, 10 cells resized
               exit: setup +5.9 ps (SS), hold +20.7 ps (SS) and +8.5 ps (FF)
   route       1,419 nets to route again, 76 of them under the trunk's rule

Detailed route
--------------

The first route of the changed nets kept the routed top's access points for every unchanged cell:

.. code-block:: text

   pass   violations   elapsed
   0           4,897   30 min 11 s
   1             481   33 min 04 s
   2           stopped after 1 min 53 s:
   [ERROR DRT-1231] Pin u_channel2.u_read_buffer.g_slot\[53\].stored_tag\[7\]$_DFF_P_/D does not have access point

The net of that pin (``net6147``) was not among the changed nets; its pins and places are those of run 011, and the database
holds an access point for the pin. The router rips it up in pass 2 and finds no access point for it in its own data.

A second route, with a ``pin_access`` of the whole block first (e671221), found access again for the same 4,895 pins of
641 cell patterns, and stopped at the same pin after the same 4,897 and 481 violations: the router's result does not depend
on that call.

A third route cleared every pin's preferred access point first (406a806). The router found access again for the same 4,895
pins in the same 28,209 groups, so it was stopped in its second pass. Then the cause showed in a trial on the routed top's
global route database: ``global_route -start_incremental`` and ``-end_incremental`` in a session of their own reroute no net
(``GRT-0009 rerouting 0 nets``), since the router takes the current pins as its start and sees no edit. The ECO's changed
nets had therefore kept their old guides, or none, in all three routes. From d3ceb18 the route session removes the wires and
guides of the 1,419 changed nets and hands them to the global router as its list of nets to route
(``grt::add_net_to_route``), beside the kept guides of every other net:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 1419
   Total          3825531         74439            1.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 49821 um

That route's detailed passes (eight threads):

.. code-block:: text

   pass   violations   elapsed
   0           8,529   29 min 49 s
   1             561   28 min 46 s
   2             460    7 min 26 s

Pass 2 passed the point where both stale-guide routes had stopped, without DRT-1231. Pass 0 left more violations than the
stale-guide routes had (4,897): the global router saw only the demand of the 1,419 nets it routed, not the routed wires of the
others, so their guides run through full regions, and the count falls more slowly than in run 011 (2,530, 138, 27, 0 from the
third pass on). The session ended with this route in its fourth pass, unfinished; no database of this run is extracted or signed off, and every signed figure stays run 011's. Next: route the
changed nets with the other nets' usage counted (a global route of every net, keeping the unchanged ones' wires), or remove every
signal wire and route the whole top again from guides, which took 1 h 44 min in run 011 and never met DRT-1231.

Not run on this database: extraction, sign-off, the clock report, flat timing, the scan check and the picture.
