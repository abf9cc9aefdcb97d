# The trunk, split and tap nets of core_clk, which clock_tree.tcl puts under the clock_trunk rule.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  set nets {}
  foreach name {core_trunk core_split core_split_west core_split_east core_tap_0 core_tap_1 core_tap_2 core_tap_3} {
    set net [$block findNet $name]
    if {$net eq "NULL" || $rule eq "NULL" || [$net getNonDefaultRule] ne $rule} {
      utl::error FLW 981 "Trunk: $name is missing or not under the clock_trunk rule."
    }
    lappend nets $net
  }
  return $nets
}

# The shapes of a wire, each as {via via x y} or {layer x0 y0 x1 y1} with the objects of the database.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Wire length of a routed net on each metal layer, in um.
proc wire_layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set units [[$net getBlock] getDbUnitsPerMicron]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "via"} continue
    dict incr lengths [$layer getName] [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return [dict map {layer length} $lengths {expr {$length / double($units)}}]
}

proc trunk_layer_report {nets} {
  set least 100.0
  foreach net $nets {
    set total 0.0
    set upper 0.0
    dict for {layer length} [wire_layer_lengths $net] {
      set total [expr {$total + $length}]
      if {$layer in {M6 M7}} {
        set upper [expr {$upper + $length}]
      }
    }
    set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
    set least [expr {min($least, $share)}]
    puts [format "Trunk: %-16s %6.1f um routed, %5.1f%% on M6 and M7" [$net getName] $total $share]
  }
  return $least
}

# Cells on the trunk nets keep their place while the rest is legalized, since a moved pin would leave the
# routed wire open.
proc set_trunk_cells {nets status} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setPlacementStatus $status
    }
  }
}

# A held net is a special net whose wire has become special wires, which the detailed router leaves as they
# are. Its ordinary wire is detached from it meanwhile and found again by the id kept on the net.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 982 "Trunk: [$net getName] has no routed wire to hold."
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  odb::dbIntProperty_create $net held_wire [$wire getId]
  $wire detach
  $net setSpecial
}

proc release_net {net} {
  set property [odb::dbIntProperty_find $net held_wire]
  if {$property eq "NULL"} {
    utl::error FLW 983 "Trunk: [$net getName] is not held."
  }
  $net destroySWires
  $net clearSpecial
  [odb::dbWire_getWire [$net getBlock] [$property getValue]] attach $net
  odb::dbProperty_destroy $property
}

# Routes the given nets alone, globally and in detail, on M6 and M7 with their rule, before any other net.
# Every other signal net is marked special meanwhile, so that both routers leave it out. Every pin's stored
# access point is cleared first: with them kept, the detailed router crashed writing access points back
# for the pins of special nets (odb::dbITerm::setAccessPoint).
proc route_trunk {nets} {
  set block [ord::get_db_block]
  set marked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $nets} continue
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      utl::error FLW 988 "Trunk: [$net getName] is routed before the trunk."
    }
    $net setSpecial
    lappend marked $net
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
  global_route -congestion_report_file $::env(REPORTS_DIR)/trunk_congestion.rpt -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/trunk_route_drc.rpt -drc_report_iter_step 1 -verbose 1
  set violations [drt::detailed_route_num_drvs]

  foreach net $marked {
    $net clearSpecial
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 984 "Trunk: [$net getName] is not routed."
    }
  }
  if {$violations > 0} {
    utl::error FLW 985 "Trunk: the trunk route left $violations violations."
  }
}

# Share of a routed net's wire on M6 and M7, in percent.
proc upper_share {net} {
  set total 0.0
  set upper 0.0
  dict for {layer length} [wire_layer_lengths $net] {
    set total [expr {$total + $length}]
    if {$layer in {M6 M7}} {
      set upper [expr {$upper + $length}]
    }
  }
  return [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
}

# A net that the detailed router moved off M6 and M7, while it resolved the eight nets together, is routed
# again alone on its guides with the others held in place.
proc reroute_trunk_net {net nets} {
  set block [ord::get_db_block]
  set held {}
  foreach other $nets {
    if {$other eq $net} continue
    hold_net $other
    lappend held $other
  }
  set marked {}
  foreach other [$block getNets] {
    if {[$other isSpecial] || $other eq $net} continue
    $other setSpecial
    lappend marked $other
  }
  odb::dbWire_destroy [$net getWire]
  detailed_route -output_drc $::env(REPORTS_DIR)/trunk_reroute_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  foreach other $marked {
    $other clearSpecial
  }
  foreach other $held {
    release_net $other
  }
  if {[$net getWire] eq "NULL" || $violations > 0} {
    utl::error FLW 989 "Trunk: [$net getName] routed again with $violations violations."
  }
}
