set eco_dir $::env(R11_ECO_DIR)
set flow_dir [file dirname [file normalize [info script]]]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(R11_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc log_step {text} {
  puts "ECO edit: $text"
}

# Names as the database holds them: without the netlist's escape, and with brackets escaped where they are
# not a bus index of their own.
proc plain_name {name} {
  return [string map {[ \\[ ] \\]} [string trimleft $name "\\"]]
}

# ROUTED NETS
# Each net of the released top with its pins, as the post-route ECO round records them, so that its sessions
# estimate every net that this edit touches and its route draws them again.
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

# A net whose pins change loses its wires here, so that no wire refers to a pin that has gone; the post-route
# round routes every such net again.
proc unwire {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return $net
}

remove_fillers
set file [open $eco_dir/routed_nets.tcl w]
puts $file "# Written by eco/flow/edit.tcl: each net of the released routed top and its pins."
puts $file [list set routed_nets [net_signatures]]
close $file

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PATCH
source $::env(R11_PATCH)

set new_insts [dict create]
set inst_names [dict create]
foreach entry $eco_new_cells {
  lassign $entry name master_name
  set name [plain_name $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "ECO edit: no master $master_name for $name."
  }
  # Gates take a prefix, since their synthesized names repeat those of the released netlist.
  set inst_name [expr {[$master isSequential] || [string match ICG* $master_name] ? $name : "r11_$name"}]
  if {[$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 962 "ECO edit: $inst_name exists already."
  }
  dict set new_insts $name [odb::dbInst_create $block $master $inst_name]
  dict set inst_names $name $inst_name
}

set new_nets [dict create]
foreach entry $eco_new_outputs {
  lassign $entry name pin net_name
  set net [odb::dbNet_create $block "r11_[plain_name $net_name]"]
  [[dict get $new_insts [plain_name $name]] findITerm $pin] connect $net
  dict set new_nets "[plain_name $name]/$pin" $net
}

# The net behind an input port's buffer, where the released top has one.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 963 "ECO edit: no port $name."
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set ties {}
set substitute_count 0
proc reference_net {reference} {
  global block db new_nets ties
  lassign $reference kind first second
  switch $kind {
    new {
      return [dict get $new_nets "[plain_name $first]/$second"]
    }
    pin {
      set inst [$block findInst [plain_name $first]]
      if {$inst eq "NULL"} {
        utl::error FLW 964 "ECO edit: no instance [plain_name $first] in the routed top."
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "r11_[plain_name $first]_$second"]
        [$inst findITerm $second] connect $net
      }
      return $net
    }
    port {
      return [port_net $first]
    }
    const {
      set master [$db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master "r11_tie_[llength $ties]"]
      set net [odb::dbNet_create $block "r11_tie_[llength $ties]_net"]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
      lappend ties $tie
      return $net
    }
  }
  utl::error FLW 965 "ECO edit: unknown reference $reference."
}

set clock_pins {}
foreach entry $eco_connections {
  lassign $entry name pin reference
  set inst [dict get $new_insts [plain_name $name]]
  if {[lindex $reference 0] eq "clock"} {
    lappend clock_pins [list [$inst getName] [plain_name [lindex $reference 1]]]
    continue
  }
  [$inst findITerm $pin] connect [unwire [reference_net $reference]]
}

set rewired 0
foreach entry $eco_rewired {
  lassign $entry target reference
  lassign $target kind inst_name pin
  if {$kind ne "pin"} {
    utl::error FLW 966 "ECO edit: an output port's logic changed ($target), which this edit does not handle."
  }
  set iterm [[$block findInst [plain_name $inst_name]] findITerm $pin]
  set net [unwire [reference_net $reference]]
  unwire [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  incr rewired
}
log_step "[dict size $new_insts] cells added from the patched synthesis, $rewired pins of the routed top rewired"
if {[llength $eco_removed_registers]} {
  utl::error FLW 967 "ECO edit: registers of the released top are gone from the patched synthesis: $eco_removed_registers"
}

# SCAN SWAP
# New flops become scan flops by the release's swap, which makes each anew under its own name.
set scan_enable_port scan_en
source [file join $::env(R11_SOURCE) flow scan swap.tcl]
set new_insts [dict create]
dict for {name inst_name} $inst_names {
  dict set new_insts $name [$block findInst $inst_name]
}

# SWEEP
# Gates of the routed top whose outputs no longer reach a load go, with the buffers behind them, until none is left.
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc clock_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match clkload* [$inst getName]]
}

