# Kangra-RDP

Kangra-RDP is the LPDDR5X read data path of a mobile SoC's memory controller, built for ASAP7 at a 1066 MHz core clock. It takes
eight byte lanes from the PHY at 8533 MT/s, each on its own recovered clock, crosses them into the core clock through elastic buffers
with Gray-coded pointers, aligns the two lanes of each x16 channel, decodes the DMI pin (read DBI or link ECC), buffers the bursts in
eight SRAM macros and returns them in DRAM order on four 128-bit read-return ports. Its registers sit behind an AXI4-Lite port. The
lane partition `rdp_lane` is hardened once and placed eight times in the top `rdp_top`.

![Routed top after its post-route ECO round (run 021): eight lane partitions along the south edge, eight SRAMs above them](runs/021_top.png)

**Release 1.0 is signed off; release 1.1 is being built.** Release 1.0 (commit e6174f4) gives SIGNOFF PASS for `rdp_lane` and
`rdp_top` in both modes at every corner, with every project check passing, also with `signoff run --release` (runs 021 and 022,
`make signoff-r10`). Release 1.1 moves the input delay of `rrC_ready` to 600 ps. Release 1.0's top misses that by 72.0 ps at SS
(run 023), so the return port becomes a registered-ready stage with one skid entry, carried to the routed top as an ECO
(`eco/`, see Using it). The ECO's edit, its check against the patched synthesis, its repair sessions and its route run; its
first routed top failed sign-off on timing, slew and two spacing errors (run 025); run 026 found how the repair rounds misjudged their own work and changed them for it; timing closure is the open item below. *Kangra-RDP release notes* describes release 1.0: its commit, the verdict of each
level and mode, the views delivered and the known limits.

The figures below are release 1.0's, from run 021, and run 022 repeated every one of them: `make signoff-r10`'s sequence from a
clean checkout of the release commit e6174f4 with an empty `build/`, 2 h 7 min, SIGNOFF PASS at both levels and every own check
passing. Earlier runs are named where a figure is theirs.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 512 bits per core cycle | 512 | bench `workload` (RTL), sign-off run 021 |
| burst latency, pin to port | at most 14 core cycles | 13 worst (`arrival`), 10 in the workload (RTL, ideal clocks) | every bench run |
| no burst lost, corrupted or reordered with random lane phase, 4 cycles of skew and a set-point change | pass | pass | bench `skew` seeds 1 and 2 |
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

### Port budgets

The worst functional slack at each port group, from sign-off's timing tables of run 021 (`make integration-ports`). A port group's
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
- `make signoff` builds release 1.1 from a clean checkout: both levels of release 1.0 to GDS (the top on the routed partition's
  views), the release 1.1 ECO on that top, then the full `signoff run` of the partition and of the ECO'd top
  (`signoff/rdp_top_eco.toml`) and the project's own checks on the ECO'd top: the partition's Gray pointer report
  (`make lane-gray`), the top's clock report (`make r11-clocks`), flat timing of the whole hierarchy (`make r11-flat-timing`), the
  scan shift simulation (`make r11-scan-check`) and the four-state reset check (`make r11-xcheck`). It takes hours and runs
  outside CI. `make signoff-r10` is release 1.0's own sequence on its routed top (`top-signoff`, `top-clocks`, `flat-timing`,
  `scan-check`, `xcheck`). Each own check has a target that must see it fail on a bad input (`lane-gray-fails`,
  `top-clocks-fails`, `flat-timing-fails`, `scan-check-fails`, `xcheck-fails`, `r11-check-patch-fails`).
- Release 1.1 is a patch of the released sources (`eco/release_1_1.patch`: RTL, both modes' SDC of the top, specification,
  interface, review, Murphi channel model, tests) that `make r11-src` applies to a copy in `build/r11/src`; the released files
  stay as they are, so every release 1.0 target still builds release 1.0. `make r11-synth` synthesizes the copy,
  `make r11-edit` patches release 1.0's final routed database (`eco/flow/patch_netlist.py` finds the changed cones,
  `eco/flow/edit.tcl` edits, places, swaps and stitches the new flops and builds their clock leaves, `eco/flow/check_patch.py`
  compares the edited netlist with the patched synthesis by random simulation), and `make r11-eco` runs the release's
  post-route round from the copy, on the patched constraints, twice: into the flow variant `r11`, then on sign-off's extraction
  of that into `r11b`, the final one. `make r11-before` times release 1.0's
  top on the patched constraints; `make r11-function` runs lock, design, bench, mutants and coverage on the copy (in CI);
  `make r11-model` and `make r11-channel` run the copy's Murphi models and channel unit bench; `make r11-views`,
  `r11-views-check` and `r11-integration` write release 1.1's views and the integration tables; `make r11-frozen` writes the
  sign-off's `[frozen]` table from the two final layouts.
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

