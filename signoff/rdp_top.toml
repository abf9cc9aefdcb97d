include = "signoff/rdp_top.limits.toml"
design = "design.json"
patience = 3
# cfg_clk is divided 2:1 from core_clk's source, its rising edges aligned with every second core_clk edge
# (Kangra-RDP interface, Clocks and resets), and the SDC times the two together.
related_clocks = [["cfg_clk", "core_clk"]]

# The defaults are the early partition views that CI builds, which have functional arcs only, so that shift
# reads them too. make top-signoff passes the routed partition's views, its hand-off shift views and the top
# built on them with -D lane_views, -D shift_views, -D shift_suffix and -D results.
[vars]
lane_views = "build/rdp_top/lane_views"
shift_views = "build/rdp_top/lane_views"
shift_suffix = ""
results = "build/rdp_top/results/asap7/rdp_top/base"

# CORNERS
# The kit's three corners, under their two names: SS, TT and FF time the functional mode, and WC, TC and BC,
# the same Liberty and RC, time shift. A macro's Liberty is chosen by corner name, so the partitions are
# timed in shift by their shift views, whose lane chains run on scan_clk as the partition's do in shift.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "WC"
role = "slow"

[[corner]]
name = "TC"
role = "typical"

[[corner]]
name = "BC"
role = "fast"

[[mode]]
name = "func"
sdc = ["constraints/rdp_top_func.sdc"]
corners = ["SS", "TT", "FF"]

# On the partitions' shift views the lane chains' scan ports and the PHY inputs count from scan_clk, as in
# flat timing and in the post-route ECO's shift sessions.
[[mode]]
name = "shift"
sdc = ["constraints/rdp_top_shift.sdc", "constraints/rdp_shift_lane_ports.sdc"]
corners = ["WC", "TC", "BC"]

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MACROS
# The partition's views come from its own flow. Early views of its placed database make every top figure
# that rests on them an estimate.
[[macro]]
name = "rdp_lane"
lef = "$lane_views/rdp_lane.lef"
gds = "build/rdp_lane/results/asap7/rdp_lane/base/6_final.gds"

[macro.lib]
SS = "$lane_views/rdp_lane_slow.lib"
TT = "$lane_views/rdp_lane_typical.lib"
FF = "$lane_views/rdp_lane_fast.lib"
WC = "$shift_views/rdp_lane_slow$shift_suffix.lib"
TC = "$shift_views/rdp_lane_typical$shift_suffix.lib"
BC = "$shift_views/rdp_lane_fast$shift_suffix.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# SHIFT CLOCKS
# The lane ports carry the shift clock of the partitions' lane chains, with scan_clk's period.
[[timing.clock]]
name = "scan_lane_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS IN SHIFT
# Shift loads nothing from the functional ports, which keep their functional budgets against scan_clk.
[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 0.375]

# The read-return ready arrives 600 ps after the mean core_clk arrival, in both modes (*Kangra-RDP interface*,
# Read-return port).
[[timing.port]]
name = "rr*_ready"
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["ri*", "rr*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]

# POWER
# The package feeds each rail at points 50 um apart on its M9 straps: VDD in columns from x = 34.996 um,
# VSS in columns from x = 12.596 um, both in rows at y = 14, 64 and 114 um.
[power]
sources.VDD = [
  ["M9", 34.996, 14.0], ["M9", 34.996, 64.0], ["M9", 34.996, 114.0],
  ["M9", 84.996, 14.0], ["M9", 84.996, 64.0], ["M9", 84.996, 114.0],
  ["M9", 134.996, 14.0], ["M9", 134.996, 64.0], ["M9", 134.996, 114.0],
  ["M9", 184.996, 14.0], ["M9", 184.996, 64.0], ["M9", 184.996, 114.0],
  ["M9", 234.996, 14.0], ["M9", 234.996, 64.0], ["M9", 234.996, 114.0],
  ["M9", 284.996, 14.0], ["M9", 284.996, 64.0], ["M9", 284.996, 114.0],
  ["M9", 334.996, 14.0], ["M9", 334.996, 64.0], ["M9", 334.996, 114.0],
  ["M9", 384.996, 14.0], ["M9", 384.996, 64.0], ["M9", 384.996, 114.0],
]
sources.VSS = [
  ["M9", 12.596, 14.0], ["M9", 12.596, 64.0], ["M9", 12.596, 114.0],
  ["M9", 62.596, 14.0], ["M9", 62.596, 64.0], ["M9", 62.596, 114.0],
  ["M9", 112.596, 14.0], ["M9", 112.596, 64.0], ["M9", 112.596, 114.0],
  ["M9", 162.596, 14.0], ["M9", 162.596, 64.0], ["M9", 162.596, 114.0],
  ["M9", 212.596, 14.0], ["M9", 212.596, 64.0], ["M9", 212.596, 114.0],
  ["M9", 262.596, 14.0], ["M9", 262.596, 64.0], ["M9", 262.596, 114.0],
  ["M9", 312.596, 14.0], ["M9", 312.596, 64.0], ["M9", 312.596, 114.0],
  ["M9", 362.596, 14.0], ["M9", 362.596, 64.0], ["M9", 362.596, 114.0],
  ["M9", 412.596, 14.0], ["M9", 412.596, 64.0], ["M9", 412.596, 114.0],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the register port ignores the low two address bits and both protection fields (Kangra-RDP interface, Register port)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0 (Kangra-RDP interface, Register port)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into an rdp_reset_sync on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift, scan_mode holds each synchronized reset inactive, so the raw reset clears only its synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
reason = "asynchronous lane reset, which the top passes straight to the partitions' lane_rst_n pins; each partition synchronizes it"

[[crossing]]
scheme = "other"
from = ["u_lane*.scan_out"]
to = ["scan_out"]
modes = ["func"]
reason = "in functional use a lane chain's scan output shows its last flop on the lane clock and nothing samples it; the SDC bounds the wire to the port without clock latency and leaves out hold"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after floorplan and stitched into chains 24 to 35 after global placement"

# READY BENCH
# Runs that drop the read-return ready at random, at every position of a half, for long stretches at full
# rate and in the first cycle after valid rises, reset the core with the skid entry full, and hold the host
# with a full read buffer at every slot alignment.
[[extra_bench]]
top = "rdp_ready_tb"
files = ["tb/rdp_axi_master.sv", "tb/rdp_lane_driver.sv", "tests/ready/rdp_ready_tb.sv"]
plusargs = ["+test=random_ready +seed=1", "+test=random_ready +seed=2", "+test=half_positions", "+test=long_stall",
  "+test=first_cycle_drop", "+test=reset_skid_full", "+test=full_wrap"]
