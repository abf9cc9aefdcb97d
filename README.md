# Kangra-RDP

Kangra-RDP is the LPDDR5X read data path of a mobile SoC's memory controller, built for ASAP7 at a 1066 MHz core clock. It takes
eight byte lanes from the PHY at 8533 MT/s, each on its own recovered clock, crosses them into the core clock through elastic buffers
with Gray-coded pointers, aligns the two lanes of each x16 channel, decodes the DMI pin (read DBI or link ECC), buffers the bursts in
eight SRAM macros and returns them in DRAM order on four 128-bit read-return ports. Its registers sit behind an AXI4-Lite port. The
lane partition `rdp_lane` is hardened once and placed eight times in the top `rdp_top`.

![Routed top (run 011): eight lane partitions along the south edge, eight SRAMs above them](runs/011_top.png)

**The design is not signed off.** The partition `rdp_lane` gives SIGNOFF PASS (run 007). The top `rdp_top` is routed to GDS on
the routed partition's views and has a full `signoff run` (run 011): its verdict is OPEN, with misses in slack, slew, clock slew
and one drawing rule, each listed in `signoff/pending` with its figure. A post-route ECO that repairs them on sign-off's own
parasitics is scripted (run 012), but its detailed route has not finished, so no routed database carries it yet. The RTL is frozen at commit 8151e96 (see the
specification, RTL freeze). The table says what each target stands at and which run measured it.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 512 bits per core cycle | 512 | bench `workload` (RTL), sign-off run 007 |
| burst latency, pin to port | at most 14 core cycles | 13 worst (`arrival`), 10 in the workload (RTL, ideal clocks) | every bench run |
| no burst lost, corrupted or reordered with random lane phase, 4 cycles of skew and a set-point change | pass | pass | bench `skew` seeds 1 and 2 |
| coverage of lines and branches | 90% | 100% at both levels | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 100% and 85%; partition 93.3% and 100% by the top bench | `signoff --only mutants`, in CI; run 007 |
| partition sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS: setup +65.1 ps (func, SS), hold +2.7 ps (shift, FF) | runs/007_lane_signoff.rst |
| top setup, SS, func | no violation | -14.2 ps, 7 endpoints (sign-off, partition views); -23.3 ps flat | runs/011_top_signoff.rst |
| top hold, FF and shift | no violation | func FF -3.8 ps; shift -82.5 ps at SS, -48.2 ps at FF (240 endpoints) | runs/011_top_signoff.rst |
| PHY inputs 375 ps; read issue 470 ps; read return 515 ps; registers 845 ps | constrained | in the SDCs; early sign-off of both levels passes | CI |
| `core_clk` insertion and skew (top, SRAMs, partitions) | 595 ps, 100 ps | 615.6 ps (miss) and 83.0 ps at SS, routed; port to partition pin 465 to 505 ps against 445 (miss) | run 011, `make top-clocks` and flat timing |
| partition `core_clk` tree | 150 ps | 107.2 ps at SS, worst of eight, timed flat | run 011 flat timing |
| `lane_rclk` insertion and skew in a partition | 350 ps, 80 ps | 280.5 ps and 58.3 ps at SS from the top's port, capture registers 42.2 ps early | run 011 flat timing |
| Gray pointer bits to first synchronizer, spread per pointer | 750 ps, 300 ps | 123.1 and 32.3 ps at SS, 65.3 and 18.8 ps at FF, all eight lanes timed flat | run 011 flat timing; `make lane-gray`, run 007 |
| static IR drop | 0.8% partition, 2.2% top | 0.21% VDD, 0.22% VSS (partition, run 007); 1.51% VDD, 1.66% VSS (top, run 011) | runs 007 and 011 |
| SLVT share | at most 25% | 8.0% partition, 10.6% top (routed) | run 011 flat timing |
| scan chains shift end to end | every chain | routed partition: 3 chains pass; routed top: 36 chains (26,805 flops) pass | `make scan-check`, run 011 |
| no control output unknown after reset | pass | pass at both levels (RTL, Icarus) | `make xcheck` |
| cells | 19,000 partition, 17,000 top (estimates) | 5,271 and 35,272 at synthesis; 6,597 and 40,964 placed and routed | run 011; the specification, Sizes and limits |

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

