# Kangra-RDP

Kangra-RDP is the LPDDR5X read data path of a mobile SoC's memory controller, built for ASAP7 at a 1066 MHz core clock. It takes
eight byte lanes from the PHY at 8533 MT/s, each on its own recovered clock, crosses them into the core clock through elastic buffers
with Gray-coded pointers, aligns the two lanes of each x16 channel, decodes the DMI pin (read DBI or link ECC), buffers the bursts in
eight SRAM macros and returns them in DRAM order on four 128-bit read-return ports. Its registers sit behind an AXI4-Lite port. The
lane partition `rdp_lane` is hardened once and placed eight times in the top `rdp_top`.

**The sources carry the `rrC_ready` change and two RTL repairs, and their layout is not signed off yet.** Release 1.0
(commit e6174f4) gives SIGNOFF PASS for `rdp_lane` and `rdp_top` in both modes at every corner, with every project check
passing, also with `signoff run --release` (runs 021 and 022). Since then the input delay of `rrC_ready` moved to 600 ps, which
release 1.0's top misses by 72.0 ps at SS (run 023), so the return port became a registered-ready stage with one skid entry.
That change was first carried to release 1.0's routed top as an ECO (runs 024 to 026), which did not close timing. Two RTL
faults were then found: a lane reset could let a half pop a stale elastic-buffer entry with `rrC_err` 0, and `LANE_STATUS` read
-32 for a burst 256 or more cycles late in training. Both are repaired in the sources, which also hold the return port change,
and both levels were laid out again from them (run 027, `runs/027_new_layout.rst`). The partition passes sign-off. The top
misses it by small margins (Open items).

![Routed top of run 027: eight lane partitions along the south edge, eight SRAMs above them](runs/027_top.png)

