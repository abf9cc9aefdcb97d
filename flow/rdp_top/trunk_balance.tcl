proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The sink pins below a net, through the tree builder's buffers. Its dummy loads, cells whose output is
# left open, are no sinks.
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_sinks [$output getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc root_output {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
}

# CLOCK WIRE ESTIMATE
# A placement estimate gives a clock net that drives registers the signal wire RC, and every other clock
# net the clock wire RC. Those other nets route on M4 and M5, the global router's clock layers, except the
# trunk nets, which are estimated again net by net on M6 and M7 at their rule's width.
proc trunk_estimate {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set rule [$block findNonDefaultRule clock_trunk]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach layer_name {M6 M7} {
      set layer [$tech findLayer $layer_name]
      set ratio [expr {[[$rule getLayerRule $layer] getWidth] / double([$layer getWidth])}]
      # ohm/m to kohm/um and F/m to fF/um
      lappend values [expr {[est::layer_resistance $layer $scene] / $ratio * 1e-9}] \
        [expr {[est::layer_capacitance $layer $scene] * 1e9}]
    }
    lassign $values m6_resistance m6_capacitance m7_resistance m7_capacitance
    set_wire_rc -clock -corner $corner -h_resistance $m6_resistance -h_capacitance $m6_capacitance \
      -v_resistance $m7_resistance -v_capacitance $m7_capacitance
  }
  foreach net [trunk_nets] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  set_wire_rc -clock -layers {M4 M5}
}

proc clock_estimate {} {
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
  trunk_estimate
}

# BRANCHES
# For each channel: its ungated registers, the registers behind its clock gates, its SRAM pair and its two
# partition pins, each group with the root buffer that delays it.
proc branch_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach channel {0 1 2 3} {
    dict set groups registers$channel [list core_register_buffer_$channel \
      [lmap iterm [tree_sinks [root_output core_register_buffer_$channel]] {sta_pin $iterm}]]
    foreach kind {gate deep_gate} group [list gates$channel deep$channel] {
      set root core_${kind}_buffer_$channel
      if {[$block findInst $root] eq "NULL"} continue
      set gated {}
      foreach gate [tree_sinks [root_output $root]] {
        lappend gated {*}[lmap iterm [tree_sinks [[[$gate getInst] findITerm GCLK] getNet]] {sta_pin $iterm}]
      }
      dict set groups $group [list $root $gated]
    }
    dict set groups sram$channel [list core_sram_buffer_$channel \
      [lmap iterm [tree_sinks [root_output core_sram_buffer_$channel]] {sta_pin $iterm}]]
    foreach lane [list [expr {2 * $channel}] [expr {2 * $channel + 1}]] {
      dict set groups lane$lane [list core_lane_buffer_$lane \
        [lmap iterm [tree_sinks [root_output core_lane_buffer_$lane]] {sta_pin $iterm}]]
    }
  }
  return $groups
}

# The delay buffers in front of a root, nearest the root first.
proc delay_chain {root} {
  set block [ord::get_db_block]
  set chain {}
  set inst [$block findInst $root]
  while {1} {
    set driver [lindex [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {$iterm getInst} else continue}] 0]
    if {$driver eq "" || ![string match ${root}_delay_* [$driver getName]]} break
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

proc free_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst $prefix$index] ne "NULL" || [$block findNet $prefix$index] ne "NULL"} {
    incr index
  }
  return $prefix$index
}

# Buffers go in front of a root one at a time until its sinks reach the target at SS within half a buffer,
# and come out again, nearest the root first, while they are later than that. A buffer is taken as 25 ps
# until one is measured. The first buffer of a chain hangs on a tap net, so it is never taken out, and once
# the trunk is routed a root without a chain gets none. The new nets take no trunk rule from the net they
# split. After each change the refresh command brings the parasitics up to date.
set ::pad_cell BUFx4_ASAP7_75t_L
proc pad {root pins target refresh trunk_routed} {
  global pad_cell
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [$block findInst $root]
  set before [mean_arrival $pins slow]
  set now $before
  set step 25e-12
  set added 0
  set removed 0
  while {$target - $now > $step / 2.0 && $added < 40 && !($trunk_routed && [llength [delay_chain $root]] == 0)} {
    lassign [$inst getLocation] x y
    set name [free_name ${root}_delay_]
    insert_buffer -net [[[$inst findITerm A] getNet] getName] -load_pins [list [sta_pin [$inst findITerm A]]] \
      -buffer_cell $pad_cell -buffer_name $name -net_name $name \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    [[$inst findITerm A] getNet] setNonDefaultRule NULL
    eval $refresh
    set next [mean_arrival $pins slow]
    set step [expr {max($next - $now, 1e-12)}]
    set now $next
    incr added
  }
  while {$now - $target > $step / 2.0 && [llength [delay_chain $root]] > 1} {
    remove_buffers [list [[lindex [delay_chain $root] 0] getName]]
    eval $refresh
    set next [mean_arrival $pins slow]
    set step [expr {max($now - $next, 1e-12)}]
    set now $next
    incr removed
  }
  return [list $added $removed $before $now]
}

