set step $::env(TOP_ECO_STEP)
set eco_dir $::env(TOP_ECO_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set constraints [file normalize [file join $flow_dir .. .. constraints]]
# A round either repairs the functional mode at SS and FF together (func), or, where a port budget is tight,
# at each corner alone (func_slow, then func_fast), since the SDC's reference register for the port budgets
# is the one nearest the mean clock arrival at every loaded corner: with both loaded it sat 111 ps after the
# mean at SS on the 600 ps rrC_ready budget, and hold repair at FF put another buffer on the port.
# The split round ends with hold at each corner again (hold_slow, hold_fast), since setup repair at SS alone
# left SS hold at -6.3 ps on the first release 1.1 round.
set previous [dict get {clocks "" func clocks func_slow clocks func_fast func_slow shift_fast func
  shift_slow shift_fast setup shift_slow hold_slow setup hold_fast hold_slow route setup} $step]
if {[info exists ::env(TOP_ECO_SPLIT)]} {
  if {$step eq "shift_fast"} {
    set previous func_fast
  } elseif {$step eq "route"} {
    set previous hold_fast
  }
}
set mode [expr {$step in {shift_fast shift_slow} ? "shift" : "func"}]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {$previous eq "" ? $::env(TOP_ECO_INPUT) : "$eco_dir/$previous.odb"}]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
# CONSTRAINTS
# The SDC names, for each port budget, the register nearest the mean clock arrival (at_mean_arrival), and
# picks it on the parasitics loaded when it is read. Sign-off reads it after its extraction. A session that
# read it before any parasitics picked another register: on run 030's routed top, u_status.counter_clear_q[16]
# where sign-off picks u_channel1.u_read_buffer.g_slot[32].stored_tag[6], and the rrC_ready paths read
# -1.1 ps at SS on sign-off's extraction where sign-off reads -13.8 ps; read after the extraction, the same
# session reads -13.8 ps. So each session that times reads the SDC once the parasitics are loaded, and loads
# them again after it, since a load that the SDC sets after an extraction is timed wrongly until the next one.
proc read_constraints {} {
  read_sdc $::constraints/rdp_top_$::mode.sdc
  if {$::mode eq "shift"} {
    read_sdc [file join $::flow_dir .. shift_gates.sdc]
  }
  # With the partitions' shift views, the PHY inputs and the lane chains' scan ports count from scan_clk's
  # mean arrival, as in flat timing.
  if {$::mode eq "shift" && [info exists ::env(TOP_ECO_SHIFT_VIEWS)]} {
    read_sdc $::constraints/rdp_shift_lane_ports.sdc
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SKIP_GATE_CLONING) 1
set block [ord::get_db_block]
set db [ord::get_db]

# MARGINS
# Run 013 lost up to 48 ps of setup and 17 ps of hold from these sessions to sign-off, on nets that the
# sessions time with placement estimates and that the route then draws longer.
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_ECO_HOLD_MARGIN)

proc log_step {text} {
  puts "ECO $::step: $text"
}

proc worst_ps {scene side} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack] 0]
  return [expr {$path eq "" ? 0.0 : [$path slack] * 1e12}]
}

proc report_slack {when} {
  foreach scene [sta::scenes] {
    log_step [format "%s, %s: setup %.1f ps, hold %.1f ps" $when $scene [worst_ps $scene max] [worst_ps $scene min]]
  }
}

