set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set report [open $::env(POWER_REPORT) w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  say "FAIL: $text"
  close $::report
  exit 1
}

say "level $level"
say "corner $corner"
foreach {key variable} {database POWER_ODB parasitics POWER_SPEF activity POWER_ACTIVITY constraints POWER_SDC} {
  say "$key $::env($variable)"
  if {![file exists $::env($variable)]} {
    fail "no $key at $::env($variable)"
  }
}

# LIBRARIES
# The partition and the SRAM have their own Liberty for each corner, listed after the kit's. The SRAM's
# is typical only and serves every corner.
set kit_libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($kit_libraries) $::env(POWER_MACRO_LIBS)] {
  read_liberty $file
  say "liberty $file"
}

read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ACTIVITY
# Sign-off's power check writes the workload's toggle rate and duty of every pin into an array of the
# namespace ::so and sets them from there, so the namespace must exist before the file is read.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Ungated clock pins take their clock's activity from the SDC, which is the workload's too. The power
# engine keeps no set activity on an output of a register arc in a macro's Liberty, so at the top the
# outputs of the partitions and SRAMs, and the pins on their nets, show none and count as idle.
set pins 0
set origins [dict create user 0 clock 0]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
set annotated [expr {[dict get $origins user] + [dict get $origins clock]}]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
say [format "annotated %.1f %% of %d pins: %d from the workload, %d clock pins from their clock, %d with none" \
  $share $pins [dict get $origins user] [dict get $origins clock] [expr {$pins - $annotated}]]
# Below this the figures would rest on the tool's default activity, not on the workload.
if {$share < 95.0} {
  fail [format "only %.1f %% of the pins carry the workload's activity" $share]
}

# GROUPS
# The power report's own groups: a cell that drives a clock net is in Clock, including the clock gates,
# and a register's clock pin counts with the register.
report_power -digits 6 > $::env(POWER_REPORT).groups
set groups [open $::env(POWER_REPORT).groups]
set found 0
foreach line [split [read $groups] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
        internal switching leakage total]} {
    say "group [string tolower $group] $internal $switching $leakage $total"
    incr found
  }
}
close $groups
if {$found != 6} {
  fail "the power report gave $found of its 6 groups"
}

# MACROS
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  say "macro [$inst getName] [[$inst getMaster] getName] [join $power { }]"
}

say "POWER REPORT COMPLETE"
close $report
exit 0
