# ORFS sources this file inside a procedure, so what the procedures below share is global.
global block units columns trunk_master gate_master leaf_master
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set flow_dir [file dirname [info script]]
set floorplan [exec python3 [file join $flow_dir floorplan.py] plan {*}[lrange $::env(ADDITIONAL_LEFS) 0 1]]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc dbu {microns} {
  global units
  return [expr {round($microns * $units)}]
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at (x, y) in um from input net to a new output net of the given name.
proc clock_buffer {name x y input output_name} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [clock_net $output_name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# The net behind a clock port's mux, seen through any port buffer.
proc clock_root {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} {
      utl::error FLW 961 "Clock tree: $port reaches [llength $loads] cells before its mux."
    }
    set cell [[lindex $loads 0] getInst]
    set output [lindex [lmap iterm [$cell getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return [list $cell [$output getNet]]
    }
    set net [$output getNet]
  }
}

# A clock gate with up to the given number of registers drives them itself. A larger one drives a leaf
# buffer for each such number of registers, in bands across the longer side of their spread. The tree
# builder is kept off gated nets, because it splits a gate whose registers lie apart and leaves the copy
# without a tree.
proc gate_leaves {gate limit} {
  global block gate_master leaf_master units
  $gate swapMaster $gate_master
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] <= $limit} {
    return 0
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}}} $axis] $loads]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set index 0} {$index < $groups} {incr index} {
    set members [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set xs 0
    set ys 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    set name "[$gate getName]_leaf_$index"
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
    $leaf setPlacementStatus PLACED
  }
  return 1
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# SINKS OF CORE_CLK
# Partition pins, SRAM clock pins, clock gates and registers, each channel's by the nearest logic column.
lassign [clock_root core_clk] core_mux core_root
set columns {}
foreach channel [dict get $floorplan channels] {
  lassign [dict get $channel column] west east
  lappend columns [expr {($west + $east) / 2.0}]
}
proc nearest_channel {x} {
  global columns units
  set best 0
  foreach column $columns index {0 1 2 3} {
    if {abs($x / double($units) - $column) < abs($x / double($units) - [lindex $columns $best])} {
      set best $index
    }
  }
  return $best
}

set sinks {}
set gate_pins {}
set registers {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [center [$inst getBBox]] x y
  if {$master eq "rdp_lane"} {
    regexp {([0-9]+)$} [$inst getName] -> lane
    dict set sinks lane $lane $iterm
  } elseif {$master eq "fakeram7_64x256"} {
    regexp {channel[^0-9]*([0-9]+).*(even|odd)} [$inst getName] -> channel half
    dict set sinks sram $channel $half $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    dict lappend registers [nearest_channel $x] $iterm
  } else {
    utl::error FLW 962 "Clock tree: core_clk reaches [$inst getName] ($master), which is neither a register nor a gate."
  }
}
if {[dict size [dict get $sinks lane]] != 8 || [dict size [dict get $sinks sram]] != 4} {
  utl::error FLW 963 "Clock tree: core_clk does not reach eight partitions and four SRAM pairs."
}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

# CLOCK GATES BY CHANNEL
# Every gate is moved among its registers. A gate whose registers lie under two logic columns far apart (a
# channel's settings, for one) is copied for the further group, so that every gate hangs on the same tap as
# its registers. A group of fewer than 8 registers, or one within 40 um of the
# gate's main group, stays with the gate. The tree builder would split such a gate too, but would leave the
# copy without a tree.
proc centroid {iterms} {
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [center [[$iterm getInst] getBBox]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {round($xs / [llength $iterms])}] [expr {round($ys / [llength $iterms])}]]
}

