Run 027: both levels laid out again from the sources, with the lane reset and overdue repairs
=============================================================================================

The sources now hold the registered-ready return port for ``rrC_ready`` at 600 ps, which runs 024 to 026 had tried to add to
release 1.0's routed top as an ECO, and two repairs of the RTL. Both levels were laid out from them with the project's flow
(``make lane-views``, ``views-lane``, ``top-eco``), on 15 cores at the flow's pinned thread counts.

Repairs
-------

- Lane reset. A lane reset moves the write pointer to its first code at the next lane edge, and the read side took that change
  of the synchronized pointer as bursts: its reset state came through its own synchronizer and then two registers before it
  stopped a pop. A directed bench (lane resets between the two handovers of a burst at 32 lane phases in both lane orders, and
  a lane reset under a half waiting for a lost burst in training) saw halves return with ``rrC_err`` 0 and the bytes of an older
  burst, for example ``ERROR cycle 311: channel 0: read 31 half 0 due 293 beat 0: err 0 data 1aec...``. The write side's
  ``write_running`` now falls at the edge of the pointer's reset and asserts the read side's pointer reset state
  asynchronously, which holds burst status, arrivals and overflow at 0 until two edges after the reset.
- Overdue halves. Due cycles are compared modulo 512, so in training a burst 256 or more cycles late measured -32
  (``LANE_STATUS7 reads offset -32 (0x20) after a burst 295 cycles late, expected 31``). A read is now marked overdue 68 cycles
  after its even half is due, and the window counts its overdue halves from the head.

Every run of that bench fails on the sources before the repairs and passes after them. The partition grew from 5,271 to 5,284
cells and the top's synthesis to 41,274 (39,324 with the return port change alone).

Results
-------

.. code-block:: text

   partition  SIGNOFF PASS rdp_lane: 27 passed (setup +79.8 ps, hold +6.9 ps, die 1,951.7 um2), --record
   top        global route: 0 overflow; func slow setup +5.5 ps, FF hold +10.0 ps (flow estimate)
              detailed route: 0 violations; post-route round on sign-off's extraction: entry -108.2 ps at SS,
              setup session +6.6 ps after repair (its own estimate); ECO route 0 violations after four pins
              without an access point (DRT-1231) were listed in flow/rdp_top/eco_reroute_pins.txt
   top        SIGNOFF FAIL rdp_top: 27 passed; failed: slack, clocks, --record
              fail setup/func/SS: -9.2 ps, u_channel1.u_deskew.g_lane[0].u_check.target[0] to
                   u_channel1.u_deskew.quiet[1]; 10 of 20094 endpoints
              fail hold/shift/WC: -0.6 ps, rr3_ready to u_channel3.u_return_port.rr_data[2]
              fail slew/func/TT: 68.6 ps at 3 of 8485 register clock pins (60 allowed)
   own        CLOCK REPORT PASSED; SCAN PASS (rdp_top, 36 chains); XCHECK PASS; GRAY REPORT PASSED (partition)
              flat timing: functional setup -9.2 ps (core_clk) and -6.0 ps (cfg_clk) at SS, everything else passes;
              its shift mode first stopped on the flat shift constraints, which took the partition's new
              asynchronous reset flops for scan flops, and passes since they are left out of the D-pin bounds

The layout picture is ``027_top.png``. Each DRT-1231 pin cost a rerun of the round; the last one was found by rerunning only the
round's route session on the same session databases, and the round's stamp was then committed by hand, so a clean run reads the
four pins from the start.

Not done: a second post-route round, sign-off with ``--release``, views and integration tables, and a clean-checkout
``make signoff`` of this layout.