set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    if {[string match ICG* [$master getName]] || [string match TAP* [$master getName]]} continue
    if {![unloaded $inst]} continue
    # The clock tree's dummy loads (clkload*) have no load by design: they balance their leaf nets, and the
    # edit leaves the released tree as it is.
    if {[clock_load $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        unwire [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set sweep 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    unwire $net
    odb::dbNet_destroy $net
  }
}
log_step "[llength $removed] cells of the routed top removed, their outputs unloaded"
set file [open $eco_dir/removed_cells.txt w]
puts $file [join [lsort $removed] \n]
close $file

# SUBSTITUTIONS
# Logic of the routed top that keeps its cells but reads a source whose meaning changed: the read buffer's
# dispatch, release and enables read the port's ready and valid only through advance = ~rr_valid | rr_ready,
# which becomes ~skid_valid. Each input of a kept gate on such a source, or behind its buffers and
# inverters, is moved to the substitute, inverted where an odd number of inverters lies between.
proc is_old {inst} {
  dict exists $::cells_before [$inst getName]
}

proc source_classes {net} {
  set classes [list [list $net 0]]
  set index 0
  while {$index < [llength $classes]} {
    lassign [lindex $classes $index] current polarity
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_old $inst] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend classes [list [$output getNet] [expr {$kind eq "INV" ? !$polarity : $polarity}]]
        }
      }
    }
  }
  return $classes
}

