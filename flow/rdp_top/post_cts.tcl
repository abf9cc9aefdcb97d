set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_arrivals.tcl]
source [file join $flow_dir trunk_nets.tcl]
source [file join $flow_dir trunk_balance.tcl]

# BRANCH BALANCE
# The trunk is not routed yet. Its nets are estimated with the width of their rule on M6 and M7, the other
# clock nets that drive no register on M4 and M5.
clock_estimate
set report [open $::env(REPORTS_DIR)/clock_balance.txt w]
puts $report "Placement estimate, after the tree"
balance_core_clk $report trunk_estimate 0
balance_cfg_clk $report trunk_estimate
balance_shift_clk $report trunk_estimate
close $report
detailed_placement

# SCAN ORDER
# Each chain visits the flops of one clock leaf together, which keeps hold repair on scan hops small.
source [file join $flow_dir .. rdp_lane scan_reorder.tcl]
clock_estimate

# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)

# REPAIR
# Gate cloning is off from here on: it once split a clock gate of 53 registers after the tree was built and
# left 41 of them on an ICGx1 with a 334 ps clock slew.
set ::env(SKIP_GATE_CLONING) 1
repair_timing_helper
detailed_placement
check_placement -verbose
