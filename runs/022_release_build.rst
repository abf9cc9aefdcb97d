Run 022: ``make signoff`` of the release commit from a clean checkout
=====================================================================

``make signoff TOP_SIGNOFF_ARGS=--record`` on a fresh clone of commit e6174f4 ("Release 1.0"), with ``build/`` empty, on the
15-core machine of run 021, started at 21:28:51 and ended at 23:35:43: **2 h 6 min 52 s, every step passed**. A CI run
(``.ci/run``, clean clone, empty HOME, three threads) ran beside it for its first 21 minutes and passed.

.. code-block:: text

   step            wall time   exit
   lane-views       1,235 s     0     partition synthesis to GDS and its views
   views-lane         101 s     0
   lane-signoff       436 s     0     SIGNOFF PASS rdp_lane: 28 passed (beside the top)
   lane-gray           19 s     0     GRAY REPORT PASSED at slow and fast
   top-eco          5,250 s     0     top synthesis to the ECO's final views; top detailed route 23 min 44 s,
                                      ECO detailed route 16 min 27 s
   top-signoff      1,026 s     0     SIGNOFF PASS rdp_top: 29 passed, --record
   top-clocks          51 s     0     CLOCK REPORT PASSED
   scan-check         433 s     0     SCAN PASS: rdp_lane, 3 chains; rdp_top, 36 chains
   flat-timing        326 s     0     FLAT TIMING PASS
   xcheck               1 s     0     XCHECK PASS at both levels

Against run 021 and the README: every figure is the same. ``--record`` wrote ``runs/signoff.csv`` with no change from run 021's
rows (setup +17.5 ps, hold +1.2 ps, 87.075 mW, 35,188 cells, die 53,408 um2 at the top; the partition's as before). The worst
path of each mode and corner in sign-off's timing tables is the same path with the same slack, line for line. The ECO round's
figures are run 021's (func exit setup +7.2 ps at SS, hold +15.0 ps at FF; setup session exit +6.0 ps and +12.9 ps). The clock
report reads insertion 531.3 ps and skew 87.0 ps at SS, 346.8 and 71.5 ps at FF, and the Gray pointer report at most 123.1 ps
with a spread of 32.3 ps at SS. Only the wall time moved: 2 h 6 min against 2 h 16 min, since the top's stages ran 9 minutes
faster on this run's cores.
