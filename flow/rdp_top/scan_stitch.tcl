set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_trees $::env(TOP_SCAN_CHAINS)
set scan_chain_limit 1000
set scan_mode_ports {scan_mode scan_en}
# RVT, because every path from a scan port is short of hold rather than of setup.
set scan_buffer_master BUFx4_ASAP7_75t_R
set scan_buffer_pitch 80.0                  ;# um

# The shared stitch is read with three changes for the top, until it takes them as settings. Its chains are
# numbered from 24, behind the partitions' 24. Its fan-in search stops at the partitions and SRAMs, whose
# hundreds of inputs would otherwise be traced as if they were gates, for hours at 7,000 flops. Its port
# buffers and their nets are named without a bus index (scan_in_24_buffer), because extraction reads a name
# that ends in an index back as a bit of a bus.
set script [open [file join [file dirname [info script]] .. scan stitch.tcl]]
set stitch [read $script]
close $script
set changes [regsub {\nset index 0\n} $stitch "\nset index $::env(TOP_SCAN_FIRST_CHAIN)\n" stitch]
incr changes [regsub {\n  if \{\[scan_is_register \$inst\]\} \{} $stitch \
  "\n  if {\[\[\$inst getMaster\] isBlock\]} {\n    return {}\n  }&" stitch]
set names [regsub -all {\$\{(scan_(?:in|out)_port)\}_(buffer|buffered)\\\[\$index\\\]} $stitch \
  {${\1}_${index}_\2} stitch]
if {$changes != 2 || $names != 3} {
  utl::error FLW 951 "Scan stitch: the shared script has changed, so the top's three changes no longer apply."
}
eval $stitch

# SCAN PORT BUFFERS
# The flow holds scan_mode, scan_clk and the scan inputs constant, and repair_design leaves every net with a
# constant driver alone, so these nets are buffered here. Each port meets a buffer beside it. From there a
# line of buffers at most scan_buffer_pitch apart runs to the farthest load (a chain's first flop or a
# partition pin), and every load hangs on the nearest buffer of the line. A partition's scan_clk pin then
# meets as many buffers as its lane chain inputs, or one fewer or more.
proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a point out of every macro and its margin, to the nearest side, and into the bounds.
proc scan_free_point {point macros bounds} {
  lassign $point x y
  foreach box $macros {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] gap x y
  }
  lassign $bounds left bottom right top
  return [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
}

proc scan_buffer_at {block name master from to point} {
  set buffer [scan_port_buffer $block $name $master $from $to]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_port_tree {block port stem master pitch macros bounds} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set origin [scan_free_point [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]] $macros $bounds]

  # Port buffer, from the stitch or new
  set buffer [$block findInst ${stem}_buffer]
  if {$buffer eq "NULL"} {
    set spine [odb::dbNet_create $block ${stem}_buffered]
    foreach iterm [[$bterm getNet] getITerms] {
      $iterm disconnect
      $iterm connect $spine
    }
    set buffer [scan_buffer_at $block ${stem}_buffer $master [$bterm getNet] $spine $origin]
  } else {
    $buffer setLocation {*}$origin
    set spine [[$buffer findITerm Y] getNet]
  }

  # Line of buffers to the farthest load
  set loads {}
  set far $origin
  foreach iterm [$spine getITerms] {
    if {![$iterm isInputSignal]} continue
    set point [scan_pin_point $iterm]
    lappend loads [list $iterm $point]
    if {[scan_distance $origin $point] > [scan_distance $origin $far]} {
      set far $point
    }
  }
  set steps [expr {int(ceil([scan_distance $origin $far] / double($pitch)))}]
  lassign $origin x0 y0
  lassign $far x1 y1
  set points [list $origin]
  set nets [list $spine]
  for {set step 1} {$step <= $steps} {incr step} {
    set point [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    set point [scan_free_point $point $macros $bounds]
    set net [odb::dbNet_create $block ${stem}_buffered_$step]
    scan_buffer_at $block ${stem}_buffer_$step $master [lindex $nets end] $net $point
    lappend points $point
    lappend nets $net
  }

  # Each load on its nearest buffer
  foreach load $loads {
    lassign $load iterm point
    set nearest 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[scan_distance [lindex $points $index] $point] < [scan_distance [lindex $points $nearest] $point]} {
        set nearest $index
      }
    }
    if {$nearest > 0} {
      $iterm disconnect
      $iterm connect [lindex $nets $nearest]
    }
  }
  return [expr {$steps + 1}]
}

# Macros and the core, each with a margin
set units [$block getDbUnitsPerMicron]
set margin [expr {2 * $units}]
set core [$block getCoreArea]
set bounds [list [$core xMin] [$core yMin] [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Every scan port but scan_en, whose net the flow times and repairs
set pitch [expr {round($scan_buffer_pitch * $units)}]
set stems [dict create scan_mode scan_mode scan_clk scan_clk]
foreach bterm [$block getBTerms] {
  if {[regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
    dict set stems [$bterm getName] ${scan_in_port}_$index
  }
}
set total 0
dict for {port stem} $stems {
  set count [scan_port_tree $block $port $stem $scan_buffer_master $pitch $macros $bounds]
  incr total $count
  puts "Scan stitch: $port meets $count buffers."
}
puts "Scan stitch: [dict size $stems] scan ports buffered with $total buffers."

# GATES BEHIND SCAN_MODE AND SCAN_CLK
# The gates that these two ports feed (the clock muxes' select and scan clock, the reset bypasses) are
# constant in the flow too, so their nets are never repaired either, and clock_tree.tcl later moves the
# muxes to the clock ports, about 65 um away. Each gate is taken up to x4, or the largest size below it.
set sized 0
foreach stem {scan_mode scan_clk} {
  set net [$block findNet ${stem}_buffered]
  set stage 0
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} continue
      if {![regexp {^(.+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function size flavor]} continue
      foreach step {4 3 2} {
        set stronger [[ord::get_db] findMaster ${function}x${step}_$flavor]
        if {$step > $size && $stronger ne "NULL"} {
          $inst swapMaster $stronger
          incr sized
          break
        }
      }
    }
    set net [$block findNet ${stem}_buffered_[incr stage]]
  }
}
puts "Scan stitch: $sized gates behind scan_mode and scan_clk sized up."

global_connect