# A net's pins, with each cell's master, location and orientation. A net whose signature differs from the
# routed top's, or that it did not have, is routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms "port [$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Cells that existed with the same master before this session stay where they are while the new and
# resized cells are legalized around them.
proc legalize {masters_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# PARASITICS
# Sign-off's own extraction gives its figures exactly, while OpenRCX's read setup at SS 93 ps better in run
# 011, so timing reads sign-off's SPEF (TOP_ECO_PARASITICS). Placement estimates come first, so that the repair commands re-estimate each net they change; sign-off's
# extraction then replaces them on every net that it holds. A cell swapped or removed outside the repair
# commands leaves the estimator out of step (EST-0104), so both are loaded again after such edits. The
# fillers go before any of this: removing them is such an edit.
# A net whose pins have changed since the routed top (a new buffer on it, a load moved to another net) keeps
# its old RC network in that SPEF, which does not reach the new pin, and the pin then reads no wire: in run
# 017 a clock leaf buffer 74 um from its driver read none, and the round's hold repair left four endpoints
# 12.9 ps short at FF. Such nets are dropped from the SPEF that a session reads (spef_drop.py). A net whose
# pins are the same, on a resized or moved cell, keeps its network.
# read_spef replaces the scene's parasitics as a whole, so a dropped net is left with pin loads alone, not
# with the placement estimate made before it: in run 018 that leaf net read 8.6 fF and no wire delay at FF,
# the registers' clock 24 ps earlier than sign-off's 336.6 ps, and hold missed by 10.1 ps there. Each
# dropped net is estimated again after the read; on run 018's routed top that reads the branch at 18.1 ps
# against sign-off's 16.7, and the worst of those endpoints at -12.1 ps against sign-off's -10.1.
proc pin_names {terms} {
  lsort [lmap term $terms {expr {[lindex $term 0] eq "port" ? [lrange $term 0 1] : [lindex $term 0]}}]
}

proc changed_nets {} {
  if {![info exists ::routed_pins]} {
    if {![file exists $::eco_dir/routed_nets.tcl]} {
      return {}
    }
    source $::eco_dir/routed_nets.tcl
    set ::routed_pins [dict map {name terms} $routed_nets {pin_names $terms}]
  }
  set changed {}
  dict for {name terms} [net_signatures] {
    if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [pin_names $terms]} {
      lappend changed $name
    }
  }
  return $changed
}

proc load_parasitics {} {
  estimate_parasitics -placement
  set corner_names {slow SS typical TT fast FF}
  set changed [changed_nets]
  set listing $::eco_dir/$::step.changed_nets.txt
  set file [open $listing w]
  puts $file [join $changed \n]
  close $file
  log_step "parasitics: [llength $changed] nets whose pins changed since the routed top get the placement estimate"
  foreach scene [sta::scenes] {
    set spef $::env(TOP_ECO_PARASITICS)/[dict get $corner_names $scene].spef
    if {[llength $changed]} {
      set kept $::eco_dir/$::step.[dict get $corner_names $scene].spef
      log_step [exec python3 [file join $::flow_dir spef_drop.py] $spef $kept $listing]
      set spef $kept
    }
    read_spef -corner $scene $spef
  }
  foreach name $changed {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "ECO $::step: the changed net $name is not found for its estimate"
    }
    est::estimate_parasitic_net $net
  }
}

if {$step eq "clocks"} {
  remove_fillers
}
if {$step ne "route"} {
  load_parasitics
  read_constraints
  load_parasitics
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    log_step "port budgets count from [lindex [split $name ,] 1] ([lindex [split $name ,] 0])"
  }
  report_slack "on entry"
} else {
  read_constraints
}

# Sign-off's slew limit for the register clock pins is 60 ps at TT; a clock gate's own clock pin is not
# one of them. The clocks session loads TT alone and holds every leaf to 56 ps there, which leaves room for
# the route's changes. The func session, at SS and FF, holds them to 75 ps at SS: TT slew was 0.70 of SS
# on the gated leaves of run 011 (93.1 against 132.7 ps), where the driver's own slew dominates. On a long
# leaf wire the ratio is near 1 (0.93 on the four pins of run 016 that read 63.1 ps at TT and 68.0 at
# SS), which only the TT session sees.
set clock_slew_limit [expr {$step eq "clocks" ? 56.0 : 75.0}]

