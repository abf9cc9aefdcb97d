# SHIFT HOLD
# The flow repairs timing with the functional constraints, in which scan_clk is held low. In shift every
# tree runs from scan_clk through its mux, the lane chains' scan inputs count from the lane ports, and the
# register block's tree may reach its registers ahead of the core tree at FF (run 014: about 100 ps, before
# the shift alignment in trunk_balance.tcl), so hold is repaired here once more with the shift constraints,
# before global routing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints rdp_top_shift.sdc]]
read_sdc [file join [file dirname [info script]] .. shift_gates.sdc]
# Clock wires as the tree's own estimate has them: the trunk on M6 and M7 at its rule's width, the other
# clock nets that drive no register on M4 and M5.
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] trunk_nets.tcl]
source [file join [file dirname [info script]] trunk_balance.tcl]
clock_estimate
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SKIP_GATE_CLONING) 1
# The record counts the cells that hold repair adds in each mode and stage.
set cells_before [llength [[ord::get_db_block] getInsts]]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
repair_timing_helper -hold
puts [format "HOLD REPAIR %s at the %s: %d cells added; worst setup %.1f -> %.1f ps, hold %.1f -> %.1f ps in this mode" \
  shift {tree} [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] \
  [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$hold_before * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
