Run 021: ``make signoff`` from an empty build folder, both levels signed off
============================================================================

``make signoff TOP_SIGNOFF_ARGS=--record`` on a new checkout of commit d832578 (the flow of commit c971030), with ``build/``
empty, on a 15-core machine with 47 GB, started at 18:00:43 and ended at 20:17:00: **2 h 16 min 17 s, every step passed**.
The partition and the top give SIGNOFF PASS; the partition also with ``--release``.

Two commits landed while the run was in its top stages, and the top's sign-off step read them, since each step is a make of its
own:

- 8d3ba1c removed run 018's two hold rows from ``signoff/pending`` (a row under which nothing fails makes sign-off fail);
- 3605d39 times shift in sign-off on the partitions' hand-off shift views (section Shift on the partitions' shift views below).
  It changes the sign-off configuration and the sign-off command lines of ``top.mk`` and ``views.mk``; no stage's input and no
  stamp. The ECO round's extraction had run at 19:29, before it, with the old configuration: the new one extracts the same SS,
  TT and FF parasitics and adds WC, TC and BC, the same rules under the names that shift uses.

Every stage database was built by the committed flow of d832578, and the sign-off, the own checks, the views and the notes by
that of 3605d39. Threads: eight a stage, twelve for the top's detailed route and ECO round, four for the partition's sign-off.

Wall times
----------

From ``build/signoff_steps/times.txt``, the flow's logs and their times:

.. code-block:: text

   step / stage                            wall time    threads
   lane-views (partition synthesis to      20 min 46 s  8      detailed route 12 min 9 s
     GDS, views)
   views-lane (hand-off views per            1 min 39 s  2
     corner and mode)
   lane-signoff (beside the top)             6 min 45 s  4      SIGNOFF PASS
   lane-gray (beside the top)                     16 s          GRAY REPORT PASSED at slow and fast
   top synthesis                             1 min 40 s  8      18:23:03 to 18:24:43
   top floorplan, placement, checks          7 min 24 s  8      to 18:32:07
   top clock tree and shift hold             4 min 12 s  8      to 18:36:19
   top global route with its sessions       14 min 32 s  8      to 18:50:51; overflow 0
   top detailed route                       32 min 04 s  12     detailed route 28 min 34 s, peak 23.5 GB, 0 violations
   top fill and final report                 4 min 52 s  8      to 19:27:47
   top ECO round                            31 min 20 s  12     extraction 1 min 28 s, five sessions 6 min 45 s,
                                                                route 19 min 39 s (detailed route 16 min 19 s), final 3 min 28 s
   top-signoff                              17 min 52 s  8      SIGNOFF PASS, --record
   top-clocks, scan-check (beside it)        0 min 53 s, 7 min 15 s
   flat-timing, xcheck (beside it)           6 min 05 s, 2 s

The same flow took 2 h 39 min to the routed top in run 020, on a slower machine and beside a CI run; this machine took 1 h 27 min
to the same point, with the same results. A whole run takes well under six hours.

Partition
---------

SIGNOFF PASS, 28 checks passed, not applicable: frozen, macros, antenna, rebuilt, levels, faults. ``signoff run --release``
(own ``--out``, four threads): PASS. Figures as in runs 007 and 016: setup +65.1 ps (func, SS), hold +2.7 ps (shift, FF), die
1,950.4 um2, 5,271 cells at synthesis, 2.94 mW.

Top ECO round
-------------

