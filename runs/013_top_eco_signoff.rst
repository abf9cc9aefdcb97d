Run 013: sign-off of the top's first ECO round
=============================================

The route session of run 012's ECO (commit d3ceb18: the changed nets' wires and guides removed and handed to the global router
as its list of nets to route) was run to its end on eight threads, the flow variant ``eco`` was finished, and the top had a full
``signoff run`` on it (``-D results=build/rdp_top/results/asap7/rdp_top/eco``, ``--record``, 48 min on eight threads). The
clock report ran on the same database.

Detailed route
--------------

The global route of the 1,419 changed nets ended with no overflow. The detailed route converged and finished:

.. code-block:: text

   pass   violations   elapsed
   0           8,529   32 min 12 s
   1             561   34 min 13 s
   2             460    9 min 24 s
   3              37    7 min 50 s
   4               0    1 min 39 s
   [INFO DRT-0199]   Number of violations = 0.
   total 1 h 25 min, peak 24.0 GB

Sign-off
--------

``SIGNOFF FAIL rdp_top (not signed off): 25 passed; failed: drc, electrical; open: slack, clocks``.

.. list-table::
   :header-rows: 1

   * - item
     - run 011
     - run 013
   * - setup, func, SS
     - -14.2 ps, 7 endpoints
     - -42.3 ps, 33 endpoints (-884.3 ps in all)
   * - hold, func, FF
     - -3.8 ps, 7 endpoints
     - -8.7 ps, 7 endpoints (-25.2 ps)
   * - hold, shift, SS / TT / FF
     - -82.5 / -58.7 / -48.2 ps, 240 endpoints
     - -76.8 / -60.3 / -49.6 ps; 6, 4 and 98 endpoints
   * - slew over 320 ps, SS / TT / FF
     - 22 / 8 / 5 pins, worst 1.036 ns
     - 12 / 4 / 1 pins, worst 524.2 ps
   * - ports meeting logic with no buffer
     - 8
     - 0
   * - register clock slew at TT
     - 93.1 ps, 1,277 of 7,761 pins
     - 114.3 ps, 22 of 7,761 pins
   * - drawing rules
     - 8 markers of M6.W.3
     - 2 markers of M7.W.3
   * - ``core_clk`` insertion at SS (``make top-clocks``)
     - 615.6 ps
     - 602.7 ps
   * - partition pins at SS
     - 465.2 to 504.5 ps
     - 451.3 to 492.0 ps
   * - static IR drop, power
     - 1.51% VDD, 1.66% VSS
     - 1.72% (10.8 mV), 87.0 mW

The clock report read the flow's own final SPEF for this run. Since commit 1fb52a3 it reads sign-off's extraction.

Worst path of each mode and corner (sign-off's timing tables):

.. code-block:: text

   func SS setup -42.3 ps  core_reset_n$_DFF_P_/QN -> u_channel1.u_read_buffer.release_odd[1]$_SDFFE_PN0P_/D
   func SS hold +18.2 ps  u_channel2.u_deskew.g_window[2].stored_due[5]$_DFF_P_/QN -> u_channel2.u_deskew.g_window[1].stored_due[5]$_DFF_P_/SI
   func TT setup +109.0 ps  rr0_ready -> u_channel0.u_read_buffer.u_odd_sram.u_macro/ce_in
   func TT hold +9.2 ps  u_channel1.u_deskew.g_lane[0].u_check.measured_offset[5]$_SDFFE_PN0P_/QN -> u_status.measured_offset_q[17]$_DFF_P_/D
   func FF setup +164.2 ps  rr1_ready -> u_channel1.u_read_buffer.u_odd_sram.u_macro/ce_in
   func FF hold -8.7 ps  u_channel1.u_read_buffer.g_slot[51].stored_tag[0]$_DFF_P_/QN -> u_channel2.u_read_buffer.even_error[29]$_DFFE_PP_/SI
   shift SS setup +916.2 ps  lane_rst_n -> u_lane0/lane_rst_n
   shift SS hold -76.8 ps  scan_in[26] -> u_channel3.u_read_buffer.g_slot[60].stored_tag[0]$_DFF_P_/SI
   shift TT setup +915.8 ps  lane_rst_n -> u_lane0/lane_rst_n
   shift TT hold -60.3 ps  scan_in[26] -> u_channel3.u_read_buffer.g_slot[60].stored_tag[0]$_DFF_P_/SI
   shift FF setup +913.9 ps  lane_rst_n -> u_lane0/lane_rst_n
   shift FF hold -49.6 ps  scan_in[26] -> u_channel3.u_read_buffer.g_slot[60].stored_tag[0]$_DFF_P_/SI

Diagnosis
---------

- Setup. The worst path runs from ``core_reset_n`` on tap 3's register tree to a read buffer register of channel 1 on tap 1's
  tree, through a reset fan-out of five buffers. Its launch clock arrives 104 ps after its capture clock. The ECO's sessions had
  read +5.9 ps at SS, on the flow's placement estimate for the changed nets. The route then drew those nets, and the trunk
  nets under the narrowed rule, on other layers and lengths.
- Shift hold. Most of the 240 endpoints of run 011 are gone. The rest end on registers behind clock gates (for example
  ``scan_in[26]`` to a gated read buffer slot). With ``scan_en`` held at its port, OpenSTA passes no clock through a gate whose
  SE is 1, so these registers were never timed or repaired in shift by the flow. Sign-off times them. A probe on this
  database with only the scan flops' SE pins held read -55.1 ps at FF on that path, where the stock SDC reported nothing.
- Clock slew. The 440 size steps of the ECO cleared all but three gates, which stand far from their registers at their largest
  size (``u_channel1.u_deskew.u_settings_gate.u_cell_channel2`` at 127.8 ps at SS).
- M7.W.3. The trunk's rule has 0.064 um on M7 as on M6, an even multiple of the minimum width. Narrowing it on M6 moved jogs
  onto M7.
- The port buffers and M6.W.3 are closed, so their pending rows were removed.

Fixes that followed
-------------------

A second ECO round on this database (run 014, commits d9d4cb1 to 7d3c83a) holds ``scan_en`` at the scan flops in every shift
session, and in flat timing. It repairs with margins of 20 ps for setup and 15 ps for hold. It puts a buffer at the registers'
centre for a clock driver that is still over the limit at its largest size, and it narrows the rule on M7 as well.

Own checks
----------

- ``make flat-timing`` on this database (``FLAT_TOP_RESULTS`` set to the ``eco`` variant): FAIL, 14 misses. Setup -56.6 ps on
  ``core_clk`` and -7.0 ps on ``cfg_clk`` at SS, func hold -8.7 ps at FF, shift hold -78.2 ps at SS and -64.1 ps at FF,
  insertion 602.7 ps, partition pins 452.2 to 492.9 ps. The Gray pointers (123.1 ps and 32.3 ps at SS), the ``lane_rclk`` trees,
  the partitions' ``core_clk`` trees (107.2 ps) and the SLVT share (10.6%) pass, as in run 011.
- ``make scan-check-top`` on this database: SCAN PASS, 36 chains, 26,805 flops, in 1,126 s.
- The four-state check runs on RTL and was not repeated.

Partition release run
---------------------

``signoff run signoff/rdp_lane.toml --release`` on the partition of run 007 (its inputs have not changed since) gave
``SIGNOFF PASS rdp_lane: 28 passed`` in about 20 min on four threads, with the recorded figures matching runs/signoff.csv.
