Run 026: the release 1.1 ECO, trial 9's second round and trial 12 (reloaded extraction, port hold buffers)
==========================================================================================================

Run 025 left trial 9 (the edit of commit 415788b) with its first round routed and stamped (variant ``r11``) and its second
round (``r11b``) about to start. This run starts that second round, reads why its sessions misjudge their own repairs, and
builds trial 12, whose round settings come from what that showed. 15 cores; threads pinned as the stamps give them (eight, twelve
for the round's sessions and route); the experiments of this run ran on four.

The second round had never run
------------------------------

``make r11-final`` stopped right after the second round's sign-off extraction, with ``/bin/sh: 1:
build/r11/rdp_top/results/asap7/rdp_top/r11/6_final.odb: Permission denied``: the call of the second round in ``eco/r11.mk``
carried a backslash-newline inside its arguments, which a recipe keeps, so the shell read the database's path as a command.
Commit a24c0ae names the second round's input in variables. Run 025's remark that the second round "had just begun" was its
extraction only.

Trial 9's second round
----------------------

The round's sessions on sign-off's extraction of trial 9's routed first round (``build/r11/rdp_top/r11b``):

.. code-block:: text

   ECO clocks: on entry, typical: setup -2.0 ps, hold -25.1 ps
   ECO clocks: after the clock leaves, typical: setup -2.0 ps, hold 19.7 ps
   ECO func_slow: on entry, slow: setup -138.5 ps, hold 24.4 ps
   ECO func_slow: after repair, slow: setup -8.9 ps, hold 24.4 ps
   ECO func_fast: on entry, fast: setup 67.6 ps, hold 4.2 ps
   ECO func_fast: after repair, fast: setup 67.6 ps, hold 15.0 ps
   ECO setup: on entry, slow: setup -130.8 ps, hold 30.3 ps
   ECO setup: after repair, slow: setup -24.5 ps, hold 30.3 ps
   ECO hold_slow: on entry, slow: setup -65.5 ps, hold 30.3 ps
   ECO hold_fast: on entry, fast: setup 110.1 ps, hold 5.9 ps
   ECO hold_fast: after repair, fast: setup 103.3 ps, hold 15.0 ps

``-138.5 ps`` at SS on entry is the routed first round on sign-off's extraction (the round's own timing had read +1.4 ps before
its route, run 025). Its route was stopped in the detailed route's second pass (2,834 violations after the first) for trial 12.

What the sessions misjudge
--------------------------

``func_fast`` added 40 hold buffers, none on the port paths, yet the setup session started 121.9 ps below where ``func_slow``
ended. An experiment (a copy of the round's script in a separate folder, the same input, four threads) loaded the parasitics
again at the end of ``func_slow``, as the next session loads them (sign-off's SPEF on each net whose pins are unchanged,
placement estimates on the rest), and repaired again, three times:

.. code-block:: text

   ECO func_slow: after repair, slow: setup -8.9 ps, hold 24.4 ps
   ECO func_slow: reload 1, slow: setup -130.8 ps, hold 24.4 ps
   ECO func_slow: after repair 1, slow: setup -24.5 ps, hold 24.4 ps
   ECO func_slow: reload 2, slow: setup -65.5 ps, hold 24.4 ps
   ECO func_slow: after repair 2, slow: setup -37.7 ps, hold 24.4 ps
   ECO func_slow: reload 3, slow: setup -32.5 ps, hold 24.4 ps
   ECO func_slow: after repair 3, slow: setup -32.5 ps, hold 24.4 ps
   ECO func_slow: final reload, slow: setup -33.7 ps, hold 24.4 ps

The first reload reads exactly what the setup session read on entry: the loss is the session's own view, not ``func_fast``'s
buffers. A repair that resizes a cell estimates that cell's nets again from placement, and then judges them on the estimate in
place of sign-off's extraction of their routed wires; the next session, whose pins are unchanged on those nets, reads the
extraction again. ``func_fast``'s hold repair shows the same: 15.0 ps after repair, 5.9 ps once reloaded.

The ready paths after the reloads
---------------------------------

Timing of that experiment's ``func_slow`` result (own OpenSTA script, SS, the session's SPEF with its changed nets estimated):
137 endpoints miss, all port data registers (104 in channel 3). The worst, ``rr3_ready`` to
``u_channel3.u_return_port.rr_data[33]``, -17.6 ps: four hold buffers at the port (70.7 ps), the ready tree with the round's
rebuffers, the late select's inverter and the AO22 (228 ps from the port to D in all). The launch counts from the port budget's
reference at its late arrival (485.4 ps) and the register's clock at its early one (415.4 ps); at FF the reference is early
(262.0 ps) and the register late (302.4 ps).

