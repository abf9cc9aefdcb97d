Run 014: second ECO round of the top
====================================

``make top-eco``'s second round (commits d9d4cb1 to 150dd7b) on run 013's routed top, on eight threads: sign-off's extraction of
that top, the five sessions of ``flow/rdp_top/eco.tcl``, the route and the final views in the flow variant ``eco2``. Against the
first round it holds ``scan_en`` at the scan flops in the shift sessions (``flow/shift_gates.sdc``), repairs with 20 ps of
setup and 15 ps of hold margin, puts a buffer at the registers' centre for a clock driver that misses the leaf slew at its
largest size, and narrows the trunk's rule on M7 as well as M6.

Sessions
--------

.. code-block:: text

   func        entry: setup -42.3 ps (SS), hold -8.7 ps (FF)
               34 size steps on clock gates and leaf buffers, 3 leaf buffers at register centres
               exit: setup +14.6 ps (SS), hold +15.0 ps (FF)
   shift_fast  entry: hold -55.2 ps, the registers behind clock gates now timed; exit +15.0 ps
   shift_slow  entry: hold -11.0 ps; exit +21.9 ps
   setup       entry: setup -58.0 ps (SS), the shift hold buffers on shared paths
               exit: setup -2.1 ps (SS), hold +7.3 ps (FF)
   route       2,197 nets to route again, 76 of them under the trunk's rule (narrowed on M7)

The setup session did not reach its margin: the shift hold buffers cost functional setup on paths that both modes share, and
sizing and new buffers alone took it back to -2.1 ps.

Detailed route
--------------