set substituted 0
foreach entry $eco_substitutions {
  lassign $entry source target
  lassign $source kind first second
  set net [expr {$kind eq "port" ? [[$block findBTerm $first] getNet] : [[[$block findInst [plain_name $first]] findITerm $second] getNet]}]
  set inverted ""
  set tie_nets [dict create]
  foreach class [source_classes $net] {
    lassign $class class_net polarity
    foreach iterm [$class_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![is_old $inst] || [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} continue
      if {[lindex $target 0] eq "const"} {
        set value [expr {[lindex $target 1] ^ $polarity}]
        if {![dict exists $tie_nets $value]} {
          dict set tie_nets $value [reference_net [list const $value]]
        }
        set substitute [dict get $tie_nets $value]
      } elseif {$polarity} {
        if {$inverted eq ""} {
          set driver_net [reference_net $target]
          set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_SL] "r11_substitute_[incr ::substitute_count]"]
          set inverted [odb::dbNet_create $block "r11_substitute_${::substitute_count}_net"]
          [$inverter findITerm A] connect [unwire $driver_net]
          [$inverter findITerm Y] connect $inverted
          dict set new_insts [$inverter getName] $inverter
        }
        set substitute $inverted
      } else {
        set substitute [reference_net $target]
      }
      unwire $class_net
      $iterm disconnect
      $iterm connect [unwire $substitute]
      incr substituted
    }
  }
}
log_step "$substituted inputs of kept gates moved to their substitutes"

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects to, which are the released top's at
# first; cells that meet only new ones follow in later passes. Legalizing then moves only new cells.
proc place_center {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

log_step "placing new cells"
set placed_new {}
# Nets of more than 40 pins (a reset, the scan enable) say little about a cell's place, and count only for
# a cell that meets nothing else.
set net_limit 40
for {set pass 0} {$pass < 24 && [llength $placed_new] < [dict size $new_insts]} {incr pass} {
  if {$pass == 20} {
    set net_limit 1000000
  }
  set points [dict create]
  dict for {name inst} $new_insts {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > $net_limit} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
        lassign [inst_point $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count} {
      dict set points $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  dict for {name point} $points {
    set inst [dict get $new_insts $name]
    place_center $inst $point
    $inst setPlacementStatus PLACED
    lappend placed_new $name
  }
}
if {[llength $placed_new] < [dict size $new_insts]} {
  set unplaced [lmap name [dict keys $new_insts] {expr {$name in $placed_new ? [continue] : $name}}]
  utl::error FLW 968 "ECO edit: [llength $unplaced] new cells reach no placed cell: [lrange $unplaced 0 9]"
}

# The first passes pull a cone toward whichever old cells it meets first, such as the read buffer's half
# registers, and leave its last gate far from the port register that it feeds. Each new cell then moves
# to the mean of all its neighbours, new ones included, until the places settle.
set neighbours [dict create]
dict for {name inst} $new_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $name $list
}
for {set pass 0} {$pass < 30} {incr pass} {
  set points [dict create]
  dict for {name inst} $new_insts {
    set list [dict get $neighbours $name]
    if {![llength $list]} continue
    set sum_x 0
    set sum_y 0
    foreach neighbour $list {
      lassign [inst_point $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set points $name [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
  }
  dict for {name point} $points {
    place_center [dict get $new_insts $name] $point
  }
}

# A gate whose only load is a register's data input sits at that register, so that the register's input
# wire is short and the distance falls on the gate's inputs, which the repair can buffer.
set at_register 0
dict for {name inst} $new_insts {
  if {[[$inst getMaster] isSequential]} continue
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
  set loads [lmap iterm [[[lindex $outputs 0] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isSequential]
      && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    place_center $inst [inst_point [[lindex $loads 0] getInst]]
    incr at_register
  }
}
log_step "$at_register gates placed at the register that they feed"
foreach tie $ties {
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach iterm [$tie getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} {
          $tie setLocation {*}[inst_point [$other getInst]]
        }
      }
    }
  }
  $tie setPlacementStatus PLACED
}

proc place_at_mean {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [inst_point $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  place_center $inst [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  $inst setPlacementStatus PLACED
}

# FANOUT TREES
# A new net with many loads, such as the port register's load select that rr_ready drives, gets a buffer
# tree of its own: its loads are split by place into groups of at most tree_size, each group behind a
# buffer at its centre, and the buffers are grouped again while more than tree_size of them remain. The
# repair after the edit only grew such nets into chains of buffers along the wire, 7 deep on the
# selects of channel 3 in the first trial.
set tree_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set tree_top_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tree_size 12
set tree_count 0

proc split_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[inst_point [$iterm getInst]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

proc buffer_tree {net} {
  global block tree_master tree_size tree_count
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $tree_size + 4} {
      # The tree's top takes one strong buffer at the centre of its loads, so that the driver sees a
      # single load and the spread falls on the buffer.
      if {[llength $loads] > 1} {
        set buffer [odb::dbInst_create $block $::tree_top_master "r11_tree_$tree_count"]
        set output [odb::dbNet_create $block "r11_tree_${tree_count}_net"]
        incr tree_count
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        place_at_mean $buffer [lmap iterm $loads {$iterm getInst}]
      }
      return
    }
    foreach group [split_groups $loads $tree_size] {
      set buffer [odb::dbInst_create $block $tree_master "r11_tree_$tree_count"]
      set output [odb::dbNet_create $block "r11_tree_${tree_count}_net"]
      incr tree_count
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      place_at_mean $buffer [lmap iterm $group {$iterm getInst}]
    }
  }
}

# Nets of new cells, and nets of the routed top that new cells now load, such as the released port's
# free signal, which becomes the select of every port register bit.
set new_inst_names [dict create]
dict for {name inst} $new_insts {
  dict set new_inst_names [$inst getName] 1
}
set trees 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set loads 0
  set new_loads 0
  set new_driver 0
  foreach iterm [$net getITerms] {
    set new [dict exists $new_inst_names [[$iterm getInst] getName]]
    if {[$iterm isInputSignal]} {
      incr loads
      incr new_loads $new
    } elseif {[$iterm isOutputSignal]} {
      set new_driver $new
    }
  }
  if {$loads > $tree_size + 4 && ($new_driver || $new_loads > $tree_size + 4)} {
    unwire $net
    buffer_tree $net
    incr trees
  }
}
log_step "$trees nets with more than [expr {$tree_size + 4}] new loads buffered, $tree_count buffers"

# LATE SELECT INVERSES
# Each port register bit selects in one AO22 between its offer (A2, with rrC_ready on A1) and its held value
# (B2, with the inverse of rrC_ready on B1). Synthesis gives each channel's inverse one inverter on the ready
# net, whose 142 loads the trees above buffer behind the ready tree: the inverse then passed two trees in
# series, about 150 ps at SS of the 310 ps that 600 ps of input delay leaves (run 025, trial 8). Each group
# buffer of the ready tree gets an inverter of its own for the B1 pins of its own loads, and the old inverse
# with its tree goes.
set inverter_master [$db findMaster INVx3_ASAP7_75t_SL]
if {$inverter_master eq "NULL"} {
  utl::error FLW 972 "ECO edit: INVx3_ASAP7_75t_SL is missing."
}
set inverse_of [dict create]
set old_inverse_nets [dict create]
foreach cell [$block getInsts] {
  if {![string match *.u_return_port.u_*_select.g_bit*.u_cell [$cell getName]]} continue
  set select_net [[$cell findITerm A1] getNet]
  set low_pin [$cell findITerm B1]
  dict set old_inverse_nets [[$low_pin getNet] getName] [$low_pin getNet]
  set key [$select_net getName]
  if {![dict exists $inverse_of $key]} {
    set index [dict size $inverse_of]
    set inverter [odb::dbInst_create $block $inverter_master "r11_select_low_$index"]
    set output [odb::dbNet_create $block "r11_select_low_${index}_net"]
    [$inverter findITerm A] connect [unwire $select_net]
    [$inverter findITerm Y] connect $output
    dict set inverse_of $key [list $inverter $output {}]
  }
  lassign [dict get $inverse_of $key] inverter output members
  unwire [$low_pin getNet]
  $low_pin disconnect
  $low_pin connect $output
  dict set inverse_of $key [list $inverter $output [concat $members [list $cell]]]
}
dict for {key entry} $inverse_of {
  lassign $entry inverter output members
  place_at_mean $inverter $members
}
# The old inverse and its tree, from the loads back: a new cell whose output net was an old inverse net, or
# fed one, and now drives nothing.
set removed_inverse 0
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || ![unloaded $inst]} continue
    set output_nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    set old 0
    foreach net $output_nets {
      if {$net ne "NULL" && [dict exists $old_inverse_nets [$net getName]]} {
        set old 1
      }
    }
    if {!$old} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set old_inverse_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    dict for {key value} $new_insts {
      if {$value eq $inst} {
        dict unset new_insts $key
      }
    }
    foreach net $output_nets {
      if {$net ne "NULL"} {
        unwire $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $output_nets {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset old_inverse_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
    incr removed_inverse
    set sweep 1
  }
}
log_step "[dict size $inverse_of] inverters for the late selects' B1 pins, one per ready tree group; $removed_inverse cells of the old inverses removed"

# SCAN CHAINS
# Each new flop takes the scan enable of the nearest flop of the released top.
set released_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $cells_before [$inst getName]]} {
    lappend released_flops $inst
  }
}
set new_flops {}
dict for {name inst} $new_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