set gates {}
foreach pin $gate_pins {
  set gate [$pin getInst]
  set by_channel {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    dict lappend by_channel [nearest_channel [lindex [center [[$load getInst] getBBox]] 0]] $load
  }
  set own ""
  dict for {channel loads} $by_channel {
    if {$own eq "" || [llength $loads] > [llength [dict get $by_channel $own]]} {
      set own $channel
    }
  }
  lassign [centroid [dict get $by_channel $own]] own_x own_y
  $gate setLocation $own_x $own_y
  dict lappend gates $own $gate
  dict for {channel loads} $by_channel {
    lassign [centroid $loads] x y
    if {$channel == $own || [llength $loads] < 8 || abs($x - $own_x) < [dbu 40.0]} continue
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_channel$channel"]
    foreach pin_name {ENA SE} {
      [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    set net [clock_net "[[[$gate findITerm GCLK] getNet] getName]_channel$channel"]
    [$copy findITerm GCLK] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict lappend gates $channel $copy
    puts "Clock tree: [$gate getName] copied for [llength $loads] registers under logic column $channel."
  }
}

# TRUNK
# From the mux at the northeast corner west through the north band, the rows between the SRAMs' north edges
# and the read ports, to the die's centre line. The lane band was the first choice, but the partitions'
# north-edge pins fill it with horizontal wires, and the router dropped the trunk's wide rule there. A single
# buffer drives the whole run: on M6 at five times the minimum width 200 um costs less than a repeater would.
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set lane_master [[ord::get_db] findMaster rdp_lane]
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set lane_top [expr {[lindex [dict get $floorplan lanes] 0 1] + [$lane_master getHeight] / double($units)}]
set sram_top [expr {[lindex [dict get [lindex [dict get $floorplan channels] 0] even] 1] \
  + [$sram_master getHeight] / double($units)}]
set band_y [expr {$sram_top + $::env(TOP_NORTH_BAND) / 2.0}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2.0}]

# The trunk and centre buffers sit two levels, and the halves one level, above the taps, each level five
# rows up, so that the wide wires of the trunk, the split and the halves, whose spans overlap along the band,
# run on rows of their own. On one row the global router had put two of them where only one fits, and the
# detailed router moved the trunk down to M4.
set level 1.35
$core_mux setLocation [dbu [expr {$core_right - 4.0}]] [dbu [expr {$core_top - 1.5}]]
set net [clock_buffer core_trunk_buffer [expr {$core_right - 6.0}] [expr {$band_y + 2 * $level}] $core_root \
  core_trunk]
set trunk_nets [list $net]

# BALANCED SPLIT
# The centre buffer feeds one buffer in the middle of each half, and each of those the taps of its two
# channels, so every tap sits at the same wire length and buffer count from the centre.
set centre [clock_buffer core_split_buffer $centre_x [expr {$band_y + 2 * $level}] $net core_split]
lappend trunk_nets $centre
set halves {}
foreach half {west east} first {0 2} {
  set x [expr {([lindex $columns $first] + [lindex $columns [expr {$first + 1}]]) / 2.0}]
  set half_net [clock_buffer core_split_buffer_$half $x [expr {$band_y + $level}] $centre core_split_$half]
  lappend trunk_nets $half_net
  dict set halves $first $half_net
  dict set halves [expr {$first + 1}] $half_net
}

# TAPS
# Each tap sits at the top of its logic column, beside the SRAM pair's clock pins, and drives five or six
# roots: one buffer per partition pin, placed at the pin, one for the SRAM pair, one for the channel's
# registers, one for its small clock gates and one for gates with leaf buffers. The tree builder expands the
# register and gate roots.
set cts_nets {}
foreach channel {0 1 2 3} {
  set x [lindex $columns $channel]
  set tap [clock_buffer core_tap_buffer_$channel $x $band_y [dict get $halves $channel] core_tap_$channel]
  lappend trunk_nets $tap

  foreach lane [list [expr {2 * $channel}] [expr {2 * $channel + 1}]] {
    set pin [dict get $sinks lane $lane]
    lassign [center [$pin getBBox]] pin_x pin_y
    set net [clock_buffer core_lane_buffer_$lane [expr {$pin_x / $units}] [expr {$lane_top + 1.0}] $tap core_lane_$lane]
    $pin connect $net
  }

  set even [dict get $sinks sram $channel even]
  set odd [dict get $sinks sram $channel odd]
  lassign [center [$even getBBox]] even_x even_y
  lassign [center [$odd getBBox]] odd_x odd_y
  set net [clock_buffer core_sram_buffer_$channel [expr {($even_x + $odd_x) / 2.0 / $units}] \
    [expr {($even_y + $odd_y) / 2.0 / $units}] $tap core_sram_$channel]
  $even connect $net
  $odd connect $net

  set net [clock_buffer core_register_buffer_$channel [expr {$x - 2.0}] [expr {$band_y - 1.0}] $tap core_registers_$channel]
  foreach iterm [dict get $registers $channel] {
    $iterm connect $net
  }
  lappend cts_nets core_registers_$channel

  # A gate with leaf buffers adds their level to its branch, so it hangs from a root of its own straight off
  # the tap instead of from the gate tree.
  set net [clock_buffer core_gate_buffer_$channel [expr {$x + 2.0}] [expr {$band_y - 1.0}] $tap core_gates_$channel]
  set deep_net ""
  foreach gate [dict get $gates $channel] {
    if {![gate_leaves $gate 16]} {
      [$gate findITerm CLK] connect $net
      continue
    }
    if {$deep_net eq ""} {
      set deep_net [clock_buffer core_deep_gate_buffer_$channel [expr {$x + 4.0}] [expr {$band_y - 1.0}] $tap \
        core_deep_gates_$channel]
    }
    [$gate findITerm CLK] connect $deep_net
  }
  lappend cts_nets core_gates_$channel
}

# CFG_CLK
# The tree builder expands the register block's clock. post_cts.tcl then delays its root
# to core_clk's mean arrival at the registers that the two clocks share paths with.
lassign [clock_root cfg_clk] cfg_mux cfg_root
lappend cts_nets [$cfg_root getName]
foreach iterm [$cfg_root getITerms] {
  if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    gate_leaves [$iterm getInst] 16
  }
}
set cfg_pin_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
$cfg_mux setLocation [expr {[$cfg_pin_box xMin] - [dbu 4.0]}] [$cfg_pin_box yMin]

