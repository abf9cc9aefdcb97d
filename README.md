# Kangra-RDP

Kangra-RDP is the LPDDR5X read data path of a mobile SoC's memory controller, built for ASAP7 at a 1066 MHz core clock. It takes
eight byte lanes from the PHY at 8533 MT/s, each on its own recovered clock, crosses them into the core clock through elastic buffers
with Gray-coded pointers, aligns the two lanes of each x16 channel, decodes the DMI pin (read DBI or link ECC), buffers the bursts in
eight SRAM macros and returns them in DRAM order on four 128-bit read-return ports. Its registers sit behind an AXI4-Lite port. The
lane partition `rdp_lane` is hardened once and placed eight times in the top `rdp_top`.

**The design is not signed off.** On the current sources (run 031, `runs/031_reference_register.rst`) `signoff run` gives
SIGNOFF PASS for `rdp_lane`. For `rdp_top` every timing, clock, power and function check passes, and two checks fail on one
and the same spot: the routing check and the drawing-rule deck each find one M3 corner 20 nm from the clock trunk net
`core_tap_3` (rule M3.S.6). The project's own clock report and flat timing fail on `core_clk` skew, 117.6 ps at SS against
100 ps. All four stand in `signoff/pending` (Open items); with those rows, `signoff run --only routing,slack,clocks` on
run 031's top reads slack and clocks PASS and routing OPEN. The release notes say what changed since release 1.0.

![Routed top of run 031: eight lane partitions along the south edge, eight SRAMs above them](runs/031_top.png)

## Targets