proc distance {a b} {
  lassign [inst_point $a] ax ay
  lassign [inst_point $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

set enable_nets [dict create]
foreach flop $new_flops {
  set neighbour [nearest $flop $released_flops]
  set iterm [$flop findITerm SE]
  unwire [$iterm getNet]
  $iterm disconnect
  $iterm connect [unwire [[$neighbour findITerm SE] getNet]]
  dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
}
log_step "[llength $new_flops] new flops swapped to scan flops"
# A scan enable net that now has more loads than a tree group gets a tree of its own. The round's repairs
# leave it alone, since both modes hold scan_en constant; on the first ECO route its nets drove up to 141
# new scan enable pins each and sign-off read 613 ps of slew at SS on them.
set enable_trees 0
set enable_buffers $tree_count
dict for {name net} $enable_nets {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads > $tree_size + 4} {
    buffer_tree $net
    incr enable_trees
  }
}
log_step "$enable_trees scan enable nets buffered, [expr {$tree_count - $enable_buffers}] buffers"

# Chains of the released top, traced through the hold buffers that shift repair put on scan paths: a flop's
# successor is the first scan input reached from its QN through buffers alone.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc chain_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && $inst ne $flop} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc chain_predecessor {flop} {
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc direct_successor {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
      return $iterm
    }
  }
  return ""
}

set chain_of [dict create]
set chain_length [dict create]
set chain_count 0
foreach flop $released_flops {
  if {[chain_predecessor $flop] ne ""} continue
  set chain "chain$chain_count"
  incr chain_count
  set length 0
  set current $flop
  while {$current ne ""} {
    dict set chain_of [$current getName] $chain
    incr length
    set next [chain_successor $current]
    set current [expr {$next eq "" ? "" : [$next getInst]}]
    if {$current ne "" && ![string match SDFH* [[$current getMaster] getName]]} {
      set current ""
    }
  }
  dict set chain_length $chain $length
}
log_step "$chain_count chains of the released top's own flops traced: [lsort -integer [dict values $chain_length]] flops"