proc pin_slew_ps {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# The register clock pins of a leaf net: a clock gate's, a buffer's or an inverter's input is none of them.
proc register_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[regexp {^(ICG|BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend sinks $pin
  }
  return $sinks
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach pin [register_sinks $net] {
    set worst [expr {max($worst, [pin_slew_ps $pin])}]
  }
  return $worst
}

# A driver that is over the limit at its largest size stands too far from its registers (a gate copied for
# a channel whose registers spread over the column, run 013): a buffer at their centre drives them.
# Registers in two groups far apart (run 016: 11 beside the leaf buffer and 4 at 70 um from it) are split
# at the widest gap along the axis of their larger spread; where that gap is over 20 um, the buffer drives
# only the group farther from the driver, and stands at the edge of the group that stays, beside the
# register of that group nearest the gap, so that the long wire across the gap hangs on the new buffer and
# not on the driver's net. On run 030 the buffer stood at the far group's centre instead: one register
# 62 um from its clock gate (g_slot[49] of channel 1) got its own buffer there, the gate's net still ran to
# it, now into the buffer's larger input, and a register of the gate's own group on that wire read 61.8 ps
# of clock slew at TT on sign-off's extraction, over the limit of 60, where the session's estimate read
# 37.4 ps. Only registers move to the new buffer, so that no buffer comes to drive another one alone.
# The new net is found from the buffer's output: insert_buffer ignores -net_name for a single load pin.
proc clock_leaf_buffer {net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set sinks {}
  foreach pin [register_sinks $net] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend sinks [list $pin $x $y]
  }
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set gap 0
  set cut 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set spacing [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$spacing > $gap} {
      set gap $spacing
      set cut $i
    }
  }
  set name eco_clock_leaf_[incr ::clock_leaf_count]
  if {$gap > 20 * $units} {
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    set centre [lindex [list $driver_x $driver_y] [expr {$axis - 1}]]
    set low_far [expr {abs($centre - [lindex $low 0 $axis])}]
    set high_far [expr {abs([lindex $high end $axis] - $centre)}]
    if {$low_far > $high_far} {
      set group $low
      set edge [lindex $high 0]
    } else {
      set group $high
      set edge [lindex $low end]
    }
    set location [list [expr {double([lindex $edge 1]) / $units}] [expr {double([lindex $edge 2]) / $units}]]
    log_step [format "clock leaf %s: %d of %d sinks beyond a gap of %.1f um, buffered at (%.1f, %.1f) beside %s" \
      [get_full_name $net] [llength $group] [llength $sinks] [expr {$gap / double($units)}] {*}$location \
      [get_full_name [lindex $edge 0]]]
    set leaf [buffer_output_net [insert_buffer -net [get_full_name $net] -load_pins [lmap sink $group {lindex $sink 0}] \
      -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name $name -net_name ${name}_net -location $location]]
    # The worse of the two nets it leaves is judged.
    return [expr {[worst_sink_slew $net] > [worst_sink_slew $leaf] ? $net : $leaf}]
  }
  set xs 0.0
  set ys 0.0
  foreach sink $sinks {
    set xs [expr {$xs + [lindex $sink 1]}]
    set ys [expr {$ys + [lindex $sink 2]}]
  }
  set location [list [expr {$xs / [llength $sinks] / $units}] [expr {$ys / [llength $sinks] / $units}]]
  return [buffer_output_net [insert_buffer -net [get_full_name $net] -load_pins [lmap sink $sinks {lindex $sink 0}] \
    -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name $name -net_name ${name}_net -location $location]]
}

# The net that a buffer from insert_buffer drives; the command returns the new instance.
proc buffer_output_net {buffer} {
  set name [expr {[string match *dbInst* $buffer] ? [$buffer getName] : [get_full_name $buffer]}]
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
  if {[llength $net] != 1} {
    error "ECO $::step: no output net on the new clock leaf buffer $name"
  }
  return $net
}
set clock_leaf_count 0

