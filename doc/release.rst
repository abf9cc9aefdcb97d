Kangra-RDP release notes
========================

Current sources (after release 1.0, not released)
--------------------------------------------------

The sources on ``main`` differ from release 1.0 in four ways: ``rrC_ready`` has an input budget of 600 ps and the return port
is a registered-ready stage with one skid entry; a lane reset can no longer let a half pop a stale elastic-buffer entry as good
data; ``LANE_STATUS`` holds a burst 256 or more cycles late in training at 31; and a lane reset no longer counts an arrival error
for a burst written before it. Both levels are laid out from them, the top with three post-route rounds (run 031,
``runs/031_reference_register.rst``).

They are not signed off, so they are not a release. ``signoff run`` gives SIGNOFF PASS for the partition in both modes at every
corner. The top passes every check but routing and drawing rules, which find one M3 corner 20 nm from the clock trunk net
``core_tap_3`` (rule M3.S.6), and the project's clock report and flat timing read ``core_clk`` skew at 117.6 ps against 100 ps
(``signoff/pending``). Every setup and hold figure passes.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup (ps)
     - worst hold (ps)
     - verdict
   * - ``rdp_lane``
     - +81.7 (func, SS)
     - +5.6 (FF)
     - SIGNOFF PASS
   * - ``rdp_top``
     - +11.8 (func, SS)
     - +8.5 (func, FF; shift, BC)
     - SIGNOFF FAIL on routing and drawing rules (one M3 corner at the clock trunk), listed as pending

The project's own checks on the same databases: the Gray pointer report, the scan shift simulation of all 36 chains and the
four-state reset check pass; the clock report and flat timing fail on ``core_clk`` skew alone (flat timing: setup +5.0 ps, hold
+8.5 ps). ``make views`` wrote the hand-off views of both levels from this layout and read them back. ``--release`` was not run,
since nothing may be open for it.

Release 1.0
-----------

