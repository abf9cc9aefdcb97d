# HOLD ON THE SIGN-OFF CONSTRAINTS
# Port budgets count from the register nearest the mean clock arrival, which the sign-off SDC chooses anew
# in every session. The flow's choice dates from the tree, and by global route the mean had moved by 15 ps,
# which left a host input 5 ps below hold. Hold is therefore repaired once more in each mode with the
# sign-off constraints read on the global route, and the new buffers are routed incrementally.
set mode $::env(TOP_CHECK_MODE)
set flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source [file join $flow_dir global_route.tcl]
set ::clock_tree_built 1
read_sdc [file normalize [file join $flow_dir .. .. constraints rdp_top_$mode.sdc]]
if {$mode eq "shift"} {
  read_sdc [file join $flow_dir .. shift_gates.sdc]
}
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
# The record counts the cells that hold repair adds in each mode and stage.
set cells_before [llength [[ord::get_db_block] getInsts]]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
repair_timing_helper -hold
puts [format "HOLD REPAIR %s at the %s: %d cells added; worst setup %.1f -> %.1f ps, hold %.1f -> %.1f ps in this mode" \
  $mode {global route} [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] \
  [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$hold_before * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
detailed_placement
global_route -end_incremental
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_1_grt.odb
