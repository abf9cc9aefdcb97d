# SHIFT HOLD
# The flow repairs timing with the functional constraints, in which scan_clk is held low. In shift every
# tree runs from scan_clk through its mux, the lane chains' scan inputs count from the lane ports, and the
# register block's tree reaches its registers about 100 ps ahead of the core tree at FF, so hold is repaired
# here once more with the shift constraints, before global routing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints rdp_top_shift.sdc]]
read_sdc [file join [file dirname [info script]] .. shift_gates.sdc]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SKIP_GATE_CLONING) 1
repair_timing_helper -hold
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
