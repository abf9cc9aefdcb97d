Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - 001
     - ``rdp_lane``
     - detailed placement
     - +74.6
     - 0
     - -0.6 (no repair)
     - not routed
     - not routed
     - 1,029 (synthesis)
   * - 002
     - ``rdp_top``
     - detailed placement
     - -71.3 (lane clocks, view artefact); +3.6 on ``core_clk``
     - -35,537
     - -0.3 (no repair)
     - not routed
     - not routed
     - 5,719 (standard cells)
   * - 003
     - ``rdp_lane``
     - clock tree, repair stopped
     - -76.3 (``scan_en`` across trees, flow SDC)
     - -2,058
     - -201.6 (PHY inputs)
     - not routed
     - not routed
     - 1,311 (standard cells)
   * - 004
     - ``rdp_lane``
     - GDS
     - +25.5 (global route, SS)
     - 0
     - +6.1 (global route, FF)
     - 0
     - 0 (router)
     - 1,352 (standard cells)
   * - 005
     - ``rdp_lane``
     - sign-off, FAIL
     - +64.8 (func, SS)
     - 0
     - -163.8 (shift, SS)
     - 0
     - 0 (deck, 9,301 stock markers)
     - 1,352 (standard cells)
   * - 006
     - ``rdp_lane``
     - sign-off, FAIL (slew, shift clock period)
     - +66.7 (func, SS)
     - 0
     - +6.5 (shift, FF)
     - 0
     - 0 (deck, 9,319 stock markers)
     - 1,359 (standard cells)
   * - 007
     - ``rdp_lane``
     - sign-off, PASS
     - +65.1 (func, SS)
     - 0
     - +2.7 (shift, FF)
     - 0
     - 0 (deck, 9,362 stock markers)
     - 1,361 (standard cells)
   * - 008
     - ``rdp_top``
     - clock tree, routed partition views
     - -30 (flow's own ``scan_en`` timing only)
     - not recorded
     - not recorded (546 hold buffers inserted, 207 in shift)
     - not routed
     - not routed
     - not recorded
   * - 009
     - ``rdp_top``
     - detailed routing, stopped in its second pass
     - +0.9 (global route, SS)
     - 0
     - not judged
     - 0
     - 19,270 after the first pass
     - not extracted
   * - 010
     - ``rdp_top``
     - detailed routing, stopped at 60 violations in its eighth pass
     - -0.4 (global route, SS)
     - -0.9
     - +9.7 (global route, FF)
     - 0
     - 60 (M5 strap ends over partition pins)
     - not extracted
   * - 011
     - ``rdp_top``
     - sign-off, OPEN (every miss pending)
     - -14.2 (func, SS)
     - -64.3
     - -82.5 (shift, SS); -3.8 (func, FF)
     - 0
     - 8 (M6.W.3); 0 (router)
     - 6,176 (standard cells)
   * - 012
     - ``rdp_top``
     - post-route ECO of run 011: repair sessions done, detailed route stopped (DRT-1231)
     - +5.9 (func, SS, ECO session on sign-off's parasitics)
     - 0 (ECO session)
     - +8.5 (func, FF, last session); shift +10.0 (FF) and +12.7 (SS) after their own sessions, not timed again after the last
     - not reported (incremental)
     - stale guides: 481 after the second pass, then DRT-1231; guides of the changed nets anew: 460 after the third, unfinished
     - not extracted
   * - 013
     - ``rdp_top``
     - sign-off of the first ECO round, FAIL (drc, electrical; slack and clocks open)
     - -42.3 (func, SS)
     - -884.3
     - -76.8 (shift, SS); -8.7 (func, FF)
     - 0 (changed nets)
     - 2 (M7.W.3); 0 (router)
     - 6,210.6 (standard cells)
   * - 014
     - ``rdp_top``
     - sign-off of the second ECO round, FAIL on two pending rows with nothing under them; OPEN on setup, slew and clock slew
     - -28.0 (func, SS)
     - -468.3
     - +3.5 (func, FF); +8.3 (shift, FF)
     - 0 (changed nets)
     - 0
     - 6,279.9 (standard cells)
   * - 015
     - ``rdp_top``
     - trial to global route: trunk routed alone on M6 and M7, clock leaves sized, scan port buffer lines
     - +8.8 (global route check, SS)
     - not reported
     - +9.9 (func, FF, global route check)
     - 0
     - not routed
     - not reported
   * - 016
     - ``rdp_top``
     - rebuilt from synthesis: core reset copies, trunk routed and held on M6/M7, one ECO round, sign-off
     - +0.7 (sign-off, SS)
     - 0
     - +5.1 (sign-off)
     - 0
     - drawing rules met; 1 routing corner-spacing marker
     - 6,208.2 (standard cells)
   * - 017
     - ``rdp_top``
     - run 016's routed top, one ECO round with the TT clock session and the trunk keep-out, sign-off: FAIL on hold at FF only
     - +6.6 (sign-off, SS)
     - 0
     - -12.9 (func, FF), 4 endpoints; -6.4 (shift, FF)
     - 0
     - met; routing rules met
     - 6,207.7 (standard cells)
   * - 018
     - ``rdp_top``
     - run 016's routed top, one ECO round with changed nets kept off the stale SPEF, sign-off: OPEN on hold at FF only
     - +19.1 (sign-off, SS)
     - 0
     - -10.1 (func, FF), 3 endpoints; -3.5 (shift, FF)
     - 0
     - met; routing rules met
     - 6,206.3 (standard cells)
   * - 019
     - ``rdp_top``
     - run 016's routed top, one ECO round with the changed nets estimated after the SPEF read; not signed off (work folder lost)
     - +6.0 (ECO's own timing, SS)
     - not read
     - +12.9 (ECO's own timing, func, FF)
     - not read
     - 0 after the ECO's route
     - not read
   * - 020
     - both
     - ``make signoff`` from an empty build folder, commit c971030: partition SIGNOFF PASS (also ``--release``); top routed, stopped in its ECO round
     - +65.1 (partition, sign-off, SS); top not timed by sign-off
     - 0 (partition)
     - +2.7 (partition, shift, FF)
     - 0 (top global route)
     - 0 (partition and top detailed route)
     - 1,950.4 (partition die)
   * - 021
     - both
     - ``make signoff`` from an empty build folder (commit d832578; sign-off with commit 3605d39's configuration) in 2 h 16 min: SIGNOFF PASS at both levels, partition ``--release`` PASS, every own check passing; record in ``021_clean_signoff.rst``
     - +17.5 (top, func, SS); +65.1 (partition)
     - 0
     - +1.2 (top, shift, BC, the kit's FF); +7.1 (top, func, FF); +2.7 (partition)
     - 0 (top global route)
     - 0 (sign-off's drc and routing at both levels)
     - 53,407.6 (top die), 1,950.4 (partition die)
   * - 022
     - both
     - ``make signoff`` of the release commit e6174f4 from a clean checkout and an empty build folder in 2 h 7 min: SIGNOFF PASS at both levels, every own check passing, every figure equal to run 021's
     - +17.5 (top, func, SS); +65.1 (partition)
     - 0
     - +1.2 (top, shift, BC); +2.7 (partition)
     - 0 (top global route)
     - 0 (sign-off's drc and routing at both levels)
     - 53,407.6 (top die), 1,950.4 (partition die)
   * - 023
     - ``rdp_top``
     - release 1.0's routed top timed on release 1.1's constraints (``rrC_ready`` at 600 ps, ``make r11-before``): SIGNOFF FAIL on setup alone, as expected; record in ``023_r11_before.rst``
     - -72.0 (func, SS, ``rr1_ready``), 220 endpoints
     - -8,353
     - +1.2 (shift, BC)
     - not run
     - not run
     - 53,407.6 (die, unchanged)
   * - 024
     - ``rdp_top``
     - release 1.1 ECO on release 1.0's routed top, five trials of the edit and round (``make r11-final``); the last meets 600 ps in the round's own timing, its route running; record in ``024_r11_eco_trials.rst``
     - +11.9 (round's own timing, SS, after its SS hold session)
     - not read
     - +15.0 (round's own timing, FF)
     - 58 (global route, left to the detailed route)
     - 9,152 after the third detailed-route pass; 576 after the fourteenth, where the session's end stopped it (run 025)
     - 53,407.6 (die, unchanged)
   * - 025
     - ``rdp_top``
     - release 1.1 ECO, trials 6 to 11 (``make r11-final``): trial 6 routed (no overflow, detailed route to 0 violations) and signed off in its own folder, SIGNOFF FAIL (slack, slew, clocks, two M3 corner spacings); trials 7 to 9 fix the dummy loads, scan enable nets, the ungated leaf and the late selects' inverse, trials 10 (held ready trees) and 11 (5 ps hold margin) gained nothing; trial 9's full build running; record in ``025_r11_eco_trials.rst``
     - -120.7 (trial 6 sign-off, func, SS); +1.4 (trial 9, round's own timing, SS)
     - -5,308 (trial 6 sign-off, 323 endpoints)
     - -57.1 (trial 6 sign-off, func, FF); +15.0 (trial 9, round's own timing, FF)
     - 0 (trial 6)
     - 0 (trial 6, router's own check); 2 (M3.S.6, sign-off)
     - 53,407.6 (die, unchanged)
   * - 026
     - ``rdp_top``
     - release 1.1 ECO: trial 9's second round (``r11b``) run for the first time, its sessions' misjudgment found (a repair judges resized cells' nets on placement estimates; -8.9 ps at its end, -130.8 ps reloaded); trial 12 (reloads, port hold trim) and trial 13 (second round builds the ``rrC_ready`` fanouts again) judged on trial 9's first round in a separate folder; trial 12's first round in its detailed route; record in ``026_r11_eco_reloads.rst``
     - -138.5 (trial 9 first round routed, sign-off's extraction, SS, round's own timing); +18.2 (trial 13 second round, round's own timing, SS, before route); -0.4 (same, own OpenSTA script, after the last hold session)
     - not read
     - +5.9 (trial 13 second round, round's own timing, FF); +10.9 (own OpenSTA script)
     - not read (trial 12 first round)
     - 197 after trial 12's first round's twenty-third detailed-route pass (still routing)
     - 53,407.6 (die, unchanged)
   * - 027
     - both
     - sign-off, both levels laid out from the sources with ``rrC_ready`` at 600 ps and the lane reset and overdue repairs;
       partition SIGNOFF PASS, top SIGNOFF FAIL on slack and clocks; record in ``027_new_layout.rst``
     - -9.2 (top, func, SS, sign-off); +79.8 (partition)
     - -39.8 (top, 10 endpoints)
     - -0.6 (top, shift, WC); +6.9 (partition)
     - 0 (top global route)
     - 0 (top, after the post-route round)
     - 53,408 (top die); 1,951.7 (partition die)
   * - 028
     - ``rdp_top``
     - second post-route round (``eco2``, each corner alone, three reloads) on run 027's top; top SIGNOFF PASS, partition
       SIGNOFF PASS; flat timing FAIL on the ``rrC_ready`` paths (-16.8 ps), which the round's sessions misread; record in
       ``028_eco2_signoff.rst``
     - +0.3 (top, func, SS, sign-off); -16.8 (flat timing, SS)
     - 0 (sign-off); -1,815.7 (flat timing, 274 endpoints)
     - +8.0 (top, shift, BC); +8.4 (top, func, FF)
     - not read
     - 0 (top, after the second round)
     - 53,408 (top die)
   * - 029
     - both
     - ``make signoff`` from an empty work folder on the sources of run 028, 3 h 51 min; every recorded figure of run 028
       again, both levels SIGNOFF PASS, flat timing FAIL on the ``rrC_ready`` paths (listed as ``flat_timing``); a probe
       of an SLVT swap of those paths' cones gained 4.8 ps; record in ``029_clean_signoff.rst``
     - +0.3 (top, func, SS, sign-off); -16.8 (flat timing, SS); +79.8 (partition)
     - 0 (sign-off); -1,815.7 (flat timing, 274 endpoints)
     - +8.0 (top, shift, BC); +8.4 (top, func, FF); +6.9 (partition)
     - 0 (top global route)
     - 0 (top, after the second round)
     - 53,408 (top die); 1,951.7 (partition die)
   * - 030
     - both
     - both levels laid out again with the lane read side's arrival repair; the trunk route reroutes a net the joint route
       moved off M6 and M7, and the second round's pin file gained two pins (DRT-1231); partition SIGNOFF PASS, top
       SIGNOFF FAIL on setup at SS (``rrC_ready``) and one register clock pin's slew, flat timing FAIL on the same paths
       (all listed as pending); record in ``030_lane_reset_arrival.rst``
     - -13.8 (top, func, SS, sign-off); -17.1 (flat timing, SS); +81.7 (partition)
     - -963.3 (sign-off, 104 endpoints); -1,360.9 (flat timing, 136 endpoints)
     - +6.0 (top, func, FF and shift, BC); +5.6 (partition)
     - 0 (top global route)
     - 0 (top, after the second round)
     - 53,408 (top die); 1,951.7 (partition die)
   * - 031
     - both
     - post-route rounds read the SDC after sign-off's extraction (port budgets from sign-off's reference register), a far
       clock leaf group's buffer stands at the near group's edge, a DRT-1231 stop reruns the route session; the top laid out
       again from run 030's routed database with three rounds; partition SIGNOFF PASS, top SIGNOFF FAIL on one M3 corner at
       the clock trunk (routing, drawing rules), clock report and flat timing FAIL on ``core_clk`` skew (117.6 ps), all
       listed as pending; views written and read back; record in ``031_reference_register.rst``
     - +11.8 (top, func, SS, sign-off); +5.0 (flat timing, SS); +81.7 (partition)
     - 0 (sign-off); 0 (flat timing)
     - +8.5 (top, func, FF and shift, BC); +5.6 (partition)
     - 0 (top global route)
     - 1 (top, M3 corner at the trunk, after the third round)
     - 53,408 (top die); 1,951.7 (partition die)