# Each clock gate or leaf buffer whose worst sink slew at SS is over the limit takes the next size in its
# family, one at a time, until it meets the limit or the family ends. A larger size only moves the cell's
# right edge, and legalize() finds it room.
proc repair_clock_leaves {} {
  set families {
    {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL}
    {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  }
  set resized 0
  set leaves 0
  set far {}
  set unmet {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    dict set drivers [get_full_name $driver] $driver
  }
  dict for {name driver} $drivers {
    set inst [get_cells -of_objects $driver]
    set net [get_nets -of_objects $driver]
    if {[worst_sink_slew $net] <= $::clock_slew_limit} continue
    set family {}
    foreach candidate $families {
      if {[get_property $inst ref_name] in $candidate} {
        set family $candidate
        break
      }
    }
    set index [lsearch $family [get_property $inst ref_name]]
    while {$index >= 0 && $index + 1 < [llength $family] && [worst_sink_slew $net] > $::clock_slew_limit} {
      incr index
      replace_cell $inst [lindex $family $index]
      incr resized
    }
    if {[worst_sink_slew $net] > $::clock_slew_limit} {
      lappend far [list $name $inst $net]
    }
  }

  # The sizes above leave the estimator out of step, so it is reloaded before any buffer goes in.
  if {$far ne {}} {
    load_parasitics
  }
  foreach entry $far {
    lassign $entry name inst net
    set leaf [clock_leaf_buffer $net]
    incr leaves
    if {[worst_sink_slew $leaf] > $::clock_slew_limit} {
      lappend unmet [format "%s %s %.1f ps" $name [get_property $inst ref_name] [worst_sink_slew $leaf]]
    }
  }
  log_step "clock leaves: $resized size steps, $leaves leaf buffers"
  foreach line $unmet {
    log_step "clock leaf still over $::clock_slew_limit ps: $line"
  }
}

# Every input port that switches meets a buffer first. The scan stitch and the lane chains' hold repair
# left some that drive partition pins or clock muxes directly.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      if {[$master getType] eq "CORE" && [regexp {^(BUF|HB)} [$master getName]]} continue
    }
    set name [$bterm getName]
    if {![regexp {^(scan_in\[|scan_clk$|scan_en$|scan_mode$)} $name]} continue
    set cell [expr {$name eq "scan_clk" ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    regsub -all {[\[\]]} $name _ stem
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_port_[string trimright $stem _]
    incr buffered
  }
  log_step "port buffers: $buffered"
}

# A functional ECO that edited the routed top before this round leaves the routed top's nets in the round's
# folder, so that the nets it touched are estimated and routed again too.
if {$step eq "clocks" && ![file exists $eco_dir/routed_nets.tcl]} {
  set signatures [net_signatures]
  set file [open $eco_dir/routed_nets.tcl w]
  puts $file "# Written by flow/rdp_top/eco.tcl: each net of the routed top and its pins."
  puts $file [list set routed_nets $signatures]
  close $file
}
if {$step eq "clocks"} {
  set masters_before [cell_masters]
  repair_clock_leaves
  load_parasitics
  legalize $masters_before
  report_slack "after the clock leaves"
}

# RELOADS
# A repair command that resizes a cell estimates its nets again from placement, in place of sign-off's
# extraction of their routed wires, and judges its own work on those estimates. On the second release 1.1
# round (run 026) func_slow ended at -8.9 ps at SS, and the same database read -130.8 ps once its parasitics
# were loaded again as the next session loads them; the setup session then ended at -24.5 ps and the next
# read -65.5 ps. With TOP_ECO_RELOAD_PASSES, a setup or hold repair is followed by that many passes of
# loading the parasitics again (sign-off's SPEF on every net whose pins are unchanged, estimates on the
# rest) and repairing again, so that the session ends on what the next session reads.
set reload_passes [expr {[info exists ::env(TOP_ECO_RELOAD_PASSES)] ? $::env(TOP_ECO_RELOAD_PASSES) : 0}]
proc reload_and_repair {masters_before args} {
  for {set pass 1} {$pass <= $::reload_passes} {incr pass} {
    load_parasitics
    report_slack "reloaded ($pass)"
    repair_timing_helper {*}$args
    legalize $masters_before
    report_slack "after repair ($pass)"
  }
  if {$::reload_passes > 0} {
    load_parasitics
    report_slack "reloaded at the end"
  }
}

# PORT HOLD BUFFERS
# Hold repair at FF puts its buffers at an input port, where every register behind the port waits for them
# at SS too, and setup repair keeps them (-skip_buffer_removal). On the second release 1.1 round (run 026)
# each rrC_ready port still had three or four hold buffers from the first round (about 70 ps at SS) while
# its paths held +48 ps of hold at FF on sign-off's extraction. With TOP_ECO_TRIM_HOLD_PORTS (port name
# patterns), the func_fast session takes such buffers off, one at a time from the port, while the port's
# worst hold slack at FF stays at TOP_ECO_TRIM_HOLD_MARGIN or more; the buffer whose removal breaks that
# goes back in its place.
proc port_hold_chain {bterm} {
  set net [$bterm getNet]
  set chain {}
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match hold* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

proc port_hold_slack {port} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -sort_by_slack] 0]
  if {$path eq ""} {
    error "ECO $::step: no hold path from the port $port"
  }
  return [expr {[$path slack] * 1e12}]
}