# Each channel's new flops go into the chain of the nearest released flop whose successor is a flop on
# the same net, in nearest-neighbour order from it; no chain may exceed 1,000 flops.
set chain_limit 1000
set groups [dict create]
foreach flop $new_flops {
  regexp {^(u_channel[0-9])} [$flop getName] -> channel
  dict lappend groups $channel $flop
}
set stitched [dict create]
dict for {channel flops} $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [inst_point $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  set candidates {}
  foreach flop $released_flops {
    set successor [direct_successor $flop]
    if {$successor eq ""} continue
    set chain [dict get $chain_of [$flop getName]]
    if {[dict get $chain_length $chain] + [llength $flops] > $chain_limit} continue
    lassign [inst_point $flop] x y
    lappend candidates [list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] $flop]
  }
  if {![llength $candidates]} {
    utl::error FLW 969 "ECO edit: no chain can take the [llength $flops] new flops of $channel."
  }
  set anchor [lindex [lsort -real -index 0 $candidates] 0 1]
  set successor [direct_successor $anchor]
  set order {}
  set remaining $flops
  set current $anchor
  while {[llength $remaining]} {
    set next [nearest $current $remaining]
    lappend order $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    set current $next
  }
  set previous_net [unwire [[$anchor findITerm QN] getNet]]
  foreach flop $order {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect [unwire $previous_net]
  set chain [dict get $chain_of [$anchor getName]]
  dict incr chain_length $chain [llength $order]
  dict set stitched $channel [list [$anchor getName] [[$successor getInst] getName] $chain [dict get $chain_length $chain]]
  log_step "$channel: [llength $order] flops stitched after [$anchor getName], chain now [dict get $chain_length $chain] flops"
}
set file [open $eco_dir/scan_stitch.txt w]
dict for {channel entry} $stitched {
  puts $file "$channel [join $entry { }]"
}
close $file

# CLOCKS
# The skid entry's gate hangs on the net of its channel's port data gate, and drives one BUFx12 for each 16
# registers, as the release tree builds a large gate. The new ungated registers get a BUFx12 leaf of their
# own on the port data gate's clock net, so that no released leaf takes more load.
set leaf_master [$db findMaster BUFx12_ASAP7_75t_R]
set leaf_size 16

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 971 "ECO edit: the net [$net getName] has no driver."
}


proc leaf_buffers {name driver_net sinks} {
  global block leaf_master leaf_size
  set sorted [lsort -command {apply {{a b} {
    lassign [inst_point $a] ax ay
    lassign [inst_point $b] bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : ($ay < $by ? -1 : ($ay > $by ? 1 : 0)))}
  }}} $sinks]
  set leaves {}
  for {set first 0} {$first < [llength $sorted]} {incr first $leaf_size} {
    set group [lrange $sorted $first [expr {$first + $leaf_size - 1}]]
    set index [llength $leaves]
    set leaf [odb::dbInst_create $block $leaf_master "${name}_leaf_$index"]
    set net [odb::dbNet_create $block "${name}_leaf_${index}_net"]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [unwire $driver_net]
    [$leaf findITerm Y] connect $net
    foreach sink $group {
      [$sink findITerm CLK] connect $net
    }
    place_at_mean $leaf $group
    lappend leaves $leaf
  }
  return $leaves
}

