Run 031: post-route rounds that read the port budgets as sign-off does
=====================================================================

Run 030's top missed sign-off on two items that its second post-route round had accepted on its own reading: setup at SS on
the ``rrC_ready`` paths (-13.8 ps in sign-off, +13.2 ps in the round) and the slew of one register clock pin at TT (61.8 ps,
held to 56 ps in the round). This run finds both causes on run 030's databases, mends the flow, and lays the top out again
from run 030's routed database with three post-route rounds (the partition and the top up to its detailed route are unchanged,
their stamps matched).

Causes, on run 030's routed top
-------------------------------

Each port budget counts from the register nearest the clock's mean arrival (``at_mean_arrival`` in the SDC), and the SDC picks
that register on whatever parasitics are loaded when it is read. Sign-off reads it after its extraction; the round's sessions
read it first. A probe (``openroad``, slow corner alone, run 030's final top and sign-off's SS extraction) read the same SDC in
both orders:

.. code-block:: text

   SDC before any parasitics   reference u_status.counter_clear_q[16]                        rrC_ready worst  -1.1 ps
   SDC after the extraction    reference u_channel1.u_read_buffer.g_slot[32].stored_tag[6]   rrC_ready worst -13.8 ps
   sign-off, setup/func/SS     reference u_channel1.u_read_buffer.g_slot[32].stored_tag[6]   rrC_ready worst -13.8 ps

So the round's reading was 12.7 ps better than sign-off's on the same layout, and the rest of the 27 ps (14.3 ps) came from
the route that followed the round's last reading.

The clock pin at 61.8 ps (``u_channel1.u_read_buffer.g_slot[49].stored_tag[6]``) sits on its gate's net, nine registers of
which eight lie within 22 um of the gate and one, ``stored_order``, 62 um away. The round's clock session had given that far
register a buffer of its own at the register, so the gate's net still ran the 62 um, now into the buffer's larger input, and the
register ``stored_tag[6]`` on that wire read 37.4 ps on the session's estimate and 61.8 ps on sign-off's extraction of the
routed result. The same session found the new buffer's net by a name that ``insert_buffer`` ignores for a single load, so it
judged the gate's net twice and never the buffer's.

The mend (commits c9809c5 and 6bfd2bc)
--------------------------------------

- Each session that times loads sign-off's extraction, reads the SDC, and loads the extraction again, so its port budgets count
  from sign-off's reference register at its corner. The log names the register
  (``ECO func_slow: port budgets count from ...``).
- A far group of clock sinks gets its buffer at the edge of the group that stays, beside the register nearest the gap, so the
  long wire hangs on the new buffer; the buffer's net is found from its output pin.
- A detailed route that stops on a pin without an access point (DRT-1231) writes the pin to the round's found-pin file and
  stops; the round runs the route session again with that pin's net routed from new guides, up to four times. A second
  detailed route inside the same session, tried first, stalled at 991 violations for 60 passes.
- The second round's setup margin is 30 ps (20 before), for the 6.9 ps by which a reload of the extraction read below the
  repair's own figure and the 14.3 ps that the route took off in run 030.

Two rounds
----------

``make signoff``; the first round's route stopped once on ``u_channel3.u_return_port.rr_data[62]/SE`` (DRT-1231), which
joined ``flow/rdp_top/eco_reroute_pins.txt``, and the run was started again. The second round read sign-off's figures on entry:
its ``func_slow`` session read +7.9 ps at SS on the first round's result with sign-off's reference register, and its setup
session ended at +13.1 ps (the repair stopped there, short of its 30 ps margin). Sign-off of the second round's result:

.. code-block:: text

   top        SIGNOFF FAIL rdp_top: 26 passed; failed: routing, drc; open: slack, clocks
              setup/func/SS  -2.3 ps, rr2_ready to u_channel2.u_return_port.rr_data[89]; 1 of 20,094 endpoints
              hold +2.9 ps (func FF, shift BC)
              slew/func/TT   61.1 ps at u_channel3.u_deskew.g_window[10].stored_due[0]/CLK, 3 of 8,485 pins over 60 ps
              routing, drc   one M3 corner 20 nm from core_tap_3 (net _02873_, M3.S.6)
   partition  SIGNOFF PASS rdp_lane: 28 passed; setup +81.7 ps, hold +5.6 ps (its layout is run 030's)
   own        CLOCK REPORT FAILED: core_clk skew 118.3 ps at SS (insertion 560.8 ps), the seven registers of
              u_channel2.u_read_buffer.g_slot[9] behind a leaf buffer from the first round at 556.0 to 560.8 ps,
              against 442.5 ps for the earliest top register
              FLAT TIMING FAIL: setup -13.2 ps (86 endpoints, TNS -465.3 ps), the same skew
              SCAN PASS (36 chains), XCHECK PASS, GRAY REPORT PASSED (partition)

The three clock pins over 60 ps are on a gate (``ICGx5_ASAP7_75t_R``) that the ``func_slow`` session had resized at SS, where
TT is not loaded, and whose net the route then drew again.

Third round
-----------

A third round, ``eco3``, with the second round's settings (commit 0cfad79), repairs the second round's result on sign-off's
extraction of it. Its sessions read sign-off's figures on entry (``func_slow``: -2.3 ps at SS, as sign-off), its clock session
took two size steps and added one leaf buffer at TT, and its setup session ended at +11.2 ps. Its pin file routed ``_02873_``
again; its first route stopped on ``u_channel0.u_read_buffer.g_slot[47].stored_tag[7]/SE`` (DRT-1231), and the round's second
route session, with that pin's net routed again, finished with no violation. ``make signoff`` then ran the round (1 h 10 min),
sign-off and the own checks; the partition's sign-off ran again on its unchanged layout.

.. code-block:: text

   partition  SIGNOFF PASS rdp_lane: 28 passed; setup +81.7 ps (func, SS), hold +5.6 ps (FF), 5,284 cells, 2.96 mW,
              IR 0.27%
   top        SIGNOFF FAIL rdp_top: 26 passed; failed: routing, drc, slack, clocks
              setup/func/SS  +11.8 ps; hold +8.5 ps (func FF, shift BC), +9.1 ps (shift WC), +19.8 ps (func SS)
              register clock slew at TT 55.5 ps
              slack and clocks fail only on their pending rows, under which nothing fails any more (removed)
              routing, drc   one M3 corner 20 nm from core_tap_3 at (311.067, 63.581) um, now net _02846_
              41,258 cells (synthesis), 48,236 placed, 89.60 mW, IR drop 2.03% VDD and 1.97% VSS
   own        CLOCK REPORT FAILED: core_clk skew 117.6 ps at SS (insertion 560.3 ps); the seven registers of
              u_channel2.u_read_buffer.g_slot[9] at 555.4 to 560.3 ps behind the first round's leaf buffer
              eco_clock_leaf_114573, the earliest top register at 442.6 ps
              FLAT TIMING FAIL on the same skew alone: setup +5.0 ps (func, SS), hold +8.5 ps (FF, both modes),
              cfg_clk edge at the ports up to 19.2 ps before and 151.1 ps after its core_clk edge (SS), 11.5 ps and
              91.7 ps (FF)
              GRAY REPORT PASSED; SCAN PASS (36 chains); XCHECK PASS
   views      make views wrote both levels' views from this layout; views-check read every view back

The M3 corner lies where the trunk ``core_tap_3`` has M3 shapes; each round's route keeps other nets out of the held trunk's M4
and M5 shapes only, and the net that the second round left there, routed again, gave way to another. The skew comes from the
leaf repair of the first round: a clock gate whose seven of nine registers sit beyond a 20.4 um gap got a buffer for them, and
the repair weighs slew, not the delay that a buffer stage adds. Both are listed in ``signoff/pending`` and ``--release`` was not
run, since nothing may be open for it. With the pending rows as they now stand, ``signoff run --only routing,slack,clocks``
(own folder) on the same top read slack and clocks PASS and routing OPEN (SIGNOFF PARTIAL).

Against run 030:

.. list-table::
   :header-rows: 1

   * - figure
     - run 030
     - run 031, second round
     - run 031, third round
   * - top setup, func SS (sign-off)
     - -13.8 ps, 104 endpoints
     - -2.3 ps, 1 endpoint
     - +11.8 ps
   * - the last session's own reading of it
     - +13.2 ps (another reference register)
     - +13.1 ps
     - +11.2 ps
   * - top hold, func FF and shift BC
     - +6.0 ps
     - +2.9 ps
     - +8.5 ps
   * - register clock slew at TT
     - 61.8 ps
     - 61.1 ps
     - 55.5 ps
   * - routing and drawing-rule markers
     - 0
     - 1 (M3 corner at the trunk)
     - 1 (the same corner)
   * - flat timing setup, func SS
     - -17.1 ps
     - -13.2 ps
     - +5.0 ps
   * - core_clk skew at SS (clock report)
     - 90.4 ps
     - 118.3 ps
     - 117.6 ps

The layout picture is ``031_top.png``.
