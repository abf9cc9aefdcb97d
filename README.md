# Kangra-RDP

Kangra-RDP is the LPDDR5X read data path of a mobile SoC's memory controller, built for ASAP7 at a 1066 MHz core clock. It takes
eight byte lanes from the PHY at 8533 MT/s, each on its own recovered clock, crosses them into the core clock through elastic buffers
with Gray-coded pointers, aligns the two lanes of each x16 channel, decodes the DMI pin (read DBI or link ECC), buffers the bursts in
eight SRAM macros and returns them in DRAM order on four 128-bit read-return ports. Its registers sit behind an AXI4-Lite port. The
lane partition `rdp_lane` is hardened once and placed eight times in the top `rdp_top`.

![Routed top after the second post-route ECO round (run 014): eight lane partitions along the south edge, eight SRAMs above them](runs/014_top.png)

**The design is not signed off.** The partition `rdp_lane` gives SIGNOFF PASS (run 007), and PASS again with `signoff run
--release` on the same layout. The top `rdp_top` is routed to GDS on the routed partition's views and repaired by a scripted
post-route ECO in two rounds on sign-off's own parasitics. Its routed top of the second round (run 014) meets hold in both modes at
every corner, every port budget, every drawing rule, LVS, the IR drop and the die area goal, and is open on three rows of
`signoff/pending`: setup (-28.0 ps at SS, 26 endpoints), slew on the nets behind the constant scan ports (11 pins, 524.8 ps) and
register clock slew (15 pins, 68.9 ps at TT). The project's clock report and flat timing fail on `core_clk`'s insertion (603.8 ps
against 595) and partition pins. The root cause of the setup and clock misses is the `core_clk` trunk, which routes on M4 and M5
instead of M6 and M7, so the clock reaches the channels' registers later and less evenly than the tree was balanced for. The RTL
is frozen at commit 8151e96 (see the specification, RTL freeze). The table says what each target stands at and which run measured
it; the figures of run 014 come from commit 150dd7b.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 512 bits per core cycle | 512 | bench `workload` (RTL), sign-off run 007 |
| burst latency, pin to port | at most 14 core cycles | 13 worst (`arrival`), 10 in the workload (RTL, ideal clocks) | every bench run |
| no burst lost, corrupted or reordered with random lane phase, 4 cycles of skew and a set-point change | pass | pass | bench `skew` seeds 1 and 2 |
| coverage of lines and branches | 90% | 100% at both levels | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 100% and 85%; partition 93.3% and 100% by the top bench | `signoff --only mutants`, in CI; run 007 |
| partition sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS: setup +65.1 ps (func, SS), hold +2.7 ps (shift, FF); PASS with `--release` | runs/007_lane_signoff.rst; the release run in run 013's record |
| top setup, SS, func | no violation | -28.0 ps, 26 endpoints (sign-off, partition views); -38.3 ps flat (before the ECO, run 011: -14.2 ps) | runs/014_top_eco2_signoff.rst |
| top hold, FF and shift | no violation | met in sign-off: func +3.5 ps at FF, shift +8.3 ps at FF; flat timing misses shift hold on lane chain outputs (-64.7 ps at FF, 6 endpoints) | runs/014_top_eco2_signoff.rst |
| PHY inputs 375 ps; read issue 470 ps; read return 515 ps; registers 845 ps | no violation at the ports | all met, worst +3.5 ps (`axi_*` inputs, hold at FF) (table below) | run 014 sign-off |
| `core_clk` insertion and skew (top, SRAMs, partitions) | 595 ps, 100 ps | 603.8 ps (miss) and 82.8 ps at SS, routed; port to partition pin 456 to 495 ps against 445 (miss) | run 014, `make top-clocks` and flat timing |
| register clock slew at TT | at most 60 ps | 68.9 ps on 15 of 7,761 top register clock pins (miss; 93.1 ps on 1,277 in run 011) | run 014 sign-off |
| slew, every pin at SS, TT and FF | at most 320 ps | 11, 4 and 1 pins over, worst 524.8 ps at SS on the gates behind `scan_clk` and `scan_mode` (miss) | run 014 sign-off |
| die area (outline of the RTL freeze) | at most 1,960 um2 partition, 53,500 um2 top | 1,950.4 and 53,407.6 um2 | runs 007 and 014 sign-off |
| partition `core_clk` tree | 150 ps | 107.2 ps at SS, worst of eight, timed flat | runs 011 to 014 flat timing |
| `lane_rclk` insertion and skew in a partition | 350 ps, 80 ps | 280.5 ps and 58.3 ps at SS from the top's port | runs 011 and 013 flat timing |
| Gray pointer bits to first synchronizer, spread per pointer | 750 ps, 300 ps | 123.1 and 32.3 ps at SS, 65.3 and 18.8 ps at FF, all eight lanes timed flat | runs 011 and 013 flat timing; `make lane-gray`, run 007 |
| static IR drop | 0.8% partition, 2.2% top, 3% both | 0.21% VDD, 0.22% VSS (partition); 1.51% VDD, 1.71% VSS (top); 1.73% and 1.93% added | runs 007 and 014, `make integration-ir` |
| SLVT share | at most 25% | 8.0% partition, 10.6% top (routed) | runs 013 and 014 flat timing |
| scan chains shift end to end | every chain | routed partition: 3 chains pass; routed top: 36 chains (26,805 flops) pass | `make scan-check`, runs 011, 013 and 014 |
| no control output unknown after reset | pass | pass at both levels (RTL, Icarus) | `make xcheck` |
| cells | 19,000 partition, 17,000 top (estimates) | 5,271 and 35,272 at synthesis; 6,597 and 42,174 placed and routed | run 014; the specification, Sizes and limits |