# CORE_CLK BALANCE
# Every group is delayed to the latest one, so that the registers of all four channels, the SRAMs and the
# partitions' registers see one arrival at SS. A partition counts its pin arrival plus the insertion of its
# own tree (its view's max_clock_tree_path), and the SRAMs are set TOP_SRAM_CLOCK_ADVANCE ps ahead. Once the
# trunk is routed, a group without delay buffers that lies early stays so.
proc balance_core_clk {report refresh trunk_routed} {
  set groups [branch_groups]
  set insertion [partition_insertion core_clk slow max]
  set sram_advance [expr {[info exists ::env(TOP_SRAM_CLOCK_ADVANCE)] ? $::env(TOP_SRAM_CLOCK_ADVANCE) * 1e-12 : 0.0}]
  set offsets {}
  set target 0.0
  dict for {group entry} $groups {
    dict set offsets $group [expr {[string match lane* $group] ? $insertion : ([string match sram* $group] ? \
      $sram_advance : 0.0)}]
    set target [expr {max($target, [mean_arrival [lindex $entry 1] slow] + [dict get $offsets $group])}]
  }
  puts $report [format "core_clk target at SS: %.1f ps at the registers, partition insertion %.1f ps (SS) and %.1f ps (FF)" \
    [expr {$target * 1e12}] [expr {$insertion * 1e12}] [expr {[partition_insertion core_clk fast max] * 1e12}]]
  dict for {group entry} $groups {
    lassign $entry root pins
    lassign [pad $root $pins [expr {$target - [dict get $offsets $group]}] $refresh $trunk_routed] added removed before after
    set line [format "%-12s %5d sinks  %2d delay buffers (%+d, %+d)  %6.1f -> %6.1f ps at SS" $group [llength $pins] \
      [llength [delay_chain $root]] $added [expr {-$removed}] [expr {$before * 1e12}] [expr {$after * 1e12}]]
    puts $line
    puts $report $line
  }
}

# CFG_CLK BALANCE
# The register block's tree is delayed at its mux to core_clk's mean arrival at the registers on paths
# between the two clocks, so that those paths see the two clocks aligned as at their ports.
proc clock_pin_of {pin} {
  return [sta::find_pin "[[sta::sta_to_db_inst [$pin instance]] getName]/CLK"]
}