Hold at FF from each port, same script at FF on the ``func_fast`` result: rr3_ready's worst +48.3 ps (``rr_valid``), its data
registers +68.2 ps and more. The hold buffers on the ports (three on rr0_ready, four on the others) came from the first round,
on placement estimates; the setup repair keeps them (``-skip_buffer_removal``).

Trial 12
--------

Commit e4094a7 (``flow/rdp_top/eco.tcl`` in the patch, section RELOADS and PORT HOLD BUFFERS; ``eco/r11.mk``, each round's
settings):

- ``TOP_ECO_RELOAD_PASSES=3``: after each setup repair (``func_slow``, ``setup``) and each hold repair (``func_fast``,
  ``hold_slow``, ``hold_fast``), three passes of loading the parasitics again and repairing again, and a last load, so that a
  session ends on what the next one reads.
- ``TOP_ECO_TRIM_HOLD_PORTS=rr*_ready``: ``func_fast`` takes hold buffers off each ``rrC_ready`` port, one at a time from the
  port, while the port's worst hold at FF stays at the margin or more; the buffer whose removal breaks that goes back.
- Margins: the first round keeps 15 ps of hold margin (most of its new nets are placement estimates), the second 10 ps.

Both in the separate folder on trial 9's second-round input first (the second round's settings, a trim margin of 20 ps):

.. code-block:: text

   ECO func_slow: reloaded at the end, slow: setup -33.7 ps, hold 24.4 ps
   ECO func_fast: port rr0_ready: 0 hold buffers taken off, hold at FF from 22.1 to 23.0 ps
   ECO func_fast: port rr1_ready: 0 hold buffers taken off, hold at FF from 18.1 to 18.6 ps
   ECO func_fast: port rr2_ready: 1 hold buffers taken off, hold at FF from 30.5 to 22.3 ps
   ECO func_fast: port rr3_ready: 2 hold buffers taken off, hold at FF from 39.2 to 24.2 ps
   ECO setup: on entry, slow: setup -19.5 ps, hold 30.3 ps
   ECO setup: reloaded at the end, slow: setup -28.2 ps, hold 30.3 ps
   ECO hold_slow: reloaded at the end, slow: setup -28.2 ps, hold 30.3 ps
   ECO hold_fast: reloaded at the end, fast: setup 109.5 ps, hold 5.9 ps

(The session's port hold slacks read about 9 ps below the own script's; where the two differ has not been read.) The own
script on that ``hold_slow`` result: -12.1 ps at SS, 50 endpoints, all port data registers; the worst, ``rr2_ready`` to
``u_channel2.u_return_port.rr_data[42]``, passes three hold buffers (57.8 ps) and then four rebuffers in series behind the first
tree buffer (70.9 ps), each of fanout one or two, which the setup repairs stacked one pass after another.

A third experiment took the rebuffers and splits off the ready cones before ``func_slow``'s repair (44 cells, by
``remove_buffers``): the session then read -43,950 ps, which was not read further; not kept.

A fourth experiment let the setup session remove buffers (no ``-skip_buffer_removal``), on the second experiment's input: it
removed none and ended at -28.2 ps as before; not kept.

The ready trees built again
---------------------------