### Port budgets

The worst functional slack at each port group, from sign-off's timing tables of run 014 (`make integration-ports`). A port group's
input figure is the worst endpoint whose worst path starts at one of its ports, and its output figure the worst of its ports.

| ports | budget | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|---|
| `phyN_*` | 375 ps in | +205.2 | +88.5 | +381.8 | +40.8 |
| `riC_*` inputs | 470 ps in | +16.2 | +84.9 | +205.0 | +28.8 |
| `riC_ready` | 515 ps out | +165.8 | +138.0 | +269.9 | +75.8 |
| `rrC_ready` | 470 ps in | +8.2 | +67.3 | +159.6 | +25.3 |
| `rrC_*` outputs | 515 ps out | +134.8 | +90.1 | +274.6 | +31.3 |
| `axi_*` inputs | 845 ps in | +41.1 | +40.8 | +405.1 | +3.5 |
| `axi_*` outputs | 845 ps out | +684.4 | +195.5 | +845.8 | +95.1 |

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
  content of its inputs changes. `top-eco` is the top's post-route ECO (`flow/rdp_top/eco.tcl`) in two rounds. Each round has
  `signoff run --only parasitics` extract the routed top, repairs port buffers, clock leaf slew, slew, setup and hold in both
  modes on those parasitics, routes the changed nets again and writes its final views and GDS in a flow variant of its own
  (`eco`, then `eco2`). Sign-off and the project's own checks read the second round's routed top.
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

`signoff/pending` lists what is open, each with its best figure and cause. In short:

- The top's `core_clk` trunk, split and taps route on M4 and M5 in every routed top so far, not on M6 and M7 with the wide rule
  as planned. OpenROAD's global router gives one layer range to every clock net that drives no register, and held to M6 and M7
  it did not clear its overflow (run 009, and a trial on run 011's tree). The trunk is slower for it, so `core_clk` reaches the
  top's registers later and less evenly than the tree was balanced for: insertion 603.8 ps (595 allowed) and partition pins up
  to 495 ps (445) in run 014. The remaining setup miss follows from it. The flow now routes the trunk nets alone on M6 and M7
  at 0.160 um before the signal route, holds them through the detailed route and balances the branches again on the routed
  trunk (commit 8d9f2c0). On a trial from run 011's placement (run 015) the trunk lay 96 to 100% on M6 and M7 at global route,
  with insertion 499.9 ps and partition pins 366 to 371 ps; that tree has not been routed in detail or signed off.
- The post-route ECO ran two rounds. The first (run 013) closed the port buffers and M6.W.3 and most clock slew, but left setup at
  -42.3 ps; its sessions had read +5.9 ps on placement estimates for the changed nets. The flow had also never timed the
  registers behind clock gates in shift, because OpenSTA passes no clock through a gate whose SE is held at 1; every shift session
  and flat timing now hold `scan_en` at the scan flops instead (`flow/shift_gates.sdc`). The second round (run 014) closed hold in
  both modes, the port budgets and M7.W.3, and took setup to -28.0 ps. Its first detailed route stopped on two pins without an
  access point (DRT-1231); their nets are now listed per round and routed anew, and the route then finished clean.
- In the routed tops so far the scan stitch drove the scan ports' nets with one buffer each, and both modes hold those ports
  constant, so neither the flow's repair nor the ECO buffers them: the gates behind `scan_clk` and `scan_mode` see 524.8 ps of
  slew at SS. The stitch now builds buffer lines to the loads, named without bus indices (commit 8d9f2c0); on a trial to the
  tree the worst scan net read 163 ps at SS (run 015), not yet routed.
- Flat timing sees shift hold misses on lane chain outputs (-64.7 ps at FF) that the top's sign-off does not time, because it
  reads the partitions' functional views (see the weaknesses below).
- `make signoff` has not been run from a clean checkout since the second ECO round was added; its stages ran one by one in
  this work folder. From commit 8d9f2c0 it builds the top with the trunk route and the new stitch of run 015, which no routed
  database carries yet, so its figures will differ from runs 013 and 014. The top's sign-off reads OPEN on the rows above, and the top's clock report and flat timing fail.
- The locked cell limits (38,000 for the partition, 34,000 for the top) are twice the requirements' estimates of 19,000 and 17,000.
  They cap only the synthesized netlist, which is 5,271 and 35,272 cells, and the specification corrects the planned sizes.
- Release 1.0 has not been cut: the partition passes `signoff run --release`, the top is not signed off.

Known weaknesses, also in the specification's Known limits and the testbench notes:

- An extra burst inside a gap-free stream is found only at the next gap, and an overflow during a flush is not counted.
- The synchronized read pointer can be stale for about six lane edges after a lane reset with a stopped lane clock.
- Three top mutants survive (two proved to change nothing by argument, one needing 65,535 overflows), and one partition mutant
  shows only in outputs that are not specified while `out_valid` is low. The partition's `burst_avail` in the cycle after a pop
  is checked only by its unit bench, which does not count at a release.
- The top's shift sign-off reads the partitions' functional views, because sign-off keys a macro's Liberty by corner only and
  puts no mode's `vars` into macro paths (`--only macros` then looks for a file named with `$lane_mode`). Its shift constraints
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