proc trim_port_hold_buffers {patterns margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set before [port_hold_slack $name]
    set removed 0
    foreach inst [port_hold_chain [$block findBTerm $name]] {
      set master [[$inst getMaster] getName]
      set inst_name [$inst getName]
      lassign [$inst getLocation] x y
      set port_net [[$block findBTerm $name] getNet]
      remove_buffers [get_cells $inst_name]
      set now [port_hold_slack $name]
      if {$now < $margin} {
        insert_buffer -buffer_cell $master -net [get_nets [$port_net getName]] -buffer_name ${inst_name}_kept \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        set now [port_hold_slack $name]
        break
      }
      incr removed
    }
    log_step [format "port %s: %d hold buffers taken off, hold at FF from %.1f to %.1f ps" $name $removed $before $now]
  }
}

# READY TREES
# Each rrC_ready port fans out to 158 select pins of its channel's return port. After the first round, the
# path from the port was its hold buffers, the edit's tree and the repairs' rebuffers stacked one pass after
# another: on trial 9's second round with trial 12's settings the worst ran through three hold buffers and
# four rebuffers in series behind the tree's first buffer (128.7 ps of the 237.7 from the port to D at SS,
# run 026), which no later repair took out. With TOP_ECO_REBUILD_TREES (port name patterns), func_slow takes every buffer between such a port
# and its first gates off and builds the fanout again from the loads as they are placed: groups of twelve,
# split along the longer side, a buffer at each group's centre, and levels of those until one buffer is left
# at the port. Hold at FF is then repaired where it is short, behind the tree.
proc tree_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [tree_groups [lrange $sorted $half end] $size]]
}

proc tree_buffer {name master driver_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength $loads]
  $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  return [$inst findITerm A]
}

