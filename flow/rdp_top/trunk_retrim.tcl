set flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source [file join $flow_dir global_route.tcl]
source [file join $flow_dir clock_arrivals.tcl]
source [file join $flow_dir trunk_nets.tcl]
source [file join $flow_dir trunk_balance.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ROUTED TRUNK
# The routing session estimates a net that already has a detailed route with no wire at all, so the
# stock repair at global routing is skipped there (SKIP_INCREMENTAL_REPAIR) and done here. A new session
# estimates the trunk from its guides, which follow its wire on M6 and M7, at its rule's width.
estimate_parasitics -global_routing
set nets [trunk_nets]
foreach net $nets {
  if {[[sta::find_net [$net getName]] wire_capacitance [sta::find_scene slow] max] <= 0.0} {
    utl::error FLW 987 "Trunk: the global route estimate has no wire on [$net getName]."
  }
}
set pins_before [dict create]
foreach net $nets {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# BRANCH BALANCE ON THE ROUTED TRUNK
# The legalizer runs once first: insert_buffer places its cell with it and stopped on a division by zero
# (Opendp::pointOffMacro) in a session where it had not run.
global_route -start_incremental
detailed_placement
set report [open $::env(REPORTS_DIR)/clock_balance_grt.txt w]
puts $report "Global route estimate, trunk routed"
balance_core_clk $report {} 1
balance_cfg_clk $report {}
balance_shift_clk $report {}
close $report
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_retrim.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# TRUNK KEPT
# Nothing above may touch a trunk net: its cells are locked and a root without delay buffers gets none.
foreach net $nets {
  if {[lsort [lmap iterm [$net getITerms] {$iterm getId}]] ne [dict get $pins_before [$net getName]] \
      || [$net getWire] eq "NULL"} {
    utl::error FLW 989 "Trunk: [$net getName] lost its route at global routing."
  }
}
trunk_layer_report $nets
write_db $::env(RESULTS_DIR)/5_1_grt.odb