Release 1.1 (the ECO for `rrC_ready` at 600 ps), as far as it has run:

- Done: the patch (`eco/release_1_1.patch`) with the registered-ready return port, both modes' SDC at 600 ps, specification,
  interface, the review rows L1 to L6, the Murphi channel model (`make r11-model`: 113,166 states in 13 s, no counterexample)
  and the ready bench of seven runs; lock, design, bench, mutants (96.7% of all, 85.0% in control logic, by the design's own bench)
  and coverage (100% of lines and branches) pass on the patched copy, in CI too; the four-state check and the channel unit bench
  pass on it (the bench, mutants and coverage figures from the copy of commit 43221b8). Release 1.0's top timed on the new
  constraints misses by 72.0 ps at SS (run 023).
- Done in runs 024 and 025 (trials 1 to 9, `runs/024_r11_eco_trials.rst`, `runs/025_r11_eco_trials.rst`): the ECO's edit of
  release 1.0's final routed top, which keeps the read buffer's routed logic with `rr_ready` and `rr_valid` substituted, adds the
  patched synthesis's 3,697 cells (564 flops, four clock gates), removes the 242 gates left without loads (the clock tree's dummy
  loads stay), gives the new flops' scan enable nets and the late selects' inverse of `rrC_ready` trees of their own, hangs the
  new registers' clock leaves beside the port data gate, and passes the comparison with the patched synthesis at 12,122 endpoints
  over 4,096 random cycles (`eco/flow/check_patch.py`, which fails on release 1.0's netlist). Padded by a site on each side while
  legalized, the new cells route: trial 6's global route ended without overflow and its detailed route reached 0 violations.
- Open: timing closure of the routed ECO. Trial 6's routed top failed sign-off (own folder; run 025): setup -120.7 ps at SS, hold
  -57.1 ps at FF, 481 pins over the slew limit, a register clock slew of 240.6 ps at TT, a port register 51.7 ps from the port
  registers' mean (46.9 allowed) and two M3 corner-to-corner spacings beside the trunk tap net; lock, design, bench, coverage,
  mutants, gate simulation, equivalence, RTL, structure, crossings, LVS, power and IR drop passed. Trials 7 to 9 fix what that
  showed, and `make r11-final` runs a second round on sign-off's extraction of the first (its call in `eco/r11.mk` had never
  started it until commit a24c0ae; run 026). Trial 9's routed first round read -138.5 ps at SS on sign-off's extraction.
  Run 026 found why the rounds misjudge themselves: a repair that resizes a cell judges that cell's nets on placement estimates,
  and the same database read 121.9 ps worse once its parasitics were loaded again (trial 9's second round). The round now
  reloads sign-off's extraction after each repair and repairs again (three passes), takes surplus hold buffers off the
  `rrC_ready` ports (trial 12), and in its second round builds each port's fanout again from its placed loads (trial 13). On
  trial 9's first round, the second round's sessions then read +18.2 ps at SS after the setup session and, in an own OpenSTA
  script, -0.4 ps at SS (one endpoint) and +10.9 ps of hold at FF after the last hold session, before any route (separate
  work folder, run 026). Trial 12's first round was in its detailed route (197 violations after 23 passes) when this was written; trial 13's second round on it
  had not run. Still
  to come on a routed, passing top: the frozen table (`make r11-frozen`), sign-off with and without `--release`, the own checks,
  the views and integration tables of release 1.1, its README tables and release notes, and a clean-checkout `make signoff` of
  the release 1.1 commit.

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

- The testbench's lane drivers read their clock phase once, at time zero, and the bench sets its random phases later, so every
  run of the released bench uses the fixed phases of 61 + 113 * lane ps: the `skew` runs vary whole-cycle skew between the lanes
  but not the per-lane phase that the requirements ask for. The testbench is locked; release 1.1's ready bench sets its phases
  where they are declared and checks each lane's first edge.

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
