set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_arrivals.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_CLOCK_STAGE)] ? $::env(TOP_CLOCK_STAGE) : "6_final"}]
set sdc [expr {$stage eq "6_final" ? "6_final.sdc" : "$stage.sdc"}]
load_design $stage.odb $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The final database is timed with sign-off's extraction (TOP_CLOCK_SPEF) or else the flow's at each corner,
# earlier stages with the router's or the placer's estimate.
set spef [expr {[info exists ::env(TOP_CLOCK_SPEF)] ? $::env(TOP_CLOCK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
if {$stage eq "6_final"} {
  if {![file exists $spef]} {
    utl::error FLW 971 "Clock report: no parasitics at $spef."
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics "extracted ([file tail [file dirname $spef]]/[file tail $spef])"
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  source [file join [file dirname [info script]] trunk_nets.tcl]
  source [file join [file dirname [info script]] trunk_balance.tcl]
  clock_estimate
  set parasitics "placement (trunk on M6/M7 at its rule, other clock nets on M4/M5)"
}

# LIMITS
# The port-to-register insertion and the skew over the top's registers, the SRAM clock pins and the
# partitions' registers, both at SS, and the port-to-partition-pin share of the insertion.
set limits [dict create insertion 595.0 skew 100.0 partition_pin 445.0]
foreach key {insertion skew partition_pin} variable {TOP_CLOCK_MAX_INSERTION_PS TOP_CLOCK_MAX_SKEW_PS TOP_CLOCK_MAX_PIN_PS} {
  if {[info exists ::env($variable)]} {
    dict set limits $key $::env($variable)
  }
}

set block [ord::get_db_block]
set registers {}
set srams {}
set partition_pins {}
foreach pin [sta::all_registers -clock core_clk -clock_pins] {
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    lappend srams $pin
  } elseif {$master ne "rdp_lane"} {
    lappend registers $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdp_lane"} {
    lappend partition_pins [sta::find_pin [$inst getName]/core_clk]
  }
}

set report_file [expr {[info exists ::env(TOP_CLOCK_REPORT)] ? $::env(TOP_CLOCK_REPORT) : \
  "$::env(REPORTS_DIR)/clock_report_$stage.txt"}]
set report [open $report_file w]
proc line {text} {
  upvar report report
  puts $text
  puts $report $text
}
line "Clock arrivals at $stage, $parasitics parasitics, in ps (mean, least, greatest)."
set failures 0
foreach scene {slow fast} {
  set top [statistics $registers $scene]
  set sram [statistics $srams $scene]
  set pins [statistics $partition_pins $scene]
  set inner_min [partition_insertion core_clk $scene min]
  set inner_max [partition_insertion core_clk $scene max]
  set lane_min [expr {[lindex $pins 1] + $inner_min}]
  set lane_max [expr {[lindex $pins 2] + $inner_max}]
  set earliest [tcl::mathfunc::min [lindex $top 1] [lindex $sram 1] $lane_min]
  set latest [tcl::mathfunc::max [lindex $top 2] [lindex $sram 2] $lane_max]
  set insertion [expr {$latest * 1e12}]
  set skew [expr {($latest - $earliest) * 1e12}]
  set pin_max [expr {[lindex $pins 2] * 1e12}]
  line [format "%s core_clk: %d top registers %s, %d SRAM pins %s, %d partition pins %s" $scene \
    [llength $registers] [join [lmap value $top {format %.1f [expr {$value * 1e12}]}] /] \
    [llength $srams] [join [lmap value $sram {format %.1f [expr {$value * 1e12}]}] /] \
    [llength $partition_pins] [join [lmap value $pins {format %.1f [expr {$value * 1e12}]}] /]]
  line [format "%s core_clk: partition registers %.1f to %.1f (view insertion %.1f to %.1f), insertion %.1f, skew %.1f" \
    $scene [expr {$lane_min * 1e12}] [expr {$lane_max * 1e12}] [expr {$inner_min * 1e12}] [expr {$inner_max * 1e12}] \
    $insertion $skew]
  if {$scene eq "slow"} {
    foreach {key value} [list insertion $insertion skew $skew partition_pin $pin_max] {
      if {$value > [dict get $limits $key]} {
        line [format "FAIL: core_clk %s %.1f ps at SS, more than %.1f ps" $key $value [dict get $limits $key]]
        incr failures
      }
    }
  }

  set cfg [statistics [sta::all_registers -clock cfg_clk -clock_pins] $scene]
  line [format "%s cfg_clk: top registers %s" $scene [join [lmap value $cfg {format %.1f [expr {$value * 1e12}]}] /]]
  foreach lane {0 1 2 3 4 5 6 7} {
    set pin [sta::find_pin u_lane$lane/lane_rclk]
    set at_pin [arrival $pin $scene]
    line [format "%s lane_rclk%d: partition pin %.1f, partition registers %.1f to %.1f" $scene $lane \
      [expr {$at_pin * 1e12}] [expr {($at_pin + [partition_insertion lane_rclk $scene min]) * 1e12}] \
      [expr {($at_pin + [partition_insertion lane_rclk $scene max]) * 1e12}]]
  }
}
line [expr {$failures ? "CLOCK REPORT FAILED" : "CLOCK REPORT PASSED"}]
close $report
exit [expr {$failures ? 1 : 0}]