The round's figures repeat run 019's exactly (its own timing, on sign-off's extraction of the routed top):

.. code-block:: text

   clocks      entry (TT): setup +97.2 ps, hold -26.9 ps; one leaf split (4 of 15 sinks beyond 92.6 um), 2 size steps
   func        entry: setup -31.1 ps (SS), hold -41.7 ps (FF); exit: setup +7.2 ps (SS), hold +15.0 ps (FF)
   shift_fast  entry hold +4.2 ps (FF), 26 cells added, exit +15.0 ps
   shift_slow  entry hold +20.3 ps (SS), nothing added
   setup       exit: setup +6.0 ps (SS), hold +12.9 ps (FF)
   route       3,066 nets routed again, 28 more for the trunk keep-out; detailed route passes 5,811, 1,095, 1,019, 83,
               15, 15, 0 violations

The placement check after the fillers logs DPL-0010 on four cells under blocked layers, as in run 016; sign-off's placement,
routing and drawing checks pass.

Top sign-off
------------

``signoff run signoff/rdp_top.toml --record`` (``make top-signoff``): **SIGNOFF PASS rdp_top: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record** (record: 16 figures written to ``runs/signoff.csv``). Excerpt:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13: register clock slew 53.05 ps at TT (at most 60), 0 of 7,765 pins over; port skew
                      core_clk 24.8 ps at SS (46.9 allowed)
   PASS  parasitics, corners, macros, electrical, sdc, constrained, exceptions
   PASS  routing, drc (3 of 3), lvs (7 of 7), grid, placement, ir (1.48% VDD), power (87.07 mW)
   PASS  design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, levels, goals (3 of 3)
   figures: setup_slack_ns=0.017539 hold_slack_ns=0.001172 die_area_um2=53408 synth_cells=35188 power_mw=87.075

Worst path of each mode and corner (sign-off's timing tables; setup includes recovery, hold includes output hold):

.. code-block:: text

   func  SS setup  +17.5 ps  u_channel1.u_deskew.g_lane[0].u_check.target[3]$_SDFF_PN0_ -> u_channel1.u_deskew.quiet[4]$_SDFFE_PP1P_
   func  SS hold   +28.2 ps  rr1_ready -> u_channel1.u_return_port.rr_valid$_SDFFE_PN0P_
   func  TT setup +159.8 ps  rr2_ready -> u_channel2.u_read_buffer.u_odd_sram.u_macro/ce_in
   func  TT hold   +19.7 ps  rr0_ready -> u_channel0.u_return_port.first_sent$_SDFFE_PN0P_
   func  FF setup +200.9 ps  rr2_ready -> u_channel2.u_read_buffer.u_odd_sram.u_macro/ce_in
   func  FF hold    +7.1 ps  u_regs.counter_clear[22]$_SDFF_PN0_ -> u_status.counter_clear_q[22]$_DFF_P_
   shift WC setup +923.1 ps  cfg_rst_n -> u_cfg_reset_sync.first_stage$_DFF_PN0_ (recovery)
   shift WC hold    +7.9 ps  rr1_ready -> u_channel1.u_return_port.rr_valid$_SDFFE_PN0P_
   shift TC setup +928.7 ps  cfg_rst_n -> u_cfg_reset_sync.first_stage$_DFF_PN0_ (recovery)
   shift TC hold    +4.0 ps  rr0_ready -> u_channel0.u_return_port.first_sent$_SDFFE_PN0P_
   shift BC setup +930.5 ps  cfg_rst_n -> u_cfg_reset_sync.first_stage$_DFF_PN0_ (recovery)
   shift BC hold    +1.2 ps  rr0_ready -> u_channel0.u_return_port.first_sent$_SDFFE_PN0P_

WC, TC and BC are the kit's SS, TT and FF Liberty and RC under a second name, so shift reads the partitions' shift views. Hold of
the three offset registers of channel 1, which runs 017 and 018 missed by -12.9 and -10.1 ps at FF, now passes: commit c971030's
estimate after ``read_spef`` closed it. The worst functional hold at FF is ``u_status.counter_clear_q[22]`` at +7.1 ps, the
path that run 018's later sessions read at -16.2 ps without wire.

sign-off's ``clock_latency_ns`` (607.2 ps) and ``clock_skew_ns`` (121.8 ps) are those of ``scan_clk`` in shift at WC, from the
``scan_clk`` port through both clock muxes; the specification's insertion and skew limits are for ``core_clk``, in the project's
clock report below.

Shift on the partitions' shift views
------------------------------------

A probe on this run's routed top before its ECO (``--only macros,slack``, own folder) first showed that sign-off chooses a
macro's Liberty by corner name: with the corners named twice and each mode given its three, the shift sessions loaded
``rdp_lane_slow_shift.lib`` and its like and timed every lane chain output. In the sign-off run, the lane chains' worst:

.. code-block:: text

   corner  scan_out of a partition, hold      partition inputs (scan_in, PHY), hold
   WC      +109.5 ps  scan_out[22] (u_lane7)  +13.1 ps  phy0_valid
   TC       +66.7 ps  scan_out[22] (u_lane7)  +20.7 ps  phy0_valid
   BC       +32.0 ps  scan_out[22] (u_lane7)  +12.8 ps  scan_in[23] into u_lane7
   24 of 24 lane chain outputs timed at each corner

Own checks
----------

- ``make top-clocks``: CLOCK REPORT PASSED. At SS, ``core_clk`` reaches the 7,524 top registers in 444.3 to 531.3 ps (mean
  479.6), the SRAM pins in 486.7 to 492.9 ps, the partition pins in 396.9 to 413.4 ps (445 allowed) and the partitions' registers
  in 486.0 to 513.8 ps: insertion 531.3 ps (595), skew 87.0 ps (100). At FF: insertion 346.8 ps, skew 71.5 ps. ``cfg_clk``
  reaches the top registers in 397.3 to 439.2 ps at SS (mean 418.9).
- ``make flat-timing``: FLAT TIMING PASS. Worst slack per session: func SS setup +17.5 ps, hold +23.6 ps; func FF setup
  +193.7 ps, hold +7.1 ps; shift SS setup +463.4 ps, hold +1.8 ps (``scan_clk``); shift FF setup +611.5 ps, hold +8.3 ps.
  ``core_clk`` inside each partition 107.2 ps (150), ``lane_rclk`` insertion 280.4 ps (350) and skew 58.3 ps (80), Gray pointer
  bits at most 123.1 ps (750) with a spread of at most 32.3 ps (300) in all eight lanes. SLVT share 8.0% partition, 10.2% top.
  41,282 standard cells in the top, 6,597 in the partition.
- ``make scan-check``: SCAN PASS, 36 of 36 chains shift end to end on the routed netlists (1,084 ``scan_clk`` cycles).
- ``make xcheck``: XCHECK PASS, every control output 0 or 1 in each of 450 cycles after reset.
- ``make lane-gray``: GRAY REPORT PASSED at slow and fast (the partition alone: at most 65.3 ps, spread 19.3 ps at FF).

Views and integration notes
---------------------------

After sign-off, on the same top: ``make views-top`` wrote the top's views (GDS, LEF, Liberty for slow, typical and fast in func
and shift, netlist, SPEF per corner, SDC per mode), and ``make views-check`` read every view of both levels back ("every view of
both levels reads back", 0 misses in each mode). ``make integration`` rebuilt the generated tables of the integration notes from
this top (``build/rdp_top/results/asap7/rdp_top/eco/6_final.odb``) and gave the port budget table of the README.

Picture: ``runs/021_top.png`` (``make top-final-image``, the routed top after its ECO round).

After the sign-off, the views' shift SDC of the top became the one that sign-off reads (``rdp_top_shift.sdc`` followed by
``constraints/rdp_shift_lane_ports.sdc``); ``make views-top`` wrote the top's views again with it and ``make views-check`` read
every view back ("every view of both levels reads back"). ``make views-check-fails`` and ``make integration-fails`` caught all
their faults. The top's ``signoff run --release`` (own folder, eight threads) on this top: SIGNOFF PASS, 30 passed.