The first route stopped in its third pass, on pins of two nets that the round had not changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_channel0.u_read_buffer.g_slot\[10\].stored_tag\[0\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_channel2.u_read_buffer.g_slot\[53\].stored_tag\[7\]$_DFF_P_/D does not have access point

The second is the pin on which run 012's first route stopped. The route step now takes a list of such pins for each round
(``flow/rdp_top/eco2_reroute_pins.txt``) and routes their nets again from new guides. The second route finished:

.. code-block:: text

   pass   violations   elapsed
   0           4,328   39 min 01 s
   1             369   34 min 21 s
   2             264    8 min 11 s
   3               2    6 min 55 s
   4               0    0 min 15 s
   total 1 h 28 min 44 s, peak 23.8 GB

Sign-off
--------

``signoff run`` on the variant ``eco2`` (``--record``, 41 min on ten threads): ``SIGNOFF FAIL rdp_top (not signed off): 25
passed; failed: drc, slack; open: clocks, electrical``. Both failures are pending rows with nothing left under them (hold in
both modes and M7.W.3), which were then removed, so the same run reads OPEN on the rows that remain.

.. list-table::
   :header-rows: 1

   * - item
     - run 013
     - run 014
   * - setup, func, SS
     - -42.3 ps, 33 endpoints (-884.3 ps)
     - -28.0 ps, 26 endpoints (-468.3 ps)
   * - hold, func, worst corner
     - -8.7 ps at FF, 7 endpoints
     - +3.5 ps at FF, met
   * - hold, shift, SS / TT / FF
     - -76.8 / -60.3 / -49.6 ps
     - +20.7 / +17.1 / +8.3 ps, met
   * - slew over 320 ps, SS / TT / FF
     - 12 / 4 / 1 pins, worst 524.2 ps
     - 11 / 4 / 1 pins, worst 524.8 ps
   * - register clock slew at TT
     - 114.3 ps, 22 pins
     - 68.9 ps, 15 pins
   * - drawing rules
     - 2 markers of M7.W.3
     - none
   * - port budgets (worst at SS)
     - ``rrC_ready`` -8.3 ps, ``axi_*`` inputs -7.0 ps
     - all met (``rrC_ready`` +8.2 ps)
   * - ``core_clk`` insertion, partition pins (``make top-clocks``)
     - 602.7 ps, 451.3 to 492.0 ps
     - 603.8 ps, 456.2 to 494.0 ps (skew 82.8 ps)
   * - static IR drop, power
     - 1.72%, 87.0 mW
     - 1.71% (10.7 mV), 87.1 mW
   * - standard cells
     - 41,290
     - 42,174

Worst path of each mode and corner (sign-off's timing tables):

.. code-block:: text

   func SS setup -28.0 ps  core_reset_n$_DFF_P_/QN -> u_channel1.u_read_buffer.release_odd[1]$_SDFFE_PN0P_/D
   func SS hold +20.7 ps  u_channel1.u_deskew.g_lane[0].u_check.held[4]$_SDFFE_PP0P_/QN -> u_channel0.u_deskew.offset[3]$_DFF_P_/SI
   func TT setup +107.4 ps  rr2_ready -> u_channel2.u_read_buffer.u_odd_sram.u_macro/ce_in
   func TT hold +17.0 ps  axi_arvalid -> u_regs.axi_rdata[18]$_SDFFCE_PN0P_/D
   func FF setup +159.6 ps  rr2_ready -> u_channel2.u_read_buffer.u_odd_sram.u_macro/ce_in
   func FF hold +3.5 ps  axi_arvalid -> u_regs.axi_rdata[18]$_SDFFCE_PN0P_/D
   shift SS setup +916.2 ps  lane_rst_n -> u_lane0/lane_rst_n
   shift SS hold +20.7 ps  u_channel1.u_deskew.g_lane[0].u_check.held[4]$_SDFFE_PP0P_/QN -> u_channel0.u_deskew.offset[3]$_DFF_P_/SI
   shift TT setup +915.8 ps  lane_rst_n -> u_lane0/lane_rst_n
   shift TT hold +17.1 ps  u_channel1.u_deskew.g_lane[0].u_check.held[4]$_SDFFE_PP0P_/QN -> u_channel0.u_deskew.offset[3]$_DFF_P_/SI
   shift FF setup +913.9 ps  lane_rst_n -> u_lane0/lane_rst_n
   shift FF hold +8.3 ps  u_regs.lane_offset[7]$_SDFFE_PN0P_/QN -> u_channel0.u_deskew.largest_offset[3]$_DFF_P_/D

Own checks
----------

- ``make flat-timing``: FAIL, 12 misses. Setup -38.3 ps on ``core_clk`` at SS, insertion 603.8 ps, partition pins 457.1 to
  494.9 ps, and shift hold -50.3 ps at SS and -64.7 ps at FF on lane chain outputs (``scan_out[22]`` the worst, 6 endpoints at
  FF), which the top's sign-off times against the lane clock ports since it reads the partitions' functional views. Functional
  hold, the Gray pointers, the ``lane_rclk`` trees and the SLVT share pass.
- ``make scan-check-top``: SCAN PASS, 36 chains, 26,805 flops.
- ``make top-clocks``: FAIL on insertion and partition pins as above.
- ``make views-top`` and ``make views-check`` on this top: every view of both levels reads back (0 misses in each mode, both
  GDS files open); ``make integration-fails``: all six faults caught.

Diagnosis
---------

Every hold miss of runs 011 and 013 is gone, in both modes, and so is every drawing rule. What is left follows from the trunk and
from the scan ports' nets:

- Setup. The worst paths are those of run 013, the core reset's fan-out from tap 3's tree into channel 1's registers, whose clock
  arrives about 100 ps earlier. The setup session ended at -2.1 ps, because the shift hold buffers on paths that both modes
  share cost 72 ps of functional setup (+14.6 to -58.0 ps), and sizing and new buffers alone won back 56 ps. The route lost
  the rest. Two ECO rounds on the same tree have not closed setup. The cause is the clock branches' imbalance on the routed trunk,
  which the ECO does not change.
- Slew. The 11 pins at SS are the gates behind ``scan_clk`` and ``scan_mode`` and their nets. Both modes hold those ports
  constant, so neither the flow's repair nor the ECO's buffers them. The stitch has to build their buffering.
- Clock slew. 15 register clock pins remain at up to 68.9 ps at TT; they were not traced further in this run.