proc rebuild_port_tree {port_name size} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port_name] getNet]
  set nets [list $root]
  set cone {}
  set leaves {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend cone $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend leaves $iterm
        }
      }
    }
    set nets $next
  }
  if {[llength $leaves] < 2} {
    error "ECO $::step: the port $port_name has [llength $leaves] loads behind its buffers"
  }
  set dead_nets [lmap inst $cone {[$inst findITerm Y] getNet}]
  foreach iterm $leaves {
    $iterm disconnect
  }
  foreach inst $cone {
    odb::dbInst_destroy $inst
  }
  foreach net $dead_nets {
    odb::dbNet_destroy $net
  }
  set level 0
  set loads $leaves
  while {[llength $loads] > 1} {
    set inputs {}
    set index 0
    set master [expr {$level == 0 ? "BUFx12f_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
    foreach group [tree_groups $loads $size] {
      lappend inputs [tree_buffer ${port_name}_tree_${level}_$index $master $root $group]
      incr index
    }
    set loads $inputs
    incr level
  }
  log_step "$port_name: [llength $cone] buffers replaced by a tree of $level levels over [llength $leaves] loads"
}

if {$step eq "func_slow" && [info exists ::env(TOP_ECO_REBUILD_TREES)] && $::env(TOP_ECO_REBUILD_TREES) ne ""} {
  set masters_before [cell_masters]
  foreach port [get_ports $::env(TOP_ECO_REBUILD_TREES)] {
    rebuild_port_tree [get_full_name $port] 12
  }
  legalize $masters_before
  load_parasitics
  report_slack "after the ready trees"
}

if {$step in {func func_slow}} {
  set masters_before [cell_masters]
  buffer_bare_inputs
  repair_clock_leaves
  load_parasitics
  report_slack "after the port buffers and clock leaves"
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing_helper -setup -skip_buffer_removal -setup_margin $setup_margin
  if {$step eq "func"} {
    repair_timing_helper -hold
  }
  legalize $masters_before
  report_slack "after repair"
  if {$step eq "func_slow"} {
    reload_and_repair $masters_before -setup -skip_buffer_removal -setup_margin $setup_margin
  }
}

if {$step in {func_fast hold_slow hold_fast}} {
  set masters_before [cell_masters]
  repair_timing_helper -hold
  legalize $masters_before
  report_slack "after repair"
  reload_and_repair $masters_before -hold
  if {$step eq "func_fast" && [info exists ::env(TOP_ECO_TRIM_HOLD_PORTS)] && $::env(TOP_ECO_TRIM_HOLD_PORTS) ne ""} {
    set masters_before [cell_masters]
    trim_port_hold_buffers $::env(TOP_ECO_TRIM_HOLD_PORTS) $::env(TOP_ECO_TRIM_HOLD_MARGIN)
    legalize $masters_before
    load_parasitics
    report_slack "after the port hold buffers"
  }
}

if {$step eq "shift_fast" || $step eq "shift_slow"} {
  set masters_before [cell_masters]
  if {$step eq "shift_fast"} {
    repair_design -slew_margin $::env(SLEW_MARGIN)
  }
  set cells_before [llength [$block getInsts]]
  repair_timing_helper -hold
  log_step "hold repair in shift: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
  legalize $masters_before
  report_slack "after repair"
}

if {$step eq "setup"} {
  set masters_before [cell_masters]
  repair_timing_helper -setup -skip_buffer_removal -setup_margin $setup_margin
  legalize $masters_before
  report_slack "after repair"
  reload_and_repair $masters_before -setup -skip_buffer_removal -setup_margin $setup_margin
}

# The boxes of a via on the given layers, relative to its origin, kept for each via.
proc via_layer_boxes {via layers} {
  if {![dict exists $::via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::via_boxes $via $boxes
  }
  return [dict get $::via_boxes $via]
}
set via_boxes [dict create]

# A wire's shapes on the given layers, vias included, each as {layer x0 y0 x1 y1} in database units.
proc layer_shapes {wire layers} {
  set shapes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      foreach box [via_layer_boxes $via $layers] {
        lassign $box layer x0 y0 x1 y1
        lappend shapes [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
      }
    } else {
      lassign $shape layer x0 y0 x1 y1
      if {[$layer getName] in $layers} {
        lappend shapes [list [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  return $shapes
}

# The trunk's shapes on the given layers, each widened by margin, as a list and in bins of 2 um.
proc trunk_keepout {nets layers margin} {
  set bin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set boxes {}
  set bins [dict create]
  foreach net $nets {
    foreach shape [layer_shapes [$net getWire] $layers] {
      lassign $shape layer x0 y0 x1 y1
      set box [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      lappend boxes $box
      for {set bx [expr {[lindex $box 1] / $bin}]} {$bx <= [lindex $box 3] / $bin} {incr bx} {
        for {set by [expr {[lindex $box 2] / $bin}]} {$by <= [lindex $box 4] / $bin} {incr by} {
          dict lappend bins "$layer,$bx,$by" $box
        }
      }
    }
  }
  return [dict create boxes $boxes bins $bins bin $bin]
}

# The names of the routed nets, other than the given ones, with a shape inside the keep-out.
proc nets_in_keepout {keepout layers skip} {
  set bins [dict get $keepout bins]
  set bin [dict get $keepout bin]
  set names {}
  set skipped [lmap net $skip {$net getName}]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getName] in $skipped || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach shape [layer_shapes [$net getWire] $layers] {
      lassign $shape layer x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$hit} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$hit} {incr by} {
          if {![dict exists $bins "$layer,$bx,$by"]} continue
          foreach box [dict get $bins "$layer,$bx,$by"] {
            lassign $box - kx0 ky0 kx1 ky1
            if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}

if {$step eq "route"} {
  # A trunk rule of an even multiple of a layer's minimum width draws short pieces across the layer's
  # direction that the deck forbids (M6.W.3 in run 011, M7.W.3 in run 013). On such a layer the rule keeps
  # the minimum width and double spacing, and its nets are routed again.
  set rule [$block findNonDefaultRule clock_trunk]
  set ruled {}
  set narrowed 0
  foreach name {M6 M7} {
    set layer [[$db getTech] findLayer $name]
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] % (2 * [$layer getWidth]) == 0} {
      $layer_rule setWidth [$layer getWidth]
      incr narrowed
    }
  }
  if {$narrowed} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq $rule} {
        lappend ruled [$net getName]
      }
    }
  }
  source $eco_dir/routed_nets.tcl
  set signatures [net_signatures]
  set touched {}
  dict for {name terms} $signatures {
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $terms || $name in $ruled} {
      lappend touched $name
    }
  }

  # An unchanged net on a pin that the detailed router found without an access point once it had ripped the
  # net up (DRT-1231) is routed again too, from new guides. The file TOP_ECO_REROUTE_PINS lists such pins.
  set stuck 0
  set pin_names {}
  set pin_files [expr {[info exists ::env(TOP_ECO_REROUTE_PINS)] ? $::env(TOP_ECO_REROUTE_PINS) : ""}]
  if {[file exists $eco_dir/route_found_pins.txt]} {
    lappend pin_files $eco_dir/route_found_pins.txt
  }
  foreach pin_file $pin_files {
    set file [open $pin_file]
    lappend pin_names {*}[lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#|$)}]
    close $file
  }
  foreach pin_name $pin_names {
    lassign [split $pin_name /] inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      utl::error FLW 942 "ECO: no pin $pin_name to route again."
    }
    set net_name [[[$inst findITerm $term_name] getNet] getName]
    if {$net_name ni $touched} {
      lappend touched $net_name
      incr stuck
    }
  }
  log_step "[llength $touched] nets to route again, [llength $ruled] of them under the trunk's rule, $stuck for pins without access"

  # TRUNK HELD
  # The trunk, split and tap nets keep the wires that the flow routed alone on M6 and M7. They are held as
  # special nets through both routes, as in the flow's own detailed route, and released for extraction.
  source [file join $flow_dir trunk_nets.tcl]
  set trunk [trunk_nets]
  foreach net $trunk {
    if {[$net getName] in $touched} {
      utl::error FLW 943 "ECO: the trunk net [$net getName] changed or lies under a narrowed rule; the ECO holds the trunk."
    }
  }

  # TRUNK KEEP-OUT
  # The detailed router keeps a signal net's corners too close to a held trunk net's shapes, which it takes
  # as special wires: the only drawing marker of run 016 (Corner_Spacing on M4, from the flow's own route)
  # lay between core_tap_1's descent to its tap buffer and net5825, with no marker in the router's own
  # report. For this route, each trunk shape on M4 and M5 (the descents) is covered by an obstruction 0.072 um
  # wider on every side, and every other net with a wire on those layers inside one is routed again; the
  # obstructions go once the route is done. Cell pins lie on M1 and M2, so no pin is covered.
  set keepout_layers {M4 M5}
  set keepout [trunk_keepout $trunk $keepout_layers [expr {round(0.072 * [$block getDbUnitsPerMicron])}]]
  set near 0
  foreach name [nets_in_keepout $keepout $keepout_layers $trunk] {
    if {$name ni $touched} {
      lappend touched $name
      incr near
    }
  }
  set obstructions {}
  foreach box [dict get $keepout boxes] {
    lassign $box layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1]
  }
  log_step "trunk keep-out: [llength $obstructions] obstructions on $keepout_layers, $near more nets to route again"

  foreach net $trunk {
    hold_net $net
    $net clearGuides
  }

  filler_placement $::env(FILL_CELLS)
  # In run 016 the check found four cells of the setup session under blocked layers (DPL-0010) right after the
  # filler placement, though the session's own check had passed. The route and sign-off's drawing rules judge
  # those cells; the check's result is logged here and does not stop the round.
  if {[catch {check_placement -verbose} message]} {
    log_step "placement check after the fillers: $message"
  }
  global_connect

  source $::env(FASTROUTE_TCL)
  source [file join $flow_dir global_route.tcl]
  # Only the changed nets are routed globally: their wires and guides go, and the router takes them as its
  # list of nets to route, beside the routed top's guides of every other net. An incremental global route
  # (global_route -start_incremental and -end_incremental around the edits) rerouted no net here, since the
  # edits were made in the earlier sessions; the ECO routes before this one ran on stale guides, and two of them
  # stopped in their third pass on a pin without an access point (DRT-1231, run 012).
  foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    grt::add_net_to_route $net
  }
  # A functional ECO's edit can leave a few global-route edges one track over (ten on the first release 1.1
  # route, beside channel 2's column); the detailed route then clears them, and its violations decide.
  set congestion [expr {[info exists ::env(TOP_ECO_ALLOW_CONGESTION)] ? "-allow_congestion" : ""}]
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose {*}$congestion

  set_propagated_clock [all_clocks]
  # The detailed route can stop on a pin of a net that no session changed, for want of an access point once
  # a neighbour was ripped up (DRT-1231): runs 028, 030 and 031 each stopped so, on a new pin with each new
  # layout. The pins that this session's router names so are added to the round's file of found pins
  # (route_found_pins.txt, read above beside TOP_ECO_REROUTE_PINS, and route_new_pins.txt), and the session stops; the round then
  # runs the route session again from its start (top.mk). A detailed route started again in the same
  # session after such a stop did not converge on run 031's first round (991 violations left after 64
  # passes, where a fresh session's first passes match the first attempt's).
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $eco_dir/maze.log \
      -drc_report_iter_step 5 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set found [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[string match *DRT-1231* $message] && [llength $found]} {
      set file [open $eco_dir/route_found_pins.txt a]
      set new [open $eco_dir/route_new_pins.txt w]
      foreach {- pin_name} $found {
        log_step "the detailed route stopped on $pin_name without an access point; its net is routed again in the next route session"
        puts $file $pin_name
        puts $new $pin_name
      }
      close $file
      close $new
    }
    error "ECO: the detailed route stopped: $message"
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $trunk {
    release_net $net
  }
  set_trunk_cells $trunk PLACED
  trunk_layer_report $trunk
  if {![design_is_routed]} {
    utl::error FLW 941 "ECO: nets are left unrouted."
  }
  global_connect
}

write_db $eco_dir/$step.odb
