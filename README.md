# Kangra-RDP

Kangra-RDP is the LPDDR5X read data path of a mobile SoC's memory controller, built for ASAP7 at a 1066 MHz core clock. It takes
eight byte lanes from the PHY at 8533 MT/s, each on its own recovered clock, crosses them into the core clock through elastic buffers
with Gray-coded pointers, aligns the two lanes of each x16 channel, decodes the DMI pin (read DBI or link ECC), buffers the bursts in
eight SRAM macros and returns them in DRAM order on four 128-bit read-return ports. Its registers sit behind an AXI4-Lite port. The
lane partition `rdp_lane` is hardened once and placed eight times in the top `rdp_top`.

**The design is not signed off.** On the current sources (run 030) `signoff run` gives SIGNOFF PASS for `rdp_lane`, and for
`rdp_top` every check passes but two: setup at SS misses by 13.8 ps on the `rrC_ready` paths into the return ports, and one
register clock pin has 61.8 ps of slew at TT against 60 ps. The project's own flat timing of the whole hierarchy misses the
same paths by 17.1 ps. All three stand in `signoff/pending` (Open items). Release 1.0 (commit e6174f4, runs 021 and 022) was signed off before `rrC_ready`'s input delay moved to 600 ps, which
its top missed by 72.0 ps at SS (run 023). The return port then became a registered-ready stage with one skid entry, first as an
ECO of release 1.0's routed top that did not close timing (runs 024 to 026). Three RTL faults were found and repaired since: a
lane reset could let a half pop a stale elastic-buffer entry with `rrC_err` 0, `LANE_STATUS` read -32 for a burst 256 or more
cycles late in training, and a lane reset could count an arrival error for a burst written before it. The layout of the first
two repairs signed off at both levels (runs 027 to 029). Both levels were laid out again with the third (run 030,
`runs/030_lane_reset_arrival.rst`).

![Routed top of run 030: eight lane partitions along the south edge, eight SRAMs above them](runs/030_top.png)

## Targets

