Run 030: both levels laid out again with the lane read side's arrival repair; the top misses setup on the rrC_ready paths
=========================================================================================================================

A lane reset in traffic with the arrival check on could count an arrival error on a lane whose burst had been written before
the reset. The read side held ``burst_arrived`` at 0 from the asynchronous assertion of its pointer reset state
(``pointer_live``), while the channel stops judging arrivals only one register later (``pointer_down`` in the partition, then
``any_lane_in_reset`` at the top). A burst whose counting edge fell between the two was taken out of the count while its half
was still judged, so the channel counted it missing, set its sticky bit and started the drain one edge early. The returned data
was right.

The repair (commit 9eee062) holds ``burst_arrived`` by ``pointer_down``, the register that also shows the reset to the channel.
The channel therefore ignores the lane from the cycle in which arrivals are first held. ``burst_avail`` and overflow keep the
asynchronous hold, since the pointer's jump must never be popped. The jump reaches ``burst_arrived`` two edges after the first
synchronizer flop can take it, and ``pointer_live`` falls within the crossing's 750 ps bound of the jump's lane edge, so
``pointer_down`` has risen in time (specification, Lane reset). ``riC_ready`` still falls at the fourth ``core_clk`` edge after
``lane_rst_n`` (the third when a lane edge comes first), and a lane leaves reset at the same edge as before.

The bench's new step ``pointer_reset`` (in the ``lane_reset`` run, commit 68c2243) puts a lane's write-pointer update -175 to 3,693 ps before
the fall of ``lane_rst_n``, in steps of 1/8 cycle, at eight phases on lanes with ``OFFSET`` 0 and 12, and requires every
``ARRIVAL_COUNT``, ``OVERFLOW_COUNT`` and ``LANE_STICKY`` to read 0 after each round.

.. code-block:: text

   RTL before the repair   BENCH FAIL; first: ARRIVAL_COUNT4 reads 1, lane 4 (OFFSET 0, phase 382 ps) with the reset
                           996 ps after its pointer update; in a copy of the bench without the error limit 96 of the 544
                           updates counted an arrival error (resets 996 to 1,817 ps after the update, every phase, both
                           offsets)
   RTL after the repair    BENCH PASS; 344 of the 544 bursts counted before the reset; lane_reset run 53,480 cycles

The layout
----------

``make signoff`` on commit 9eee062 first stopped at the top's global route stage: the trunk route check found ``core_tap_3``
only 63.2% on M6 and M7, where the flow requires 80%. The global router had given the net M6 and M7 guides, but the
detailed router, resolving the eight trunk nets together, put 45 um of it on M4 between the delay buffers of the two lane
branches of channel 3 (its first pass had left M6 spacing and rectangle violations at one of them). In run 029 the same net was
80.7% on M6 and M7 with its buffers a row apart from where they now are. A net under 80% is now routed again alone on its
guides with the other seven held as special wires (commit 7c22454), which gave it 98.4% with no violation, and
``make signoff`` was started again; the partition and the top up to the clock tree were not rebuilt (their stamps matched).

The second post-route round's detailed route then stopped twice on a pin of a net that the round had not changed, without an
access point (DRT-1231): first ``u_channel0.u_return_port.skid_data[108]/SE``, then, with that pin's net routed again,
``u_channel0.u_read_buffer.g_slot[47].stored_tag[7]/SE``. Each joined the round's own pin file
(``flow/rdp_top/eco2_reroute_pins.txt``, commits 7745590 and 33ddc28), whose nets are routed again from new guides, as the first
round's file already did for four pins. Each try repeated the round from its first session (38 minutes).

Results
-------

.. code-block:: text

   partition  SIGNOFF PASS rdp_lane: 28 passed; setup +81.7 ps (func, SS), hold +5.6 ps (FF), 5,284 cells, 2.96 mW
   top        SIGNOFF FAIL rdp_top: 28 passed; failed: slack, clocks
              setup/func/SS  -13.8 ps, rr2_ready to u_channel2.u_return_port.rr_data[114]; 104 of 20,094 endpoints miss
              hold/func/FF   +6.0 ps; hold/shift/BC +6.0 ps; hold/shift/WC +16.8 ps
              slew/func/TT   61.8 ps at u_channel1.u_read_buffer.g_slot[49].stored_tag[6]/CLK, 1 of 8,485 pins over 60 ps
              41,258 cells (synthesis), 89.49 mW, IR drop 2.03% VDD and 1.98% VSS
   own        CLOCK REPORT PASSED (core_clk insertion 533.2 ps, skew 90.4 ps at SS); GRAY REPORT PASSED (partition);
              SCAN PASS (36 chains); XCHECK PASS
              FLAT TIMING FAIL: func SS setup core_clk -17.1 ps, 136 endpoints, TNS -1,360.9 ps, worst
              u_channel2.u_return_port.rr_data[114]; hold +25.6 ps (SS) and +6.0 ps (FF) in both modes;
              cfg_clk edge at the ports: up to 28.2 ps before and 152.1 ps after its core_clk edge (SS),
              11.1 ps and 92.4 ps (FF)

Against run 028, the layout that signed off before this repair:

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
     - run 030
   * - top setup, func SS (sign-off)
     - +0.3 ps
     - -13.8 ps
   * - the round's own reading of it
     - +20.2 ps
     - +13.2 ps
   * - top hold, func FF and shift BC
     - +8.4 and +8.0 ps
     - +6.0 and +6.0 ps
   * - register clock slew at TT
     - 54.7 ps
     - 61.8 ps
   * - flat timing setup, func SS
     - -16.8 ps
     - -17.1 ps
   * - partition setup and hold
     - +79.8 and +6.9 ps
     - +81.7 and +5.6 ps

The second round judged the ``rrC_ready`` paths against its own reference register and held them at +13.2 ps, which sign-off
reads at -13.8 ps, and it held the clock leaves to 56 ps on its own reading. Both misses stand in ``signoff/pending``, and the
design is not signed off. No third round was run: in run 028 a third round stopped inside OpenROAD, and this run left no time
for one. ``--release``, ``make views`` and ``views-check`` were not run on this layout.

The layout picture is ``030_top.png``.
