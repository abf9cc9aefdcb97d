# The sign-off constraints of one mode are judged here, not the flow's, whose scan enable budget exists only
# to have the enable buffered.
set mode $::env(TOP_CHECK_MODE)
set sdc [file normalize [file join [file dirname [info script]] .. .. constraints rdp_top_$mode.sdc]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $sdc
if {$mode eq "shift"} {
  read_sdc [file join [file dirname [info script]] .. shift_gates.sdc]
}
estimate_parasitics -global_routing

proc worst_slack_ps {scene side} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack] 0]
  return [expr {$path eq "" ? 0.0 : [$path slack] * 1e12}]
}

# OVERFLOW
# The router stops on overflow unless told to allow it, so a database here has none. The log's total is
# printed for the run record.
set log [open $::env(LOG_DIR)/5_1_grt.log]
set overflow ""
foreach line [split [read $log] \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $log
puts "Global route overflow: [expr {$overflow eq "" ? "not reported" : $overflow}]"

# CLOCK TRUNK LAYERS
set block [ord::get_db_block]
set layers [lmap layer [[[ord::get_db] getTech] getLayers] {$layer getName}]
foreach net [$block getNets] {
  if {![regexp {^core_(trunk|split|tap)} [$net getName]]} continue
  set upper 0
  set total 0
  foreach length [grt::route_layer_lengths $net] layer $layers {
    if {![regexp {^M[0-9]$} $layer]} continue
    incr total $length
    if {$layer in {M6 M7}} {
      incr upper $length
    }
  }
  puts [format "%-20s %6.1f um, %3.0f%% on M6 and M7" [$net getName] [expr {$total / 1000.0}] \
    [expr {100.0 * $upper / max(1, $total)}]]
}

# TIMING AT GLOBAL ROUTE
# Detailed routing starts only if functional setup at SS is within 20 ps of met and hold is met in both
# modes, because a larger miss needs another placement or tree.
set setup_floor -20.0
set failures [expr {$overflow ne "" && $overflow > 0}]
foreach scene {slow fast} {
  set setup [worst_slack_ps $scene max]
  set hold [worst_slack_ps $scene min]
  puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $scene $setup $hold]
  if {$mode eq "func" && $scene eq "slow" && $setup < $setup_floor} {
    incr failures
  }
  if {$hold < 0} {
    incr failures
  }
}
puts [format "%s TNS %.1f ps" $mode [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/grt_setup_paths_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 2 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/grt_hold_paths_$mode.txt

if {$failures} {
  puts "GLOBAL ROUTE CHECK FAILED in $mode mode"
  exit 1
}
puts "GLOBAL ROUTE CHECK PASSED in $mode mode"
exit 0