proc balance_cfg_clk {report refresh} {
  global pad_cell
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_clk_pins {}
  set cfg_clk_pins {}
  foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 5000 \
        -endpoint_path_count 1 -scenes slow] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[$start is_top_level_port] || [$end is_top_level_port]} continue
      lappend ${from}_pins [clock_pin_of $start]
      lappend ${to}_pins [clock_pin_of $end]
    }
  }
  set core_pins [lsort -unique $core_clk_pins]
  set cfg_pins [lsort -unique $cfg_clk_pins]
  set target [mean_arrival $core_pins slow]
  set entry [lindex [lmap iterm [[[$block findBTerm cfg_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {$iterm getInst} else continue}] 0]
  set before [mean_arrival $cfg_pins slow]
  set now $before
  set step 25e-12
  set added 0
  set removed 0
  while {$target - $now > $step / 2.0 && $added < 40} {
    set output [lindex [lmap iterm [$entry getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {sta_pin $iterm} else continue}]
    lassign [$entry getLocation] x y
    set name [free_name cfg_clock_delay_]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $pad_cell -buffer_name $name -net_name $name \
      -location [list [expr {$x / double($units) - 2.0}] [expr {$y / double($units)}]]
    eval $refresh
    set next [mean_arrival $cfg_pins slow]
    set step [expr {max($next - $now, 1e-12)}]
    set now $next
    incr added
  }
  # The buffer right after the mux is the one taken out.
  while {$now - $target > $step / 2.0} {
    set output [lindex [lmap iterm [$entry getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    set first [lindex [lmap iterm [[$output getNet] getITerms] {if {[$iterm isInputSignal]} {$iterm getInst} else continue}] 0]
    if {$first eq "" || ![string match cfg_clock_delay_* [$first getName]]} break
    remove_buffers [list [$first getName]]
    eval $refresh
    set next [mean_arrival $cfg_pins slow]
    set step [expr {max($now - $next, 1e-12)}]
    set now $next
    incr removed
  }
  set chain 0
  foreach inst [$block getInsts] {
    if {[string match cfg_clock_delay_* [$inst getName]]} {
      incr chain
    }
  }
  set line [format "cfg_clk      %5d registers on paths with %d core_clk registers at %.1f ps  %2d delay buffers\
(%+d, %+d)  %6.1f -> %6.1f ps at SS" [llength $cfg_pins] [llength $core_pins] [expr {$target * 1e12}] $chain $added \
    [expr {-$removed}] [expr {$before * 1e12}] [expr {$now * 1e12}]]
  puts $line
  puts $report $line
}

# SHIFT ALIGNMENT
# In shift both trees run from scan_clk, which reaches the scan input of each clock mux over a branch of its
# own, while in functional use each runs from its own port. Below the muxes the trees are the same in both
# modes, so they keep in shift the offset that the functional trim gave them when the cfg_clk mux's output
# trails the core_clk mux's output by the same time in shift as in functional use. Delay buffers on the
# scan input of the mux that is early in shift give that, at FF, where hold is decided. run 014 had the
# register block's registers 26 ps earlier against the channels' in shift than in functional use at FF,
# and its shift hold repair put buffers on paths that both modes share. The shift constraints are set up
# for the measurement only, on a clock of its own, and the functional ones are restored after it.
proc clock_mux_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [lindex [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {$iterm getInst} else continue}] 0]
}

proc mux_output {mux} {
  return [sta_pin [lindex [lmap iterm [$mux getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]]
}

# The mux input that carries scan_clk: the one, apart from the functional port's, that any clock reaches.
# With scan_mode held at 1 the select side is constant and carries none.
proc mux_scan_input {mux port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq $port_net} continue
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found [$paths has_next]
    $paths finish
    if {$found} {
      return $iterm
    }
  }
  utl::error FLW 975 "Shift alignment: scan_clk reaches no input of [$mux getName]."
}

proc mux_gap {core_mux cfg_mux} {
  sta::worst_slack_cmd min
  return [expr {[arrival [mux_output $cfg_mux] fast] - [arrival [mux_output $core_mux] fast]}]
}

proc balance_shift_clk {report refresh} {
  global pad_cell
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_mux [clock_mux_of core_clk]
  set cfg_mux [clock_mux_of cfg_clk]
  set functional [mux_gap $core_mux $cfg_mux]
  unset_case_analysis [get_ports {scan_mode scan_clk}]
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name shift_trim -period 5000 [get_ports scan_clk]
  set_propagated_clock [get_clocks shift_trim]
  set before [mux_gap $core_mux $cfg_mux]
  set now $before
  set step 15e-12
  set added {}
  while {abs($now - $functional) > $step / 2.0 && [llength $added] < 20} {
    set port [expr {$now < $functional ? "cfg_clk" : "core_clk"}]
    set mux [expr {$port eq "cfg_clk" ? $cfg_mux : $core_mux}]
    if {[llength $added] > 0 && [lindex $added end] ne [$mux getName]} break
    set input [mux_scan_input $mux $port]
    lassign [$mux getLocation] x y
    set name [free_name shift_clock_delay_]
    insert_buffer -net [[$input getNet] getName] -load_pins [list [sta_pin $input]] -buffer_cell $pad_cell \
      -buffer_name $name -net_name $name -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    eval $refresh
    set next [mux_gap $core_mux $cfg_mux]
    set step [expr {max(abs($next - $now), 1e-12)}]
    set now $next
    lappend added [$mux getName]
  }
  delete_clock [get_clocks shift_trim]
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_ports {scan_mode scan_clk}]
  set line [format "shift        cfg_clk mux output after core_clk's at FF: %.1f ps in functional use, %.1f -> %.1f ps\
in shift, %d delay buffers on the scan input of %s" [expr {$functional * 1e12}] [expr {$before * 1e12}] \
    [expr {$now * 1e12}] [llength $added] [expr {[llength $added] ? [lindex $added 0] : "neither mux"}]]
  puts $line
  puts $report $line
}