`signoff/pending` lists what is open. In short:

- The top's `core_clk` trunk, split and taps route on M4 and M5, not on M6 and M7 with the wide rule as planned: OpenROAD's
  global router gives one layer range to every clock net that drives no register, and held to M6 and M7 it did not clear its
  overflow. The trunk is slower for it, so `core_clk` reaches the top's registers about 90 ps later than the tree was balanced
  for: insertion 615.6 ps (595 allowed) and partition pins up to 505 ps (445). That shift against `cfg_clk` and the scan inputs
  leaves the top's setup (-14.2 ps) and hold (func FF -3.8 ps, shift up to -82.5 ps) misses of run 011. The next run needs the
  trunk, split and taps drawn on M6 and M7 before global routing, or `cfg_clk` and the port budgets balanced again on the routed
  trunk.
- The post-route ECO (`make top-eco`, run 012) repairs the routed top on sign-off's own parasitics: in its sessions func setup
  at SS went from -14.2 to +5.9 ps and func hold at FF from -3.8 to +8.5 ps; shift hold reached +10.0 ps at FF and +12.7 ps at
  SS in its own sessions, and was not timed again after the last (functional setup) session; the seven bare lane chain inputs and
  `scan_clk` got buffers; and 440 size steps on clock gates and leaf buffers brought every register clock pin but one (75.2 ps)
  to 75 ps or less at SS, where sign-off judges 60 ps at TT, which these sessions do not load. Its first detailed routes of the
  1,419 changed nets ran on stale guides, because an incremental global route in a session of its own reroutes no net, and
  stopped in their third pass on a pin without an access point (DRT-1231). The route session now gives the changed nets to the
  global router as its list of nets to route; that route passed the point of the error and had 460 violations after its third
  pass when this session ended, unfinished. No routed database carries the repair yet, so every figure above is still run 011's.
- Other misses of run 011, with their causes in its record: the scan inputs' and `scan_mode`'s nets are unbuffered (slew up to
  1.036 ns, 8 ports without a buffer); the register clock pins see 93.1 ps of slew at TT (60 allowed), mostly behind clock gates
  that drive 9 to 16 registers as `ICGx3`; the trunk's double-width rule breaks M6.W.3 on short M6 pieces. The ECO above works on
  all of these. The scan stitch still names port buffers like bus bits; the final stage renames them.
- `make signoff` runs to the end; the top's sign-off ends OPEN, and the top's clock report and flat timing fail, as listed.
- The locked cell limits (38,000 for the partition, 34,000 for the top) are twice the requirements' estimates of 19,000 and 17,000.
  They cap only the synthesized netlist, which is 5,271 and 35,272 cells, and the specification corrects the planned sizes.

Known weaknesses, also in the specification's Known limits and the testbench notes:

- An extra burst inside a gap-free stream is found only at the next gap, and an overflow during a flush is not counted.
- The synchronized read pointer can be stale for about six lane edges after a lane reset with a stopped lane clock.
- Three top mutants survive (two proved to change nothing by argument, one needing 65,535 overflows), and one partition mutant
  shows only in outputs that are not specified while `out_valid` is low. The partition's `burst_avail` in the cycle after a pop
  is checked only by its unit bench, which does not count at a release.
- The partition's views carry only functional arcs, so the top's shift constraints time the lane chains' scan ports and the
  PHY inputs against the lane clock ports; only flat timing times them against `scan_clk`, which clocks those registers in shift.
- The four-state check runs on RTL, where an unknown branch condition is taken as false, so an X that reaches only a condition
  can pass it.