Release 1.0 is commit e6174f4 ("Release 1.0"). ``make signoff`` from a clean checkout of it, with an empty work folder
(run 022, 2 h 7 min), gave SIGNOFF PASS at both levels, every own check passing, and every figure of run 021 unchanged. Its design and flow are those that run 021 built from an empty work
folder and signed off: the stages by the flow of commit d832578, sign-off, the project's checks, the views and the integration
notes with the configuration of commit 3605d39 and the views' constraints of the release commit. Between commit d832578 and the
release commit no RTL, constraint file or flow stage input changed; the changes are the sign-off configuration (shift timed on the
partitions' shift views), the sign-off command lines in ``flow/rdp_top/top.mk`` and ``flow/views.mk``, the shift SDC written into
the views, ``signoff/pending`` (emptied), the records and the documents.

Sign-off verdict
----------------

``signoff run`` on each level, with the locked limits (run 021):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corners
     - worst setup (ps)
     - worst hold (ps)
     - verdict
   * - ``rdp_lane``
     - func
     - SS, TT, FF
     - +65.1 (SS)
     - +8.6 (FF)
     - SIGNOFF PASS, and PASS with ``--release``
   * - ``rdp_lane``
     - shift
     - SS, TT, FF
     - +463.4 (SS)
     - +2.7 (FF)
     - (the same run)
   * - ``rdp_top``
     - func
     - SS, TT, FF
     - +17.5 (SS)
     - +7.1 (FF)
     - SIGNOFF PASS, and PASS with ``--release``
   * - ``rdp_top``
     - shift
     - WC, TC, BC (the kit's SS, TT and FF Liberty and RC, named apart so that the partitions' shift views are read)
     - +923.1 (WC, recovery)
     - +1.2 (BC)
     - (the same run)

Both runs also judge function (bench, coverage, mutants, gate simulation, equivalence), structure and crossings, clocks, slew and
load, parasitics, the routing and drawing rules, LVS as far as the kit allows (no device extraction in ASAP7), power, static IR
drop and the die area goals. The project's own checks pass on the same databases: flat timing of the whole hierarchy in both modes
at SS and FF, the clock report, the Gray pointer report of all eight lanes at SS and FF, the scan shift simulation of all 36 chains
and the four-state reset check. The record of run 021 gives each figure and the wall time of each stage.

Views delivered
---------------

``make views`` writes them from the signed-off databases, and ``make views-check`` reads each back:

.. list-table::
   :header-rows: 1

   * - view
     - ``rdp_top``
     - ``rdp_lane``
   * - layout
     - ``rdp_top.gds``, partitions merged in, SRAMs as the kit's empty stubs
     - ``rdp_lane.gds``
   * - abstract
     - ``rdp_top.lef``
     - ``rdp_lane.lef``
   * - netlist
     - ``rdp_top.v``
     - ``rdp_lane.v``
   * - timing
     - ``rdp_top_CORNER_MODE.lib``, corners ``slow``, ``typical``, ``fast``, modes ``func``, ``shift``
     - ``rdp_lane_CORNER_MODE.lib``, the same six
   * - parasitics
     - ``rdp_top_CORNER.spef``, sign-off's extraction, three corners
     - ``rdp_lane_CORNER.spef``
   * - constraints
     - ``rdp_top_func.sdc``; ``rdp_top_shift.sdc`` with the lane-port file that sign-off reads in shift
     - ``rdp_lane_func.sdc``, ``rdp_lane_shift.sdc``

Each Liberty view is written in a session with one corner loaded, from an SDC without ``set_driving_cell``. The partition's shift
views are the ones the top's sign-off, flat timing and post-route ECO read in shift. *Kangra-RDP integration notes* gives the
outline, pins, clocks and their arrivals, resets, scan chains, constraints, power and IR drop.

Known limits and weaknesses
---------------------------

- Small margins at the top: hold +1.2 ps in shift at FF (``rr0_ready`` on its 0 ps minimum input delay), +7.1 ps functional at
  FF; setup +17.5 ps at SS.
- Flat timing's worst shift hold is +1.8 ps at SS, on ``scan_clk`` (run 021).
- The tree and global-route stages of the top read the partitions' functional views in shift; only the post-route ECO repairs
  shift hold on their shift views.
- After the ECO's filler placement OpenROAD's placement check names four cells under blocked layers (DPL-0010); sign-off's
  placement, routing, drawing-rule and LVS checks pass on the result.
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and the partitions
  are traced to their pins at the top.
- Sign-off's drawing-rule check ran on 110 of the top's 546 windows, as the command draws them, and does not judge 20 rules
  that stock blocks break too.
- The functional weaknesses of the specification's Known limits stand: an extra burst inside a gap-free stream is found only at
  the next gap; an overflow during a flush is not counted; the synchronized read pointer can be stale for about six lane edges
  after a lane reset with a stopped lane clock; a lane whose counting cycle moves by one can leave a one-cycle gap at the return
  port.
- Three top mutants survive and one partition mutant shows only in unspecified outputs (README, Open items).
- The locked cell limits are twice the requirements' estimates; the specification, Sizes and limits, corrects the planned
  sizes.

Estimates that rest on the SRAM's typical-only model
----------------------------------------------------

The kit's ``fakeram7_64x256`` has one typical Liberty. Every figure that rests on it is an estimate:

- every SRAM timing arc at SS and FF, and so the read-buffer paths into and out of the macros (10% derate on the macro, and
  the flow keeps the kit's usual spread from TT in hand);
- the SRAMs' power (3.0 mW per macro at every corner) and the 3 mW per macro that sign-off adds, so sign-off's 87.07 mW and the
  power split of the integration notes;
- the top's static IR drop, which that power drives (1.48% VDD and 1.21% VSS), and the sums with the partition (1.70% and
  1.44% against 3%).