A fifth experiment (same input, the second round's settings of trial 12 with a 10 ps trim margin) took, at the start of
``func_slow``, every buffer between each ``rrC_ready`` port and its first gates off (31, 36, 30 and 39 buffers) and built the
fanout again from the 158 loads of each port as they are placed: groups of twelve split along the longer side, a buffer at each
group's centre (BUFx12f), levels of BUFx16f above, three levels in all, one buffer at the port.

.. code-block:: text

   ECO func_slow: after the ready trees, slow: setup -138.5 ps, hold 16.0 ps
   ECO func_slow: reloaded at the end, slow: setup 20.3 ps, hold 16.0 ps
   ECO func_fast: on entry, fast: setup 150.3 ps, hold -4.6 ps
   ECO func_fast: reloaded at the end, fast: setup 119.9 ps, hold 5.9 ps
   ECO setup: on entry, slow: setup -50.1 ps, hold 25.4 ps
   ECO setup: reloaded at the end, slow: setup 18.2 ps, hold 25.4 ps
   ECO hold_slow: reloaded at the end, slow: setup 18.2 ps, hold 25.4 ps
   ECO hold_fast: on entry, fast: setup 143.9 ps, hold 3.2 ps
   ECO hold_fast: reloaded at the end, fast: setup 128.5 ps, hold 5.9 ps

The own script at SS on its ``hold_fast`` result (sign-off's SS extraction with that session's 191 changed nets estimated):
-0.4 ps, one endpoint, ``rr2_ready`` to ``u_channel2.u_return_port.rr_data[70]``, through a BUFx2 hold buffer that
``hold_fast`` put at the port (43.5 ps at SS), the kept round-one hold buffer, the new tree's three levels with one more hold
buffer between them, the inverter and an AO22x1 (43.6 ps). ``hold_fast`` is the round's last repair and no SS session follows it.

Trial 13
--------

Commit 324acd0 adds that to the second round (``TOP_ECO_REBUILD_TREES=rr*_ready`` in ``R11_OPTIONS_r11b_eco``; section READY
TREES of ``flow/rdp_top/eco.tcl`` in the patch). The first round keeps the edit's trees; its settings, and so its result, are
trial 12's.

The build
---------

``make r11-final`` on trial 12 started both rounds again: round one's results had been removed when a stamp check, run by hand
from ``make -n``'s output, carried its stage's recipe with it and started the round. Trial 12's first round (15 ps hold margin,
trim margin 15 ps):

.. code-block:: text

   ECO func_slow: after repair, slow: setup 21.7 ps, hold -38.5 ps
   ECO func_slow: reloaded at the end, slow: setup 21.5 ps, hold -38.5 ps
   ECO func_fast: reloaded at the end, fast: setup 118.3 ps, hold 7.1 ps
   ECO func_fast: port rr0_ready: 0 hold buffers taken off, hold at FF from 18.2 to 18.2 ps
   ECO func_fast: port rr1_ready: 0 hold buffers taken off, hold at FF from 17.3 to 17.3 ps
   ECO func_fast: port rr2_ready: 0 hold buffers taken off, hold at FF from 21.0 to 21.0 ps
   ECO func_fast: port rr3_ready: 0 hold buffers taken off, hold at FF from 20.5 to 20.5 ps
   ECO setup: on entry, slow: setup -51.2 ps, hold 30.0 ps
   ECO setup: reloaded at the end, slow: setup 9.0 ps, hold 30.0 ps
   ECO hold_slow: reloaded at the end, slow: setup 9.0 ps, hold 30.0 ps
   ECO hold_fast: reloaded at the end, fast: setup 114.6 ps, hold 7.1 ps

Against trial 9's first round (+1.4 ps at SS after its SS hold session), +9.0 ps. Its detailed route: 26,565 violations after the
first pass, then 9,867 / 8,744 / 4,939 / 3,227 / 2,301 / 1,672 / 1,449 / 1,097 / 950 / 615 / 461 / 388 / 271 / 249 / 236 / 225,
then 2,242 in the eighteenth pass (a wider rip-up) and 681 / 379 / 361 / 221 / 197 after the twenty-third, at 21:33 after a
start at 18:22; about eight minutes a pass near the end, with a load average near one on the machine (the remaining workers each
hold a few violations, mostly end-of-line keep-out and shorts on M2 to M4). The record ends there: the route was still running,
and trial 13's second round had not started on it. A routed trial 12 first round, its sign-off and trial 13's second round
with its route and sign-off are the next steps.

Open after this run
-------------------

- No routed top of trials 12 or 13 exists yet, and none has been signed off; every figure of trials 12 and 13 above is a
  session's own timing or the own OpenSTA script before any route.
- The last hold session at FF (``hold_fast``) puts hold buffers on the ready ports again and no SS session follows it: on
  trial 9's first round, trial 13's second round ended at -0.4 ps at SS in the own script for that reason. A further scripted
  repair on the routed result is the likely next stage.
- The sessions' port hold slacks read about 9 ps below the own script's, and where the two differ has not been read.
- The first round's detailed route takes over three hours on trial 12 (about one hour on trial 9).
- The two M3 corner-spacing errors beside the trunk tap net (trial 6) have not been looked at again.
