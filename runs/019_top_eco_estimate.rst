Run 019: the ECO round with the changed nets estimated after the SPEF read
=========================================================================

Run 016's routed top (``make top-final``, unchanged) repaired by one ECO round with the flow of commit c971030
(``make top-eco TOP_LANE_VIEW_STAGE=routed``, twelve threads). The round is run 018's, plus one fix: every net dropped from
sign-off's SPEF is estimated again after the read.

The cause that the fix removes
------------------------------

``read_spef`` replaces a scene's parasitics wholesale. The nets that a session drops from sign-off's SPEF (their set of pins
changed since the routed top) were estimated before the read, so after it they kept only their pin capacitance and no wire. In
run 018 the leaf net of the four offset registers of channel 1 read 8.6 fF against 30.2 fF extracted, and their new 74 um clock
branch read 0 ps of wire, so the round's hold repair saw those registers' clock about 24 ps early at FF and left them 10.1 ps short
in sign-off. Run 018's record says that the placement estimate stood for those nets; it did not, since the read had removed it.
The same cause explains the -16.2 ps that the sessions after ``func`` read on ``u_status.counter_clear_q[22]`` in run 018: that
net had only gained a hold buffer, and it too lost its wire to the read.

With the fix (``load_parasitics`` in ``flow/rdp_top/eco.tcl`` calls ``estimate_parasitic_net`` on each dropped net after the
reads, and stops with an error if such a net is not found), a probe on run 018's routed top read the new branch at 18.1 ps of
wire against 16.7 ps in sign-off's extraction, and the worst hold endpoint at -12.1 ps against sign-off's -10.1 ps.

ECO round
---------

Figures read off the round's session logs:

.. code-block:: text

   clocks      entry (TT): setup +97.2 ps, hold -26.9 ps; u_cell_leaf_0_net: 4 of 15 sinks beyond a gap of 92.6 um,
               buffered at (201.6, 69.0); 2 size steps, 1 leaf buffer
   func        entry: setup -31.1 ps (SS), hold -41.7 ps (FF); 33 size steps; exit: setup +7.2 ps (SS), hold +15.0 ps (FF)
   shift_fast  2,540 nets off the SPEF and estimated; entry: hold +4.2 ps (FF), 26 cells added; exit +15.0 ps
   shift_slow  entry: hold +20.3 ps (SS), nothing added
   setup       entry: setup -23.6 ps (SS); exit: setup +6.0 ps (SS), worst u_channel1.u_read_buffer.dispatched[7]
               (RSZ-0062); hold at FF +12.9 ps after it
   route       detailed route passes ended at 15 and then 0 violations; the trunk's taps 98.1, 98.7 and 82.5% on M6 and M7

The sessions after ``func`` now read functional hold at FF as ``func`` left it (+12.9 against +15.0 ps), where run 018's read
-16.2 ps. The round took 86 min (07:31 to 08:57) from extraction to the final views and GDS, beside a clean-checkout build that
shared the machine for its first 47 min (07:38 to 08:25, then stopped).

Not signed off
--------------

The machine that held this run's work folder was replaced before ``make top-signoff`` was run on the result, and the round's
databases went with it. Its figures above are the ECO's own timing, not sign-off's, and the round's picture was not written.
Run 020 builds the same flow again from a clean checkout.