Figures from run 031 (`make signoff` on the partition and the top after its third post-route round), unless another run is
named.

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 512 bits per core cycle | 512 | bench `workload` (RTL), sign-off gate simulation |
| burst latency, pin to port | at most 14 core cycles | checked in every bench run; 10 in the workload (sign-off's figure) | every bench run |
| no burst lost, corrupted or reordered with random lane phase, 4 cycles of skew and a set-point change | pass | pass: bench `skew` seeds 1 and 2, every lane's phase drawn from the seed, on the RTL and on the synthesized and final netlists | sign-off bench and gate simulation |
| coverage of lines and branches | 90% | 100% at both levels | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 96.7% and 85.0%; partition 93.3% and 100%, by the design's own bench | `signoff --only mutants`, in CI; sign-off |
| partition sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS: setup +81.7 ps (func, SS), hold +5.6 ps (FF) | run 031 (layout of run 030) |
| top sign-off, both modes, SS, TT and FF | SIGNOFF PASS | **FAIL** on routing and drawing rules, one M3 corner at the clock trunk (pending); every other check passes | run 031 |
| top setup and hold | no violation | setup +11.8 ps (func, SS); hold +8.5 ps (func, FF, and shift at the kit's FF corner, named BC) | sign-off; flat timing: setup +5.0 ps at SS, hold +19.8 ps at SS and +8.5 ps at FF in both modes |
| PHY inputs 375 ps; read issue 470 ps; read return 515 ps (`rrC_ready` 600 ps); registers 845 ps | no violation at the ports | all met (table below) | sign-off |
| `core_clk` insertion and skew (top, SRAMs, partitions) | 595 ps, 100 ps | 560.3 ps and **117.6 ps** at SS, routed (pending); port to partition pin 410.5 to 422.6 ps against 445 | `make top-clocks`; flat timing |
| register clock slew at TT | at most 60 ps | 55.5 ps | sign-off |
| slew, every pin at SS, TT and FF | at most 320 ps | met | sign-off |
| die area (outline of the RTL freeze) | at most 1,960 um2 partition, 53,500 um2 top | 1,951.7 and 53,407.6 um2 | sign-off |
| partition `core_clk` tree | 150 ps | 104.3 ps at SS, worst of eight, timed flat | flat timing |
| `lane_rclk` insertion and skew in a partition | 350 ps, 80 ps | 271.9 ps and 53.9 ps at SS from the top's port | flat timing |
| Gray pointer bits to first synchronizer, spread per pointer | 750 ps, 300 ps | at most 137.9 ps and 41.6 ps, all eight lanes timed flat at SS and FF | flat timing; `make lane-gray` |
| static IR drop | 0.8% partition, 2.2% top, 3% both | 0.27% VDD, 0.24% VSS (partition); 2.03% VDD, 1.97% VSS (top); 2.30% and 2.21% added | sign-off (integration notes, Power grid and static IR drop) |
| SLVT share | at most 25% | 8.2% partition, 10.5% top (routed) | flat timing |
| scan chains shift end to end | every chain | routed top: 36 chains pass; routed partition: 3 chains pass | `make scan-check` |
| no control output unknown after reset | pass | pass at both levels (RTL, Icarus) | `make xcheck` |
| cells | 19,000 partition, 17,000 top (estimates) | 5,284 and 41,258 at synthesis (sign-off's count); 6,632 and 48,236 standard cells routed | run 031; the specification, Sizes and limits |

### Port budgets

The worst functional slack at each port group, from sign-off's timing tables of run 031 (`make integration-ports`). A port
group's input figure is the worst endpoint whose worst path starts at one of its ports, and its output figure the worst of its
ports. Every budget is met.

| ports | budget | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|---|
| `phyN_*` | 375 ps in | +196.8 | +107.8 | +377.5 | +55.1 |
| `riC_*` inputs | 470 ps in | +62.5 | +58.6 | +236.2 | +20.3 |
| `riC_ready` | 515 ps out | +157.1 | +152.0 | +270.6 | +80.1 |
| `rrC_ready` | 600 ps in | +11.8 | +28.5 | +113.3 | +19.5 |
| `rrC_*` outputs | 515 ps out | +152.2 | +94.2 | +292.8 | +35.9 |
| `axi_*` inputs | 845 ps in | +30.4 | +72.8 | +492.5 | +22.7 |
| `axi_*` outputs | 845 ps out | +660.6 | +109.0 | +823.7 | +55.8 |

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
  content of its inputs changes. `top-eco` is the top's post-route ECO (`flow/rdp_top/eco.tcl`), three rounds by default
  (`TOP_ECO_ROUNDS`), each on the routed result of the one before. A round has `signoff run --only parasitics` extract the
  routed top, and each of its sessions loads that extraction before it reads the SDC, so that the port budgets count from the
  same reference register as in sign-off (the session's log names it); a net whose pins changed is estimated again. The
  sessions hold register clock leaves to 56 ps at TT (TT alone loaded), then repair port buffers, slew, setup and hold in both
  modes (the shift sessions on the partitions' shift views), and the last session routes the changed nets again with the trunk
  held and a keep-out around the trunk's M4 and M5 descents. A route that stops on a pin without an access point (DRT-1231)
  is started again with that pin's net routed from new guides, up to four times; each round's pin file
  (`flow/rdp_top/ROUND_reroute_pins.txt`) lists such pins known beforehand. Each round writes its final views and GDS in a flow
  variant of its own (`eco`, `eco2`, `eco3`). The second and third rounds repair one corner a session, with three reloads of
  the extraction after each repair and a setup margin of 30 ps. Sign-off and the project's own checks read the last round's
  routed top.
- `make signoff` runs the partition's sign-off and Gray report beside the top's back end, and the top's clock report, flat
  timing, scan simulation and four-state check beside its sign-off run. Each step's log, wall time and exit status go to
  `build/signoff_steps/`. Threads are pinned per stage in the stamps: eight, and twelve for the top's detailed route and ECO
  round. From an empty `build/` on 15 cores the partition takes 33 min to its views and the top 1 h 21 min to its routed
  database (run 029, two rounds then); the rounds of run 031 took 40, 45 and 70 minutes (the last with one route started
  again after DRT-1231), and the top's sign-off 25 min, so a full run takes about 4 h 30 min.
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

Open after run 031, each in `signoff/pending` with its cause:

- Routing and drawing rules of the top: one M3 corner 20 nm from the clock trunk net `core_tap_3` at (311.067, 63.581) um
  (rule M3.S.6, rows `rdp_top:routing:rules/Corner_Spacing/M3` and `rdp_top:drc:rule/M3.S.6`). Each post-route round routes
  its changed nets with the trunk held as special wires and a keep-out around the trunk's M4 and M5 shapes, but not its M3
  shapes; a net routed there keeps that corner. A keep-out on M3 too is the fix; it changes every round's route and has not
  been run.
- `core_clk` skew 117.6 ps at SS against 100 ps, in the clock report and in flat timing (own rows `top_clocks` and
  `flat_timing`; insertion 560.3 ps passes). The seven registers of `u_channel2.u_read_buffer.g_slot[9]` lie beyond a 20.4 um
  gap from their clock gate and are clocked through a leaf buffer that the first round added for slew, 555.4 to 560.3 ps
  against 442.6 ps for the earliest top register. The leaf repair weighs slew, not the delay of the stage it adds; a copy of the
  clock gate beside the far registers would add none, and has not been built.
- `make signoff` therefore ends in failure on the top's sign-off, the clock report and flat timing; the partition's sign-off,
  the Gray report, scan and the four-state check pass. `--release` was not run, since nothing may be open for it.
- The integration notes give sign-off's mean clock arrivals; the clock report's mean over the top's registers reads 34.8 ps later
  for `core_clk` at SS. The difference is not reconciled.

There is no 'tool:' row. Known weaknesses of the flow:

- The post-route rounds read their port budgets from sign-off's reference register and their setup on sign-off's extraction,
  but a repair judges the nets it changes on placement estimates, and the route then redraws them: the last reading of run
  031's second round was 15.4 ps above sign-off's, the third round's 0.6 ps below it (`runs/031_reference_register.rst`). The second and third rounds keep a setup
  margin of 30 ps, which their repairs did not reach (they stopped at +11 to +14 ps).
- The `func_slow` sessions size clock gates and leaf buffers to 75 ps of slew at SS, where TT is not loaded; a gate so sized in
  run 031's second round read 61.1 ps at TT after the route, and the third round's TT session mended it.
- A round's detailed route can stop on a pin of an unchanged net without an access point (DRT-1231), a new pin on most new
  layouts; the round then routes that pin's net again from new guides in a fresh route session, up to four times.
- After the ECO's filler placement, OpenROAD's placement check reports cells under blocked layers (DPL-0033, DPL-0010); the
  round logs it and goes on, and sign-off's placement, routing and LVS checks judge the result.
- The branch balance's delay buffers take names that can be the names of nets, which sign-off's extraction check reads as
  unannotated; `final_names.tcl` renames those nets before the final views.
- Sign-off's own `clock_latency_ns` and `clock_skew_ns` figures (618.4 and 130.3 ps, run 031) are those of `scan_clk` in
  shift, from its port through both clock muxes; the specification's insertion and skew limits bind `core_clk`, which the
  project's clock report and flat timing judge.
- The locked cell limits (38,000 for the partition, 34,000 for the top) are twice the requirements' estimates of 19,000 and 17,000.
  They cap only the synthesized netlist, which sign-off counts as 5,284 and 41,258 cells (run 031), and the specification
  corrects the planned sizes.

Known weaknesses of the design and its tests, also in the specification's Known limits and the testbench notes:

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
