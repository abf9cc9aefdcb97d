Run 020: ``make signoff`` from an empty build folder (commit c971030), first part
================================================================================

``make signoff TOP_SIGNOFF_ARGS=--record`` on a clean checkout of commit c971030, with ``build/`` empty, on a replaced machine
(15 cores, 48 GB), started at 14:16. The partition's flow ran beside a CI run (``.ci/run``, four threads, green) for its first
hour. The run was stopped at the session's landing time, in the top's ECO round; the stage databases reached stay under
``build/`` and the stamps let ``make signoff`` go on from them.

Wall times
----------

From ``build/signoff_steps/times.txt`` and the flow's logs:

.. code-block:: text

   step / stage                          wall time   threads
   lane-views (partition synthesis to     45 min 34 s  8      route step 30 min 8 s of it, beside the CI run
     GDS, views)
   views-lane (partition views per        2 min 51 s   8
     corner and mode)
   lane-signoff (beside the top)         13 min 44 s   4      SIGNOFF PASS
   lane-gray (beside the top)                  28 s           GRAY REPORT PASSED at slow and fast
   top synthesis                           3 min 09 s  8      15:04:25 to 15:07:34
   top floorplan, placement, checks       14 min 08 s  8      to 15:21:42
   top clock tree and shift hold           6 min 40 s  8      to 15:28:22
   top global route with its sessions     24 min 11 s  8      to 15:52:33; overflow 0
   top detailed route                     54 min 41 s  12     detailed route 48 min 14 s, peak 23.6 GB, 0 violations
   top fill and final report               8 min 16 s  8      to 16:55:15
   top ECO round                          started 16:56; stopped before its end (run 019's took 86 min)
   top sign-off and own checks            not reached (run 016's sign-off took 26 min)

The partition and the top up to the routed top took 2 h 39 min; with run 019's 86 min ECO round and about 30 min of sign-off
and own checks, a whole run comes to about 4 h 35 min. The top's synthesis waits for the routed partition's views, since it reads
their Liberty; the partition's 46 min are therefore on the critical path.

Partition
---------

``lane-signoff`` and, separately, ``signoff run --release`` on the same partition: SIGNOFF PASS, 28 checks passed, not
applicable: frozen, macros, antenna, rebuilt, levels, faults. Figures: setup +65.1 ps, hold +2.7 ps, die 1,950.4 um2, 5,271
synthesized cells, 38,326 um of wire, 2.94 mW. These are the figures of runs 007 and 016: the partition's flow gives the same result
at eight threads on this machine.

Top
---

The routed top repeats run 016's: the ECO round's entry figures on it are those of run 019 to the tenth of a picosecond (clocks
session at TT: setup +97.2 ps, hold -26.9 ps, the same leaf split at (201.6, 69.0); func session: setup -31.1 ps at SS, hold
-41.7 ps at FF, and +7.2 and +15.0 ps after repair; shift_fast: 2,540 changed nets estimated). The round's later sessions,
the route and sign-off were not reached.

.. image:: 020_top_routed.png

The routed top before its ECO round (``final_routing`` of the flow's final report): the eight lane partitions along the south
edge, the eight SRAMs above them.
