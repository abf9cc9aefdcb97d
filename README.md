# Kangra-RDP

Kangra-RDP is the LPDDR5X read data path of a mobile SoC's memory controller, built for ASAP7 at a 1066 MHz core clock. It takes
eight byte lanes from the PHY at 8533 MT/s, each on its own recovered clock, crosses them into the core clock through elastic buffers
with Gray-coded pointers, aligns the two lanes of each x16 channel, decodes the DMI pin (read DBI or link ECC), buffers the bursts in
eight SRAM macros and returns them in DRAM order on four 128-bit read-return ports. Its registers sit behind an AXI4-Lite port. The
lane partition `rdp_lane` is hardened once and placed eight times in the top `rdp_top`.

![Routed top after its post-route ECO (run 018): eight lane partitions along the south edge, eight SRAMs above them](runs/018_top.png)

**The top is not signed off yet.** The partition `rdp_lane` gives SIGNOFF PASS (run 007) and PASS with `signoff run --release`,
both again in run 016 on the current RTL.
The top `rdp_top` was rebuilt in run 016 from synthesis: the core reset's last stage in one copy per channel, the `core_clk`
trunk, split and taps routed alone on M6 and M7 at 0.160 um and held through both detailed routes, the scan ports' buffer lines,
and a post-route ECO round on sign-off's own parasitics. Runs 017 and 018 repaired that routed top again with an ECO round that
holds register clock leaves to sign-off's limit at TT and keeps the router clear of the trunk's descents. Run 017's sign-off meets
setup (+6.6 ps at SS), register clock slew (55.3 ps at TT), every port budget, slew, the routing and drawing rules, LVS, the IR
drop and the die area goal, and **fails hold at FF on the four offset registers of channel 1** that the round moved onto a new
clock leaf buffer (-12.9 ps functional, -6.4 ps in shift): its own timing read the buffer's 74 um input wire from a stale SPEF
network without delay. Run 018 (commit 1fce809) keeps such nets off the stale SPEF: setup +19.1 ps, and hold still misses on three
of those registers (-10.1 ps functional, -3.5 ps in shift), which sign-off lists as open. The cause of both misses was that
`read_spef` replaces the estimate made before it, so those nets read no wire at all; commit c971030 estimates them after the read.
Its round (run 019) read hold +12.9 ps and setup +6.0 ps in the ECO's own timing, but was never signed off: its work folder was
lost with its machine. Run 020 builds commit c971030 with `make signoff` from an empty `build/`. The project's clock report, the scan
shift simulation and the four-state check pass on run 017; flat timing fails there on the same two hold figures. The table says
what each target stands at and which run measured it; run 017's figures come from commit 817b9e0, run 018's from 1fce809.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 512 bits per core cycle | 512 | bench `workload` (RTL), sign-off run 007 |
| burst latency, pin to port | at most 14 core cycles | 13 worst (`arrival`), 10 in the workload (RTL, ideal clocks) | every bench run |
| no burst lost, corrupted or reordered with random lane phase, 4 cycles of skew and a set-point change | pass | pass | bench `skew` seeds 1 and 2 |
| coverage of lines and branches | 90% | 100% at both levels | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 100% and 85%; partition 93.3% and 100% by the top bench | `signoff --only mutants`, in CI; run 007 |
| partition sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS: setup +65.1 ps (func, SS), hold +2.7 ps (shift, FF); PASS with `--release` | runs/007_lane_signoff.rst; the release run in run 013's record |
| top setup, SS, func | no violation | +19.1 ps (run 018 sign-off); +6.6 ps in run 017, sign-off and flat (run 016: +0.7 ps; run 014: -28.0 ps) | runs/018_top_eco_spef_signoff.rst |
| top hold, FF and shift | no violation | **miss**: -10.1 ps (func, FF) and -3.5 ps (shift, FF) on 3 endpoints (run 018); -12.9 and -6.4 ps in run 017, in sign-off and flat timing alike (run 016: met, +5.1 ps) | runs/018_top_eco_spef_signoff.rst |
| PHY inputs 375 ps; read issue 470 ps; read return 515 ps; registers 845 ps | no violation at the ports | all met (table below) | run 017 sign-off |
| `core_clk` insertion and skew (top, SRAMs, partitions) | 595 ps, 100 ps | 532.5 ps and 88.5 ps at SS, routed; port to partition pin 397 to 413 ps against 445 | run 017, `make top-clocks` |
| register clock slew at TT | at most 60 ps | 55.3 ps, none of 7,765 top register clock pins over (run 016: 63.1 ps on 4) | run 017 sign-off |
| slew, every pin at SS, TT and FF | at most 320 ps | met (run 014: 11 pins over at SS, up to 524.8 ps) | run 017 sign-off |
| die area (outline of the RTL freeze) | at most 1,960 um2 partition, 53,500 um2 top | 1,950.4 and 53,407.6 um2 | runs 007 and 017 sign-off |
| partition `core_clk` tree | 150 ps | 107.2 ps at SS, worst of eight, timed flat | runs 011 to 016 flat timing |
| `lane_rclk` insertion and skew in a partition | 350 ps, 80 ps | 280.5 ps and 58.3 ps at SS from the top's port | runs 011 to 016 flat timing |
| Gray pointer bits to first synchronizer, spread per pointer | 750 ps, 300 ps | at most 123.1 ps at SS and 65.3 ps at FF, all eight lanes timed flat | run 016 flat timing; `make lane-gray`, run 007 |
| static IR drop | 0.8% partition, 2.2% top, 3% both | 0.21% VDD, 0.22% VSS (partition); 1.48% VDD, 1.21% VSS (top); 1.69% and 1.43% added | runs 007 and 017 sign-off (the table of the integration notes is run 016's, the same figures) |
| SLVT share | at most 25% | 8.0% partition, 10.0% top (routed) | run 016 flat timing |
| scan chains shift end to end | every chain | routed partition: 3 chains pass; routed top: 36 chains pass | `make scan-check`, run 017 |
| no control output unknown after reset | pass | pass at both levels (RTL, Icarus) | `make xcheck` |
| cells | 19,000 partition, 17,000 top (estimates) | 5,271 and 35,188 at synthesis; 6,597 placed and routed (run 014's count); top 41,178 routed, without fillers and tap cells | run 017; the specification, Sizes and limits |

### Port budgets

The worst functional slack at each port group, from sign-off's timing tables of run 017 (`make integration-ports`). A port group's
input figure is the worst endpoint whose worst path starts at one of its ports, and its output figure the worst of its ports.

| ports | budget | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|---|
| `phyN_*` | 375 ps in | +205.6 | +88.5 | +381.9 | +40.8 |
| `riC_*` inputs | 470 ps in | +124.5 | +58.2 | +229.5 | +17.4 |
| `riC_ready` | 515 ps out | +185.7 | +153.5 | +287.5 | +77.4 |
| `rrC_ready` | 470 ps in | +45.3 | +29.1 | +193.5 | +13.6 |
| `rrC_*` outputs | 515 ps out | +111.6 | +90.0 | +266.5 | +37.2 |
| `axi_*` inputs | 845 ps in | +43.8 | +51.8 | +479.9 | +10.6 |
| `axi_*` outputs | 845 ps out | +764.4 | +119.1 | +878.0 | +60.5 |

## Using it

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and the machine's
`signoff` command, which is the project's sign-off and is required. `make model` also needs rumur (Debian package `rumur`).

- `make ci` is the test command, and `.ci/run` runs it on a clean checkout. It runs the reference model's unit tests; `signoff run`
  for lock, design, bench, mutants and coverage at both levels; the partition's flow through placement with the project's
  floorplan and constraint checks and their expected-failure cases; and `signoff run --early` on the placed partition and the
  synthesized top.
- `make signoff` rebuilds both levels from a clean checkout to GDS (the top on the routed partition's views), then runs the full
  `signoff run` of each level and the project's own checks: the partition's Gray pointer report (`make lane-gray`), the top's clock
  report (`make top-clocks`), flat timing of the whole hierarchy (`make flat-timing`), the scan shift simulation
  (`make scan-check`) and the four-state reset check (`make xcheck`). It takes hours and runs outside CI. Each own check has a
  target that must see it fail on a bad input (`lane-gray-fails`, `top-clocks-fails`, `flat-timing-fails`, `scan-check-fails`,
  `xcheck-fails`).
- Stage targets of each level: `make lane-place`, `lane-cts`, `lane-route`, `lane-final`, `lane-views`, `lane-signoff`, and
  `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-signoff`. A stage reruns only when the
  content of its inputs changes. `top-eco` is the top's post-route ECO (`flow/rdp_top/eco.tcl`), one round by default
  (`TOP_ECO_ROUNDS`). A round has `signoff run --only parasitics` extract the routed top, holds register clock leaves to 56 ps at
  TT in a session with TT alone, repairs port buffers, slew, setup and hold in both modes on those parasitics (the shift sessions
  on the partitions' shift views; a net whose pins changed keeps the placement estimate instead of its stale network), routes the
  changed nets again with the trunk held and a keep-out around the trunk's M4 and M5 descents, and writes its final views and GDS
  in a flow variant of its own (`eco`). Sign-off and the
  project's own checks read the last round's routed top.
- `make signoff` runs the partition's sign-off and Gray report beside the top's back end, and the top's clock report, flat
  timing, scan simulation and four-state check beside its sign-off run. Each step's log, wall time and exit status go to
  `build/signoff_steps/`. Threads are pinned per stage in the stamps: eight, and twelve for the top's detailed route and ECO.
  Run 016's top stages took about 3 h 30 min from synthesis to the ECO's final views (detailed route 71 min, ECO round 67 min
  with its extraction and route), and its sign-off 26 min; run 018's ECO round took about 86 min (route 54 min, final views
  13 min). A full `make signoff` from an empty `build/` has not been timed.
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
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` lists what is open, each with its best figure and cause; it holds no row now. In short:

- Hold at FF on the offset registers of channel 1 missed by -10.1 ps functional and -3.5 ps in shift on three endpoints (run 018;
  run 017: -12.9 and -6.4 ps on four, in sign-off and flat timing alike). The ECO's clocks session moves these registers onto a
  new leaf buffer 74 um from their old driver, and the round's hold repair timed that branch with no wire: from a stale SPEF
  network in run 017, and as pin capacitance alone in run 018, since `read_spef` replaces the estimate made before it. Commit
  c971030 estimates each such net after the read (a probe on run 018's top: 18.1 ps of wire on the branch against 16.7 ps
  extracted), and its round (run 019) read hold +12.9 ps at FF in its own timing. The two pending rows of run 018 were removed
  ahead of run 021, whose sign-off judges that fix on a clean build: a row under which nothing fails makes sign-off fail. If hold
  still misses there, the run reads FAIL and the rows come back with its figures.
- Run 017 closed run 016's other two rows: register clock slew at TT is 55.3 ps (60 allowed) after the clocks session split the
  leaf whose registers lay 92.6 um apart, and the corner-spacing marker beside `core_tap_1`'s descent is gone since the ECO's route
  keeps other nets out of a margin around the trunk's M4 and M5 shapes.
- Setup meets by 19.1 ps in run 018 (6.6 ps in run 017, from `any_lane_in_reset`, the one register that carries the OR of the
  lanes' reset states to every channel).
- The trunk, split and taps lie 98 to 100% on M6 and M7 (tap 3 82.5%), and `core_clk` reaches the top's registers in 532.5 ps
  (595 allowed) and the partition pins in 397 to 413 ps (445).
- The ECO's route can stop on a pin of an unchanged net without an access point (DRT-1231, once in run 017); the round's pin
  file (`flow/rdp_top/eco_reroute_pins.txt`) routes such nets again, and the route session was then run again alone.
- The branch balance's delay buffers take names that can be the names of nets, which sign-off's extraction check reads as
  unannotated; `final_names.tcl` renames those nets before the final views. The balance's own naming is unchanged.
- `make signoff` from an empty `build/` has not yet finished in one piece: run 020 (commit c971030) reached the top's ECO round
  in 2 h 39 min (partition 48 min with its views, top synthesis to the routed top 1 h 51 min) and was stopped there; with an ECO
  round of 86 min (run 019) and sign-off, a whole run comes to about 4 h 35 min. Its partition gives SIGNOFF PASS, also with
  `--release`, with the figures of run 016, and its routed top gives the ECO the entry figures of run 019 exactly. Runs 016 to 019
  ran stage by stage in one work folder.
- The hand-off views, the integration notes' tables (but the port table above) and the top's release run are still those of
  earlier runs and wait for the signed-off top.
- The locked cell limits (38,000 for the partition, 34,000 for the top) are twice the requirements' estimates of 19,000 and 17,000.
  They cap only the synthesized netlist, which is 5,271 and 35,188 cells, and the specification corrects the planned sizes.
- Release 1.0 has not been cut: the partition passes `signoff run --release`, the top is not signed off.

Known weaknesses, also in the specification's Known limits and the testbench notes:

- An extra burst inside a gap-free stream is found only at the next gap, and an overflow during a flush is not counted.
- The synchronized read pointer can be stale for about six lane edges after a lane reset with a stopped lane clock.
- Three top mutants survive (two proved to change nothing by argument, one needing 65,535 overflows), and one partition mutant
  shows only in outputs that are not specified while `out_valid` is low. The partition's `burst_avail` in the cycle after a pop
  is checked only by its unit bench, which does not count at a release.
- The top's shift sign-off reads the partitions' functional views, because sign-off keys a macro's Liberty by corner only and
  puts no mode's `vars` into macro paths (`--only macros` then looks for a file named with `$lane_mode`; tried again with
  `signoff` 1.6d, the same). Its shift constraints
  therefore time the lane chains' scan ports and the PHY inputs against the lane clock ports, while the partitions' lane
  registers run on `scan_clk` in shift. Flat timing (`make flat-timing`) times those paths on the real netlists against
  `scan_clk` and stands in for sign-off there. The ECO's shift sessions read the partitions' shift views with the same
  lane-port constraints as flat timing (`constraints/rdp_shift_lane_ports.sdc`), so that hold repair sees the lane chain outputs;
  on run 014's database they read scan_out[22] at -64.3 ps at FF, against -64.7 ps in flat timing. The tree and global-route
  stages keep the functional views in shift, since with the shift views their hold repair ran out of buffers on the PHY inputs.
- The bench's `core_reset` run checks that the four channels take their first read at one edge after the release. A copy of
  the core reset's last stage that released late on one partition alone, or on the status counters alone, is not seen at the
  ports (the bench may not reach inside the design); the copies are one RTL statement each, fed from the same synchronizer.
- The four-state check runs on RTL, where an unknown branch condition is taken as false, so an X that reaches only a condition
  can pass it.
