Run 025: the release 1.1 ECO, trials 6 to 11: a routed top, its sign-off and what it showed
===========================================================================================

Run 024 left the fifth trial of the release 1.1 ECO in its detailed route, which the end of that session stopped at 576
violations after fourteen passes. This run takes the ECO from the same released database
(``build/rdp_top/results/asap7/rdp_top/eco``, release 1.0's routed top of runs 021 and 022) through the edit and the round six
more times, each with the fixes that the one before showed, on 15 cores with the threads pinned as the stamps give them (eight,
twelve for the round's sessions and route). Trial 6 was routed and signed off (into a folder of its own, with four threads);
trial 7 was stopped in its detailed route; trials 8, 10 and 11 were judged on the round's own timing before the route; trial 9 was judged so and then built in full.

Trial 6: the first routed top
-----------------------------

The edit of commit 7c9456a: new cells legalized with a free site on each side. ``set_placement_padding -instances`` had stopped
the edit (STA-0127: its name lookup misses instance names with escaped brackets), so the edit pads through dpl's per-instance call.

- Edit: 3,697 cells added, 549 removed, 0 released cells moved by legalizing; ``check_patch``: PASS, 12,122 endpoints equal over
  4,096 random cycles.
- The round's own timing, each corner alone, changed nets on placement estimates: setup +20.3 ps at SS after ``func_slow``, +9.0
  ps after the setup session, +10.6 ps after the SS hold session (hold +17.3 ps); hold +15.0 ps at FF after ``hold_fast``.
- Global route of 8,036 changed nets: no overflow (58 overflowed edges in trial 5). Detailed route: 25,395 violations after the
  first pass, then 10,025 / 8,872 / 4,600 / 3,055 / 2,254 / 1,560 / 1,405 / 1,175 / 1,034 / 635 / 427 / 222 / 127 / ... / 20 /
  13 / 0, in 1 h 39 min of wall time (release 1.0's round: 5,811 to 0 in seven passes).

Sign-off of the routed result (``signoff run signoff/rdp_top_eco.toml`` with the routed partition's views, own folder, without the
frozen table, which did not exist yet): **SIGNOFF FAIL**, 24 checks passing (among them lock, design, bench, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, grid, lvs, power, ir, sdc, constrained, exceptions, parasitics, corners,
macros), and these failing:

.. code-block:: text

   slack       setup/func/SS: -120.65 ps, u_channel2.u_return_port.part[3] to u_channel2.u_return_port.rr_data[115]/D;
               323 of 19,782 endpoints miss. rr2_ready to the port data registers: -49.6 ps at SS.
               hold/func/FF: -57.1 ps, u_channel2.u_deskew.g_window[2].stored_due[3]/QN to g_window[9].stored_due[3]/SI,
               9 endpoints (2 at SS, 3 at TT; the same in shift)
   electrical  slew at SS: 481 pins over 320 ps, the worst the scan enable pins of channel 0's new skid data registers (612.9 ps)
   clocks      register clock slew at TT: 240.6 ps at u_channel2.u_deskew.g_window[9].stored_due[6]/CLK, 29 of 8,329 pins
               over 60 ps; port skew at SS: u_channel2.u_return_port.read_returned at 500.5 ps against the port registers'
               mean of 448.9 ps (46.9 allowed), 2 of 616 port registers over
   routing,drc M3 corner-to-corner spacing (M3.S.6), two places beside the trunk tap net core_tap_3, at (350.4, 122.0) and
               (356.7, 77.1) um, which the router's own check does not flag

The scan shift simulation (``make scan-check`` with ``SCAN_TOP_ODB`` on trial 6's final database) passed: 36 of 36 chains
shift, 27,373 scan flops on them, 1,094 ``scan_clk`` cycles.

The routed top of trial 6, from the final report of its flow variant (``runs/025_trial6_top.png``):

.. image:: 025_trial6_top.png

What each showed:

- The worst setup path runs from a released register through released gates that now also drive new cells further off: the
  AO221x1 ``_33702_`` drove 37.1 fF with 418 ps of slew. The round's repairs saw these nets on placement estimates only; routed,
  they lost about 130 ps against the round's own +10.6 ps.
- The frozen table (``make r11-frozen``) listed the 549 removed cells: 307 of them were the clock tree's dummy loads
  (``clkload*``), which have no load by design and which the edit's sweep of gates without loads had taken out. Their leaf nets
  then counted as changed and were routed again. The worst register clock slew (240.6 ps at TT) is at a register of channel 2's
  deskew window 9, and the hold misses at FF end at registers of the same window; that the two come from the rerouted leaves is
  likely, not shown.
- Each new flop's scan enable was joined to its nearest released flop's scan enable net, up to 141 new loads on one net. Both
  modes hold ``scan_en`` constant, so the round's slew repair does not see those nets.

Trial 7: dummy loads kept, scan enable trees, two rounds
--------------------------------------------------------

Commits 59d0871 and 7308085: the sweep keeps the tree's dummy loads (242 gates removed now), every scan enable net with more new
loads than a tree group gets a tree of its own (34 nets, 196 buffers), and ``R11_ECO_ROUNDS`` is ``r11 r11b``, so that a second
round repairs the first one's routed top on sign-off's extraction of it, as release 1.0's second round did.

- The round's own timing: ``func_slow`` from -67.3 to +8.1 ps at SS; ``func_fast`` hold from -34.7 to +15.0 ps at FF; the
  setup session from -111.0 to -30.2 ps at SS (576 endpoints left, all return-port registers); -36.6 ps after the SS hold session;
  hold +15.0 ps at FF after ``hold_fast``.
- A timing run of the session's database (own OpenSTA script, SS, sign-off's SPEF with the changed nets estimated) showed the
  worst, ``rr2_ready`` to ``u_channel2.u_return_port.rr_data[97]``, passing four hold buffers on the ready net ahead of every port
  data register's select (about 75 ps at SS), with the port data registers clocked 75 ps before the port budget's reference.
- Global route of 7,173 changed nets: no overflow. Detailed route: 24,680 violations after the first pass, then 9,001 / 7,771 /
  3,288 / 1,642 / 1,035 / 778 / 620 / 501 after the ninth, when it was stopped for trial 9 (below); its second round did not run.

Trial 8: the ungated leaf on the port data gate's net
-----------------------------------------------------

The ungated leaf of each channel (``read_returned``, the skid valid and the handshake registers, 13 a channel) hung beside the
leaf of the port valid register, which sign-off read 52 ps after the port registers' mean at SS in trial 6. These registers take
``rrC_ready`` through the same late selects as the port data registers, so a hold repair for them delays the data registers'
ready too. In trial 8 the leaf hangs on the port data gate's clock net and is trimmed to the mean arrival of all the channel's
port registers, data registers included:

.. code-block:: text

   ECO edit: u_channel0: leaf u_channel0.u_return_port.ungated_clock_leaf_0 trimmed from 620.1 to 667.7 ps against 677.1 ps, 2 delay buffers
   ECO edit: u_channel1: leaf u_channel1.u_return_port.ungated_clock_leaf_0 trimmed from 611.6 to 686.1 ps against 676.8 ps, 3 delay buffers
   ECO edit: u_channel2: leaf u_channel2.u_return_port.ungated_clock_leaf_0 trimmed from 608.3 to 683.3 ps against 677.2 ps, 3 delay buffers
   ECO edit: u_channel3: leaf u_channel3.u_return_port.ungated_clock_leaf_0 trimmed from 590.8 to 662.3 ps against 664.2 ps, 3 delay buffers

(the edit's figures are on the placement estimate, from the edit's own SDC reference, not sign-off's mean).

Trial 8 ran the edit and the round's sessions (not the route) in a work folder of its own (``make r11-eco R11=build/r11x``, stopped
when the route session began). The round's own timing: ``func_slow`` from -58.7 to +8.9 ps at SS; the setup session from -87.5 to
-10.8 ps; -13.2 ps after the SS hold session; hold +15.0 ps at FF after ``hold_fast``.

A timing run of the database that the setup session starts from (own OpenSTA script, SS, the session's SPEF with its changed
nets estimated) still showed the worst path from ``rr1_ready`` to ``u_channel1.u_return_port.rr_data[83]``: four hold buffers
behind the port (128 ps), then the ready tree, then the inverse of the ready (one inverter from synthesis, on the ready tree,
with a tree of its own behind it) into the AO22's B1 pin: 305 ps from the port to the register, -70.0 ps.

Trial 9: an inverse for each ready tree group
---------------------------------------------

Commit 415788b: each group buffer of a channel's ready tree drives an INVx3 of its own for the B1 pins of its own AO22 loads (64
inverters); the synthesized inverse and its tree (72 cells) go. The edit's comparison with the patched synthesis still passes
(12,122 endpoints over 4,096 cycles). The round's sessions, in the separate work folder again:

.. code-block:: text

   ECO clocks: on entry, typical: setup 88.8 ps, hold -33.7 ps
   ECO func_slow: on entry, slow: setup -40.9 ps, hold -38.5 ps
   ECO func_slow: after repair, slow: setup 21.7 ps, hold -38.5 ps
   ECO func_fast: after repair, fast: setup 118.2 ps, hold 15.0 ps
   ECO shift_fast: hold repair in shift: 4 cells added
   ECO shift_slow: hold repair in shift: 1 cells added
   ECO setup: on entry, slow: setup -51.2 ps, hold 30.0 ps
   ECO setup: after repair, slow: setup 13.2 ps, hold 30.0 ps
   ECO hold_slow: after repair, slow: setup 1.4 ps, hold 30.0 ps
   ECO hold_fast: after repair, fast: setup 128.5 ps, hold 15.0 ps

Against trial 6 (+10.6 ps after the SS hold session, -120.7 ps at sign-off once routed), the round's own timing is no better
than before, so the second round on sign-off's extraction stays in the build. ``make r11-final`` with both rounds was started
on trial 9 in the build's own folder. Its first round is routed: global route of 6,924 changed nets with 5 overflowed edges left
to the detailed route, whose violations went 23,947 / 8,467 / 7,639 / 3,135 / 1,524 / 935 / 613 / 417 / 365 / 306 / 159 / 64 /
37 / 21 / ... / 3 / 1 / 0 in 28 passes (1 h 4 min of wall time), and its final views and GDS were written (flow variant ``r11``,
stamped). Its second round (``r11b``) had just begun when this record was written; nothing of the routed first round has been
signed off.

Trial 10: the ready trees held from hold repair (not kept)
----------------------------------------------------------

A variant of the round's script, in the separate work folder and not committed, set ``dbNet::setDoNotTouch`` on every net of the
ready trees (the port net, the ready tree and the late selects' inverters, 160 to 189 nets) around each hold repair and cleared
it after. The hold buffers then went behind the AO22s instead of at the port, and the round's own timing came out no better:

.. code-block:: text

   ECO func_slow: after repair, slow: setup 21.7 ps, hold -38.5 ps
   ECO func_fast: after repair, fast: setup 142.8 ps, hold 15.0 ps
   ECO setup: on entry, slow: setup -57.7 ps, hold 30.0 ps
   ECO setup: after repair, slow: setup 8.3 ps, hold 26.5 ps
   ECO hold_slow: after repair, slow: setup -0.6 ps, hold 26.3 ps
   ECO hold_fast: after repair, fast: setup 122.1 ps, hold 15.0 ps

At the start of its setup session the worst path (own OpenSTA script, SS) runs from ``rr3_ready`` through the ready tree, an
inverter and the AO22, then two hold buffers (92 ps) into ``u_channel3.u_return_port.rr_data[101]``, whose clock arrives 67 ps
before the port budget's reference in that script. The hold that the FF sessions ask for on these inputs is real to the round,
wherever it is put. The same script at FF, on trial 10's database before its FF session (``func_slow``'s result), shows why:

.. code-block:: text

   corner  port budget's reference  u_channel3.u_return_port.rr_data[38]/CLK  register against reference
   SS      484.0 ps                 416.7 ps (rr_data[101])                   67 ps early: setup loses it
   FF      260.3 ps                 314.9 ps                                  55 ps late: hold must add it

   FF hold, rr3_ready to rr_data[38]: released hold buffer, ready tree, AO22: 68.1 ps of path, +2.2 ps before any repair
   (required: 55 ps of clock, 5.4 ps library hold, 8 ps uncertainty; the round repairs to a 15 ps margin)

The port data registers, behind two clock gates, move 122 ps against the reference between SS and FF, and the ready path must
fit between the two: the hold that FF needs costs about twice as much at SS, and the round's 15 ps hold margin doubles again.

Trial 11: a 5 ps hold margin (not kept)
---------------------------------------

Trial 9 again in the separate work folder with ``TOP_ECO_HOLD_MARGIN=5`` on the command line (the round's default is 15 ps):

.. code-block:: text

   ECO func_fast: after repair, fast: setup 118.2 ps, hold 5.0 ps
   ECO setup: after repair, slow: setup 15.7 ps, hold 18.6 ps
   ECO hold_slow: after repair, slow: setup -0.9 ps, hold 19.0 ps
   ECO hold_fast: after repair, fast: setup 135.8 ps, hold 5.1 ps

No better at SS than trial 9's +1.4 ps, with 10 ps less hold margin at FF: the hold margin is not what limits the round's setup.

Sign-off, the own checks, the views and the integration tables of release 1.1 have not run on any routed trial but trial 6.

Open after this run
-------------------

- The first round's repairs judge the new nets on placement estimates, which read about 130 ps better than sign-off on the
  routed trial 6; whether the second round recovers that is not known yet.
- On trial 9's database at the start of its setup session (own OpenSTA script, SS, as above), the worst path runs from
  ``rr3_ready`` through three hold buffers at the port (99 ps), the ready tree (76 ps), a new inverter and the AO22 into
  ``u_channel3.u_return_port.rr_beat[1]``: -36.3 ps, with that register clocked 85 ps before the port budget's reference in this
  script (484.0 ps; sign-off's mean of the port registers was 448.9 ps in trial 6). Hold repair buffers the ready net at the
  port, where every port register's select waits for it; which late register asked for it has not been read. Trial 10 held
  the ready trees from hold repair, and the delay went behind the selects instead, for no gain.
- The port data registers' clock against the budget's reference swings by 122 ps between SS and FF (trial 10, above). The next
  trials: bring that branch's arrival nearer the reference at both corners, or let the ready inputs' hold repair work to a
  smaller margin than the round's 15 ps, with sign-off judging the result.
- ``func_fast`` repairs hold at FF on 636 endpoints, nearly all in the channels' deskew settings registers (222 buffers, trial
  8), and the next session, the setup session at SS, starts 60 to 100 ps below the ``func_slow`` result. Which of those
  buffers cost setup at SS has not been read.
- The two M3 corner-spacing errors of trial 6 beside the trunk tap net lie outside the round's keep-out, which covers the trunk's
  M4 and M5 descents only.