The targets table below holds release 1.0's figures from run 021, which run 022 repeated from a clean checkout in 2 h 7 min.
Run 027's figures follow it.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 512 bits per core cycle | 512 | bench `workload` (RTL), sign-off run 021 |
| burst latency, pin to port | at most 14 core cycles | 13 worst (`arrival`), 10 in the workload (RTL, ideal clocks) | every bench run |
| no burst lost, corrupted or reordered with random lane phase, 4 cycles of skew and a set-point change | pass | not shown by release 1.0: its bench ran at fixed phases (see Run 027) | bench `skew` seeds 1 and 2 |
| coverage of lines and branches | 90% | 100% at both levels | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 100% and 85%; partition 93.3% and 100% by the top bench | `signoff --only mutants`, in CI; sign-off run 021 |
| partition sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS: setup +65.1 ps (func, SS), hold +2.7 ps (shift, FF); PASS with `--release` | run 021 (the same figures since run 007) |
| top sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS, also with `--release` | run 021 |
| top setup and hold | no violation | setup +17.5 ps (func, SS); hold +7.1 ps (func, FF) and +1.2 ps (shift, at the kit's FF corner, named BC) | run 021 sign-off; flat timing the same, shift hold +1.8 ps at SS |
| PHY inputs 375 ps; read issue 470 ps; read return 515 ps; registers 845 ps | no violation at the ports | all met (table below) | run 021 sign-off |
| `core_clk` insertion and skew (top, SRAMs, partitions) | 595 ps, 100 ps | 531.3 ps and 87.0 ps at SS, routed; port to partition pin 396.9 to 413.4 ps against 445 | run 021, `make top-clocks` |
| register clock slew at TT | at most 60 ps | 53.05 ps, none of 7,765 top register clock pins over | run 021 sign-off |
| slew, every pin at SS, TT and FF | at most 320 ps | met | run 021 sign-off |
| die area (outline of the RTL freeze) | at most 1,960 um2 partition, 53,500 um2 top | 1,950.4 and 53,407.6 um2 | run 021 sign-off |
| partition `core_clk` tree | 150 ps | 107.2 ps at SS, worst of eight, timed flat | run 021 flat timing |
| `lane_rclk` insertion and skew in a partition | 350 ps, 80 ps | 280.4 ps and 58.3 ps at SS from the top's port | run 021 flat timing |
| Gray pointer bits to first synchronizer, spread per pointer | 750 ps, 300 ps | at most 123.1 ps and 32.3 ps, all eight lanes timed flat at SS and FF | run 021 flat timing; `make lane-gray`, run 021 |
| static IR drop | 0.8% partition, 2.2% top, 3% both | 0.21% VDD, 0.22% VSS (partition); 1.48% VDD, 1.21% VSS (top); 1.70% and 1.44% added | run 021 sign-off (integration notes, Power grid and static IR drop) |
| SLVT share | at most 25% | 8.0% partition, 10.2% top (routed) | run 021 flat timing |
| scan chains shift end to end | every chain | routed top: 36 chains pass; routed partition: 3 chains pass | `make scan-check`, run 021 |
| no control output unknown after reset | pass | pass at both levels (RTL, Icarus) | `make xcheck`, run 021 |
| cells | 19,000 partition, 17,000 top (estimates) | 5,271 and 35,188 at synthesis; 6,597 and 41,282 standard cells routed (without fillers and tap cells) | run 021; the specification, Sizes and limits |

### Run 027

Both levels laid out from the current sources, with `rrC_ready` at 600 ps.

| check | result (run 027) |
|---|---|
| partition sign-off, both modes, SS, TT and FF | PASS: setup +79.8 ps (func, SS), hold +6.9 ps; 5,284 cells, die 1,951.7 um2 |
| top sign-off, both modes, SS, TT and FF | FAIL on slack and clocks, 27 checks pass (bench, gate simulation, coverage, mutants, equivalence, crossings, LVS, DRC, IR drop, power among them) |
| top setup | -9.2 ps at SS (func), 10 of 20,094 endpoints, `u_channel1.u_deskew` arrival check into the quiet counter; `axi_*` inputs -6.0 ps |
| top hold | -0.6 ps in shift at WC (`rr3_ready` into `u_channel3.u_return_port.rr_data[2]`), functional hold met |
| register clock slew at TT | 68.6 ps at 3 of 8,485 register clock pins (60 allowed) |
| top clock report, scan shift simulation, four-state check | CLOCK REPORT PASSED; SCAN PASS, 36 chains; XCHECK PASS |
| flat timing | FAIL on the functional setup misses above (-9.2 ps `core_clk`, -6.0 ps `cfg_clk` at SS); every other figure, shift included, passes |
| cells | 41,274 at the top's synthesis (sign-off counts 41,258), 89.6 mW, die 53,408 um2 |
| no burst lost, corrupted or reordered with random lane phase, 4 cycles of skew and a set-point change | pass: bench `skew` seeds 1 and 2 on the RTL (every lane's phase drawn from the seed) and on the netlists (sign-off's gate simulation) |

### Port budgets

The worst functional slack at each port group, from sign-off's timing tables of run 021 (`make integration-ports`), release 1.0
with `rrC_ready` at 470 ps. Run 027 reads `rrC_ready` +20.2 ps setup at SS and +12.8 ps hold at FF against 600 ps, and `axi_*`
inputs -6.0 ps at SS. A port group's
input figure is the worst endpoint whose worst path starts at one of its ports, and its output figure the worst of its ports.

| ports | budget | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|---|
| `phyN_*` | 375 ps in | +205.6 | +88.5 | +381.9 | +40.8 |
| `riC_*` inputs | 470 ps in | +126.9 | +54.2 | +232.8 | +17.5 |
| `riC_ready` | 515 ps out | +187.1 | +151.2 | +287.5 | +79.0 |
| `rrC_ready` | 470 ps in | +58.0 | +28.2 | +200.9 | +10.1 |
| `rrC_*` outputs | 515 ps out | +109.4 | +87.8 | +266.6 | +45.3 |
| `axi_*` inputs | 845 ps in | +45.3 | +51.9 | +480.7 | +10.9 |
| `axi_*` outputs | 845 ps out | +764.5 | +119.0 | +877.5 | +60.2 |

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
  content of its inputs changes. `top-eco` is the top's post-route ECO (`flow/rdp_top/eco.tcl`), one round by default
  (`TOP_ECO_ROUNDS`). A round has `signoff run --only parasitics` extract the routed top, holds register clock leaves to 56 ps at
  TT in a session with TT alone, repairs port buffers, slew, setup and hold in both modes on those parasitics (the shift sessions
  on the partitions' shift views; a net whose pins changed is estimated again after sign-off's SPEF is read), routes the
  changed nets again with the trunk held and a keep-out around the trunk's M4 and M5 descents, and writes its final views and GDS
  in a flow variant of its own (`eco`). Sign-off and the project's own checks read the last round's routed top.
- `make signoff` runs the partition's sign-off and Gray report beside the top's back end, and the top's clock report, flat
  timing, scan simulation and four-state check beside its sign-off run. Each step's log, wall time and exit status go to
  `build/signoff_steps/`. Threads are pinned per stage in the stamps: eight, and twelve for the top's detailed route and ECO
  round. Run 021 took 2 h 16 min from an empty `build/` on 15 cores: the partition to its views 22 min, the top from synthesis
  to the ECO's final views 1 h 36 min (detailed route 32 min, ECO round 31 min), its sign-off 18 min (runs/021_clean_signoff.rst).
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

Open after run 027:

- Top sign-off: setup -9.2 ps at SS on 10 endpoints (the arrival check's target into the quiet counter of channel 1, a path
  that the overdue repair lengthened, and `u_regs.axi_rdata` from the `axi_*` inputs at -6.0 ps), shift hold -0.6 ps at WC on
  `rr3_ready`, and three register clocks at 68.6 ps of slew at TT. The post-route round's own timing read +6.6 ps at SS after
  its setup session, on estimates for the nets it changed. Next: a second post-route round on sign-off's extraction
  (`TOP_ECO_ROUNDS=eco2`), then sign-off with and without `--release`.
- The `cfg_clk` alignment figures that the integration notes and the interface must give come from the signed-off top. Flat
  timing of run 027 lets `cfg_clk` come up to 27.7 ps before and 144.6 ps after its `core_clk` edge at SS, and 16.8 ps and
  90.1 ps at FF (the worst of the `cfg_clk` to `core_clk` hold and `core_clk` to `cfg_clk` setup slacks, and of the other two);
  they go into the documents once the top is signed off.
- Mutants on the current sources: top 96.7% of all and 85.0% in control logic, partition 93.3% and 100%, coverage 100% of
  lines and branches (the design's own bench, whose `lane_reset` and `arrival` runs now go on with the lane reset and
  late-burst tests). Two new survivors: the first stage of a lane's reset synchronizer stuck at 1 (partition 7, top 12), which
  the partition's `pointer_down` hides from the ports for one edge; a check that `lane_in_reset` stays 1 for two edges of a
  stopped lane would catch it and is not written yet. The testbench notes' survivor table still shows the numbering before
  these runs.
- Views, integration tables and release notes of the new layout, and a clean-checkout `make signoff`, are not done.
- `eco/` holds the ECO of runs 024 to 026, outside the build and CI; it runs at commit bb7caff.

`signoff/pending` lists what is open, each with its best figure and cause; it holds no row, since both levels of release 1.0
pass. Closed in run 021, and what still deserves attention:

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
- Sign-off's own `clock_latency_ns` and `clock_skew_ns` figures (607.2 and 121.8 ps) are those of `scan_clk` in shift, from its
  port through both clock muxes; the specification's insertion and skew limits bind `core_clk`, which the project's clock report
  and flat timing judge.
- The locked cell limits (38,000 for the partition, 34,000 for the top) are twice the requirements' estimates of 19,000 and 17,000.
  They cap only the synthesized netlist, which is 5,271 and 35,188 cells, and the specification corrects the planned sizes.

Known weaknesses, also in the specification's Known limits and the testbench notes:

- The testbench's check that every lane edge falls at its phase compares with the same variable that drives the clock, so it
  catches a driver that ignores a phase but not a run that sets a wrong one. A phase set while a lane runs stretches one low time
  by up to two periods; the runs set phases only while the lanes are idle.
- A flop that samples the assertion of a partition's pointer reset state (asserted asynchronously) can go metastable; either
  value it resolves to is safe, and the resolution time is a full cycle.

- An extra burst inside a gap-free stream is found only at the next gap, and an overflow during a flush is not counted.
- The synchronized read pointer can be stale for about six lane edges after a lane reset with a stopped lane clock.
- Three top mutants survive (two proved to change nothing by argument, one needing 65,535 overflows), and one partition mutant
  shows only in outputs that are not specified while `out_valid` is low. The partition's `burst_avail` in the cycle after a pop
  is checked only by its unit bench, which does not count at a release.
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