set clock_sinks [dict create]
foreach entry $clock_pins {
  lassign $entry inst_name clock
  dict lappend clock_sinks $clock [$block findInst $inst_name]
}
set new_leaves {}
dict for {clock sinks} $clock_sinks {
  if {$clock eq "core_clock"} continue
  if {![regexp {^(u_channel[0-9])\.u_return_port\.skid_clk$} $clock -> channel]} {
    utl::error FLW 970 "ECO edit: new registers on the clock $clock, which this edit does not build."
  }
  set gate [$block findInst $channel.u_return_port.u_skid_gate.u_cell]
  set data_gate [$block findInst $channel.u_return_port.u_data_gate.u_cell]
  $gate swapMaster [$data_gate getMaster]
  set test_enable [$gate findITerm SE]
  unwire [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect [unwire [[$data_gate findITerm SE] getNet]]
  set gclk [odb::dbNet_create $block $channel.u_return_port.skid_clk]
  $gclk setSigType CLOCK
  [$gate findITerm GCLK] connect $gclk
  place_at_mean $gate $sinks
  lappend new_leaves {*}[leaf_buffers $channel.u_return_port.skid_clock $gclk $sinks]
}
set ungated [dict create]
set ungated_leaves [dict create]
foreach inst [dict get $clock_sinks core_clock] {
  regexp {^(u_channel[0-9])} [$inst getName] -> channel
  dict lappend ungated $channel $inst
}
dict for {channel sinks} $ungated {
  set gates [lsearch -all -inline -glob [lmap inst $sinks {$inst getName}] *u_skid_gate*]
  set registers [lmap inst $sinks {expr {[string match *u_skid_gate* [$inst getName]] ? [continue] : $inst}}]
  set data_gate [$block findInst $channel.u_return_port.u_data_gate.u_cell]
  set gate_root [[$data_gate findITerm CLK] getNet]
  foreach name $gates {
    [[$block findInst $name] findITerm CLK] connect [unwire $gate_root]
  }
  set leaves [leaf_buffers $channel.u_return_port.ungated_clock $gate_root $registers]
  lappend new_leaves {*}$leaves
  dict set ungated_leaves $channel $leaves
  log_step "$channel: skid gate on [$gate_root getName], [llength $registers] ungated registers on a leaf from [$gate_root getName]"
}

# TRIM
# Each new ungated leaf hangs on the clock net of its channel's port data gate, beside the gate, and is trimmed
# with the release's delay buffers to the mean arrival of the channel's port registers (rr_data, rr_valid,
# rr_tag, rr_beat, rr_err), at SS on the placement estimate. Its registers share rrC_ready with the port data
# registers: hung beside the port valid register's leaf instead, sign-off read them 52 ps after the port
# registers' mean at SS, and the round's hold repair left four buffers (75 ps at SS) on the ready net, which
# every port data register's select waits for. The skid gate's branch copies the port data gate's.
source [file join $::env(R11_SOURCE) flow rdp_top clock_arrivals.tcl]
source [file join $::env(R11_SOURCE) flow rdp_top trunk_balance.tcl]
set ::clock_tree_built 1
read_sdc [file join $::env(R11_SOURCE) constraints rdp_top_func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {channel entry} $ungated_leaves {
  set leaves $entry
  set port_pins [get_pins -quiet [list $channel.u_return_port.rr_valid*/CLK $channel.u_return_port.rr_tag*/CLK \
    $channel.u_return_port.rr_beat*/CLK $channel.u_return_port.rr_err*/CLK $channel.u_return_port.rr_data*/CLK]]
  set target [mean_arrival $port_pins slow]
  foreach leaf $leaves {
    set pins [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
    lassign [pad [$leaf getName] $pins $target {estimate_parasitics -placement} 0] added removed before now
    log_step [format "%s: leaf %s trimmed from %.1f to %.1f ps against %.1f ps, %d delay buffers" $channel \
      [$leaf getName] [expr {$before * 1e12}] [expr {$now * 1e12}] [expr {$target * 1e12}] $added]
  }
  set data_pins [get_pins -quiet $channel.u_return_port.rr_data*/CLK]
  set skid_pins [get_pins -quiet $channel.u_return_port.skid_data*/CLK]
  log_step [format "%s: skid data registers at %.1f ps, port data registers at %.1f ps" $channel \
    [expr {[mean_arrival $skid_pins slow] * 1e12}] [expr {[mean_arrival $data_pins slow] * 1e12}]]
}

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Every new cell keeps a site free on each side while it is legalized. Packed tight beside the port registers
# (run 024), the new cells left the detailed route with about 1,500 violations after nine passes in the
# channels' return-port areas, against none left by release 1.0's round after seven.
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst}}]
# dpl's own call takes the database instances: their names hold escaped brackets that a name lookup misses.
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
log_step "[llength $new_leaves] clock leaf buffers added; $moved released cells moved by legalizing"
write_db $eco_dir/edit.odb

# CONSTRAINTS
# The flow's constraints of the patched copy, as the results of the ECO's flow variant carry them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $eco_dir/edit.sdc
write_verilog $eco_dir/edit.v
