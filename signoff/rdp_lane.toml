include = "signoff/rdp_lane.limits.toml"
design = "designs/rdp_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/rdp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdp_lane_shift.sdc"]

[files]
synth = "build/rdp_lane/results/asap7/rdp_lane/base/1_2_yosys.v"
odb = "build/rdp_lane/results/asap7/rdp_lane/base/6_final.odb"
gds = "build/rdp_lane/results/asap7/rdp_lane/base/6_final.gds"

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.375]
against = "pin"

[[timing.port]]
name = "pop*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "flush"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "burst_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lane_in_reset"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "overflow"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray", "u_read.read_gray", "u_buffer.write_binary[4]", "u_buffer.full_gray[0]",
        "u_read.read_binary[4]"]
reason = "Gray pointers, one bit changes per step, each into an rdp_sync of the other clock; synthesis keeps three pointer bits in equal registers (the top bit of each binary count, and the low bit of the full compare)"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.overflow_toggle"]
reason = "toggle per dropped burst, edge-detected after an rdp_sync in the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_reset_sync.second_stage"]
reason = "synchronized lane reset, passed into the core clock as a level for lane_in_reset"

[[crossing]]
scheme = "reset"
from = ["u_buffer.write_running"]
modes = ["func"]
reason = "falls at the lane edge at which a lane reset moves the write pointer, and resets the read side's rdp_reset_sync on the core clock asynchronously, so that the pointer's jump is never read as bursts"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.g_entry*"]
reason = "buffer entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset from the top, into rdp_reset_sync on the lane clock"

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
modes = ["shift"]
reason = "in shift, scan_mode holds the synchronized lane reset inactive, so the raw reset clears only the synchronizer flops"

# SHIFT CLOCKS
# In shift the core tree runs on the scan clock under a name of its own, so that its ports count from
# its own mean arrival.
[[timing.clock]]
name = "scan_core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into three chains after global placement"

# UNIT BENCH
# The top pops at most every other cycle, so nothing it does depends on burst_avail in the cycle after a pop. The partition's
# own bench checks burst_avail against the bursts shown in every cycle, at three lane clock periods.
[[extra_bench]]
top = "rdp_lane_unit_tb"
files = ["tests/lane/rdp_lane_unit_tb.sv"]
plusargs = ["+lane_half_ps=470", "+lane_half_ps=463", "+lane_half_ps=476"]