Figures from run 030 (`make signoff` on the partition and the top after its second post-route round), unless another run is
named.

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 512 bits per core cycle | 512 | bench `workload` (RTL), sign-off gate simulation |
| burst latency, pin to port | at most 14 core cycles | checked in every bench run; 10 in the workload (sign-off's figure) | every bench run |
| no burst lost, corrupted or reordered with random lane phase, 4 cycles of skew and a set-point change | pass | pass: bench `skew` seeds 1 and 2, every lane's phase drawn from the seed, on the RTL and on the synthesized and final netlists | sign-off bench and gate simulation |
| coverage of lines and branches | 90% | 100% at both levels | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 96.7% and 85.0%; partition 93.3% and 100%, by the design's own bench | `signoff --only mutants`, in CI; sign-off |
| partition sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS: setup +81.7 ps (func, SS), hold +5.6 ps (FF) | run 030 |
| top sign-off, both modes, SS, TT and FF | SIGNOFF PASS | FAIL on setup at SS alone (pending); every other check passes | run 030 |
| top setup and hold | no violation | **setup -13.8 ps** (func, SS, `rr2_ready`, 104 endpoints); hold +6.0 ps (func, FF, and shift at the kit's FF corner, named BC) | sign-off; flat timing: setup -17.1 ps on the `rrC_ready` paths (Open items), hold +25.6 ps at SS and +6.0 ps at FF in both modes |
| PHY inputs 375 ps; read issue 470 ps; read return 515 ps (`rrC_ready` 600 ps); registers 845 ps | no violation at the ports | all met (table below) | sign-off |
| `core_clk` insertion and skew (top, SRAMs, partitions) | 595 ps, 100 ps | 533.2 ps and 90.4 ps at SS, routed; port to partition pin 409.8 to 422.5 ps against 445 | `make top-clocks` |
| register clock slew at TT | at most 60 ps | **61.8 ps**, 1 of 8,485 register clock pins over (pending) | sign-off |
| slew, every pin at SS, TT and FF | at most 320 ps | met | sign-off |
| die area (outline of the RTL freeze) | at most 1,960 um2 partition, 53,500 um2 top | 1,951.7 and 53,407.6 um2 | sign-off |
| partition `core_clk` tree | 150 ps | 104.3 ps at SS, worst of eight, timed flat | flat timing |
| `lane_rclk` insertion and skew in a partition | 350 ps, 80 ps | 271.9 ps and 53.9 ps at SS from the top's port | flat timing |
| Gray pointer bits to first synchronizer, spread per pointer | 750 ps, 300 ps | at most 137.9 ps and 41.6 ps, all eight lanes timed flat at SS and FF | flat timing; `make lane-gray` |
| static IR drop | 0.8% partition, 2.2% top, 3% both | 0.27% VDD, 0.24% VSS (partition); 2.03% VDD, 1.98% VSS (top); 2.30% and 2.22% added | sign-off (integration notes, Power grid and static IR drop) |
| SLVT share | at most 25% | 8.2% partition, 9.5% top (routed) | flat timing |
| scan chains shift end to end | every chain | routed top: 36 chains pass; routed partition: 3 chains pass | `make scan-check` |
| no control output unknown after reset | pass | pass at both levels (RTL, Icarus) | `make xcheck` |
| cells | 19,000 partition, 17,000 top (estimates) | 5,284 and 41,258 at synthesis (sign-off's count); 6,632 and 48,103 standard cells routed (flat timing's count) | run 030; the specification, Sizes and limits |

### Port budgets

The worst functional slack at each port group, from sign-off's timing tables of run 030 (`make integration-ports`). A port
group's input figure is the worst endpoint whose worst path starts at one of its ports, and its output figure the worst of its
ports.

| ports | budget | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|---|
| `phyN_*` | 375 ps in | +196.8 | +107.8 | +377.5 | +55.1 |
| `riC_*` inputs | 470 ps in | +81.2 | +55.2 | +234.9 | +15.0 |
| `riC_ready` | 515 ps out | +161.3 | +155.3 | +272.7 | +81.6 |
| `rrC_ready` | 600 ps in | -13.8 | +33.4 | +110.8 | +15.8 |
| `rrC_*` outputs | 515 ps out | +156.6 | +97.2 | +294.7 | +37.4 |
| `axi_*` inputs | 845 ps in | +30.8 | +72.8 | +493.1 | +22.5 |
| `axi_*` outputs | 845 ps out | +660.6 | +109.0 | +823.4 | +56.0 |

## Using it

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and the machine's
`signoff` command, which is the project's sign-off and is required. `make model` also needs rumur (Debian package `rumur`).

- `make ci` is the test command, and `.ci/run` runs it on a clean checkout. It runs the reference model's unit tests; `signoff run`
  for lock, design, bench, mutants and coverage at both levels; the partition's flow through placement with the project's
  floorplan and constraint checks and their expected-failure cases; and `signoff run --early` on the placed partition and the
  synthesized top.
- `make signoff` builds both levels from a clean checkout to GDS (the top on the routed partition's views), then runs the full
  `signoff run` of the partition and of the top and the project's own checks on the routed top: the partition's Gray pointer
  report (`make lane-gray`), the top's clock report (`make top-clocks`), flat timing of the whole hierarchy (`make flat-timing`),
  the scan shift simulation (`make scan-check`) and the four-state reset check (`make xcheck`). It takes hours and runs outside
  CI. Each own check has a target that must see it fail on a bad input (`lane-gray-fails`, `top-clocks-fails`,
  `flat-timing-fails`, `scan-check-fails`, `xcheck-fails`). `make channel` runs the channel unit bench and `make model` the
  Murphi models, both outside CI.
- `eco/` holds the ECO that carried the `rrC_ready` change to release 1.0's routed top (runs 024 to 026). That change is now
  in the sources and both levels are laid out from them, so the ECO is no longer built and CI does not run it. Its patch,
  scripts and `eco/r11.mk` run at commit bb7caff, where the patch still applies to the sources.
- Stage targets of each level: `make lane-place`, `lane-cts`, `lane-route`, `lane-final`, `lane-views`, `lane-signoff`, and
  `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-signoff`. A stage reruns only when the
  content of its inputs changes. `top-eco` is the top's post-route ECO (`flow/rdp_top/eco.tcl`), two rounds by default
  (`TOP_ECO_ROUNDS`). A round has `signoff run --only parasitics` extract the routed top, holds register clock leaves to 56 ps at
  TT in a session with TT alone, repairs port buffers, slew, setup and hold in both modes on those parasitics (the shift sessions
  on the partitions' shift views; a net whose pins changed is estimated again after sign-off's SPEF is read), routes the
  changed nets again with the trunk held and a keep-out around the trunk's M4 and M5 descents, and writes its final views and GDS
  in a flow variant of its own (`eco`, `eco2`). The second round repairs the first one's routed result on sign-off's extraction
  of it, one corner a session, with three reloads of that extraction after each repair. Sign-off and the project's own checks
  read the last round's routed top.
- `make signoff` runs the partition's sign-off and Gray report beside the top's back end, and the top's clock report, flat
  timing, scan simulation and four-state check beside its sign-off run. Each step's log, wall time and exit status go to
  `build/signoff_steps/`. Threads are pinned per stage in the stamps: eight, and twelve for the top's detailed route and ECO
  round. Run 029 took 3 h 51 min from an empty `build/` on 15 cores: the partition to its views 33 min, the top from synthesis
  to the second post-route round's final views 2 h 53 min (to the routed database 1 h 21 min, first round 44 min, second round
  48 min), its sign-off 25 min (runs/029_clean_signoff.rst).
- The top's sign-off names the kit's three corners twice: SS, TT and FF time the functional mode, and WC, TC and BC, the same
  Liberty and RC, time shift, so that sign-off takes the partitions' shift views there (a macro's Liberty is chosen by corner
  name). `make top-signoff` passes the views' folders with `-D`.
- `make views` writes the hand-off views of both levels into `build/views/rdp_lane/` and `build/views/rdp_top/` (GDS, LEF,
  Liberty per corner and mode, netlist, sign-off's SPEF per corner, SDC per mode) and reads every view back (`views-check`,
  with `views-check-fails`). `make integration` rebuilds the generated tables of the integration notes
  (`doc/integration.rst`) and the port budget table below, with `integration-fails`.
- `make model` runs the Murphi models of the channel protocol.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the SRAM model |
| `tb/` | the top-level self-checking testbench |
| `model/` | the Python reference model, the vector generator and the Murphi models |
| `tests/` | model unit tests, generated vectors (`tests/cases/`), the partition's unit bench, the scan shift simulation, the four-state check, CI targets |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks of each level, scan scripts, flat timing, the Gray pointer report, the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Open after run 030:

- Sign-off of the top misses functional setup at SS by 13.8 ps on 104 endpoints, the `rrC_ready` paths into the return ports,
  worst `rr2_ready` into `u_channel2.u_return_port.rr_data[114]`. The second post-route round had held them at +13.2 ps on its
  own reading. Each port budget counts from the register nearest the clock's mean arrival, and the round's sessions choose
  another reference register than sign-off does: they read the SDC before any parasitics, and in shift with `scan_en` held at
  its port, where OpenSTA passes no edge through a clock gate, so the gated registers drop out of the mean. Run 028's top passed
  at +0.3 ps on the same flow (round's reading +20.2 ps). A probe that read sign-off's extraction before the SDC and held the
  scan flops' SE pins instead chose sign-off's register and read sign-off's slack exactly (run 028 record); a third round in that
  order stopped at its first setup move, twice, on a segmentation fault inside OpenROAD (`grt::GlobalRouter::addDirtyNet`), and
  the same fault came with the flow's own reading order, so it is not caused by the order. Not solved.
- Flat timing (`make flat-timing`, an own check) misses the same paths by 17.1 ps on 136 endpoints. Flat timing's reference
  register takes in the partitions' core-side registers as well, while sign-off sees the partitions through their views. On
  these paths 187 ps lie between the port and the register in run 029: a hold buffer at the port, the input buffer, two levels
  of fanout buffers to the port's 142 select gates, a rebuffer and the select gate; the return port's registers are clocked
  before the reference register. An SLVT swap of every cell on the four ports' cones gained only 4.8 ps in a probe (run 029
  record). Closing them needs a later clock at the return port's registers, which the hold margin at FF on the same ports
  limits, or fewer levels to the select gates; neither has been tried. Best figures: sign-off +0.3 ps and flat timing -16.8 ps
  (runs 028 and 029), run 030 -13.8 and -17.1 ps.
- `make signoff` therefore ends in failure on the top's sign-off and on flat timing; every other step passes (run 030).
- Sign-off of the top also reads one register clock pin at 61.8 ps of slew at TT against 60 ps (`u_channel1.u_read_buffer.g_slot[49].stored_tag[6]`), listed as pending; the round holds clock leaves to 56 ps on its own reading.
- The top's hold margins are +6.0 ps functional at FF and in shift at FF (sign-off, run 030).
- The integration notes give sign-off's mean clock arrivals; the clock report's mean over the top's registers reads 34.8 ps later
  for `core_clk` at SS. The difference is not reconciled.
- `eco/` holds the ECO of runs 024 to 026, outside the build and CI; it runs at commit bb7caff.

`signoff/pending` lists what is open, each with its best figure and cause: the row `rdp_top:slack:setup/func/SS`, the one
sign-off item that fails (run 030's sign-off ran before the row was added and ends SIGNOFF FAIL), and the project's own row
`flat_timing`. There is no 'tool:' row. Closed earlier
(run 021 unless named), and what still deserves attention:

- Top hold at FF, missed in runs 017 and 018 on the offset registers of channel 1 (-12.9 and -10.1 ps), passes: those registers'
  new clock branch is estimated again after sign-off's SPEF is read (commit c971030), since `read_spef` replaces the estimate made
  before it. The margins left are small: hold +7.1 ps functional at FF (`u_status.counter_clear_q[22]`) and +1.2 ps in shift at
  the kit's FF corner (`rr0_ready` into `u_channel0.u_return_port.first_sent`, a port path on its 0 ps minimum budget), and
  setup +17.5 ps at SS.
- The trunk, split and taps lie 98 to 100% on M6 and M7 (tap 3 82.5%), as built by the route stage of run 021, and `core_clk`
  reaches the top's registers in at most 531.3 ps (595 allowed) and the partition pins in 396.9 to 413.4 ps (445).
- The ECO's route can stop on a pin of an unchanged net without an access point (DRT-1231, once in run 017); the round's pin
  file (`flow/rdp_top/eco_reroute_pins.txt`) routes such nets again.
- After the ECO's filler placement, OpenROAD's placement check reports four cells under blocked layers (DPL-0010), in runs 016
  and 021 alike; the round logs it and goes on. Sign-off's placement, routing, drawing-rule and LVS checks pass on the result.
- The branch balance's delay buffers take names that can be the names of nets, which sign-off's extraction check reads as
  unannotated; `final_names.tcl` renames those nets before the final views. The balance's own naming is unchanged.
- Sign-off's own `clock_latency_ns` and `clock_skew_ns` figures (618.1 and 103.3 ps, run 030) are those of `scan_clk` in
  shift, from its port through both clock muxes; the specification's insertion and skew limits bind `core_clk`, which the
  project's clock report and flat timing judge.
- The locked cell limits (38,000 for the partition, 34,000 for the top) are twice the requirements' estimates of 19,000 and 17,000.
  They cap only the synthesized netlist, which sign-off counts as 5,284 and 41,258 cells (run 030), and the specification
  corrects the planned sizes.

Known weaknesses, also in the specification's Known limits and the testbench notes:

- The testbench's check that every lane edge falls at its phase compares with the same variable that drives the clock, so it
  catches a driver that ignores a phase but not a run that sets a wrong one. A phase set while a lane runs stretches one low time
  by up to two periods; the runs set phases only while the lanes are idle.
- A flop that samples the assertion of a partition's pointer reset state (asserted asynchronously) can go metastable; either
  value it resolves to is safe, and the resolution time is a full cycle.

- An extra burst inside a gap-free stream is found only at the next gap, and an overflow during a flush is not counted.
- The bench's `pointer_reset` step steps the lane reset on a fixed grid, so each phase meets one position of the reset against
  the core edge and one reset length. Every lane clock runs through each reset, and the other lanes' edges decide whether a
  reset just before a core edge is first seen through the target lane. `LANE_STATUS` is required to show the target burst
  counted when the reset comes late, but not to show it dropped when the reset comes before the write.
- The synchronized read pointer can be stale for about six lane edges after a lane reset with a stopped lane clock.
- Four top mutants survive the design's own bench: one is caught only by the ready bench's `full_wrap` test (64 reads
  outstanding in a channel), two are proved by argument to change nothing, and one needs 65,535 overflows. Two partition mutants
  survive: one shows only in outputs that are not specified while `out_valid` is low, and one changes `burst_avail` in the cycle
  after a pop, which only the partition's unit bench checks; that bench does not count at a release (testbench notes, Mutant
  survivors).
- The top's shift SDC as handed off (`build/views/rdp_top/rdp_top_shift.sdc`) is the one that sign-off reads:
  `constraints/rdp_top_shift.sdc` followed by `constraints/rdp_shift_lane_ports.sdc`, which counts the PHY inputs and the lane
  chains' scan ports from `scan_clk`, as the partitions' shift views time them. The first file alone still defines
  `scan_lane_clk` on the lane ports, for the partitions' functional views that the tree and global-route stages read in shift.
- The tree and global-route stages keep the partitions' functional views in shift, since with the shift views their hold repair
  ran out of buffers on the PHY inputs; the post-route ECO's shift sessions read the shift views and repair those paths.
- The bench's `core_reset` run checks that the four channels take their first read at one edge after the release. A copy of
  the core reset's last stage that released late on one partition alone, or on the status counters alone, is not seen at the
  ports (the bench may not reach inside the design); the copies are one RTL statement each, fed from the same synchronizer.
- The four-state check runs on RTL, where an unknown branch condition is taken as false, so an X that reaches only a condition
  can pass it.