# NON-DEFAULT RULE
# Trunk, split and tap nets run on M6 and M7 at five times the minimum width. The kit takes a wide M6 or M7
# wire only at an odd multiple of the minimum that spans an odd number of tracks (M6.W.3 and M6.W.4, and the
# tech LEF's width table), so 0.064 um broke M6.W.3 and 0.160 um spans three tracks. The spacing is the
# LEF's for wide wires on these layers.
create_ndr -name clock_trunk -width {M6 0.160 M7 0.160} -spacing {M6 0.072 M7 0.072}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# CLOCK LEAF SIZES
# Every clock gate and every leaf buffer under a gate takes the next size of its family until its worst
# sink reads at most TOP_CLOCK_LEAF_SLEW ps at SS on the placement estimate, with the leaf wires on M2 and
# M3, where they route. A gate that misses the slew at the largest size, because its registers lie far
# apart, drives them through two leaf buffers instead and hangs from its channel's root for such gates. The
# tree above the gates is not built yet, so each gate's own clock pin is given the 40 ps that the tree
# builder's leaves deliver, and sizing first lets the tree builder see the final pin loads. The gates'
# family ends in LVT and SLVT, because held to RVT the slowest gates set their branch's arrival and the
# skew grows.
proc sink_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc size_leaf {inst} {
  set families {
    {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
      ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL}
    {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  }
  set family {}
  foreach candidate $families {
    if {[[$inst getMaster] getName] in $candidate} {
      set family $candidate
    }
  }
  set index [lsearch $family [[$inst getMaster] getName]]
  set steps 0
  while {[sink_slew $inst] > $::env(TOP_CLOCK_LEAF_SLEW) && $index >= 0 && $index + 1 < [llength $family]} {
    incr index
    $inst swapMaster [[ord::get_db] findMaster [lindex $family $index]]
    incr steps
  }
  return $steps
}

proc leaf_drivers {} {
  global block
  set drivers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ([string match *_leaf_* [$inst getName]] && [string match BUF* $master])} {
      lappend drivers $inst
    }
  }
  return $drivers
}

set_propagated_clock [all_clocks]
set_wire_rc -layers {M2 M3}
estimate_parasitics -placement
set gate_clock_pins [lmap inst [leaf_drivers] {
  if {[string match ICG* [[$inst getMaster] getName]]} {sta::find_pin "[$inst getName]/CLK"} else continue
}]
foreach scene {slow fast} {
  set_assigned_transition -scene $scene 40 $gate_clock_pins
}
set steps 0
foreach inst [leaf_drivers] {
  incr steps [size_leaf $inst]
}

set spread {}
foreach inst [leaf_drivers] {
  if {[string match ICG* [[$inst getMaster] getName]] && [sink_slew $inst] > $::env(TOP_CLOCK_LEAF_SLEW)} {
    lappend spread $inst
  }
}
foreach gate $spread {
  set loads [llength [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue}]]
  gate_leaves $gate [expr {int(ceil($loads / 2.0))}]
  dict for {channel members} $gates {
    if {$gate ni $members} continue
    set deep_net [$block findNet core_deep_gates_$channel]
    if {$deep_net eq "NULL"} {
      set deep_net [clock_buffer core_deep_gate_buffer_$channel [expr {[lindex $columns $channel] + 4.0}] \
        [expr {$band_y - 1.0}] [$block findNet core_tap_$channel] core_deep_gates_$channel]
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $deep_net
  }
  foreach inst [concat [list $gate] [lmap leaf [$block getInsts] {
      if {[string match "[$gate getName]_leaf_*" [$leaf getName]]} {set leaf} else continue}]] {
    incr steps [size_leaf $inst]
  }
  puts [format "Clock tree: %s drives its %d registers through leaf buffers." [$gate getName] $loads]
}

set worst 0.0
foreach inst [leaf_drivers] {
  set worst [expr {max($worst, [sink_slew $inst])}]
}
puts [format "Clock tree: %d size steps on %d clock gates and leaf buffers, worst sink %.1f ps at SS." $steps \
  [llength [leaf_drivers]] $worst]
sta::remove_delay_slew_annotations
unset_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

detailed_placement
foreach name {core_mux cfg_mux} {
  set inst [set $name]
  puts [format "Clock tree: %s at (%.1f, %.1f) um." [$inst getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double($units)}}]]
}
puts [format "Clock tree: trunk to x = %.1f um at y = %.1f um, taps at x = %s um." $centre_x \
  [expr {$band_y + 2 * $level}] [join [lmap column $columns {format %.1f $column}] ", "]]
foreach channel {0 1 2 3} {
  puts [format "Clock tree: tap %d feeds %d registers and %d clock gates." $channel \
    [llength [dict get $registers $channel]] [llength [dict get $gates $channel]]]
}

# TREE BUILDER
# The tree builder sizes its clusters and levels with the clock wire RC, which is set to M2 and M3, where its
# leaf nets route. Its upper levels route on M4 to M7.
set_wire_rc -clock -layers {M2 M3}
# The tree builder splits -clk_nets at spaces and looks each name up as the database spells it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L -clk_nets [join $cts_nets " "]]
puts "Clock tree: [llength $cts_nets] nets for the tree builder."
