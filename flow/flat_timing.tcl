source [file join [file dirname [info script]] flat figures.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set directory $::env(FLAT_DIR)
set lanes {0 1 2 3 4 5 6 7}
set sdc [limit FLAT_SDC [file normalize [file join [file dirname [info script]] .. constraints rdp_flat_$mode.sdc]]]
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set report_channel [open [limit FLAT_REPORT $directory/${mode}_$corner.txt] w]
suppress_msg 1212

# Runs a command and counts every warning or error that it prints as a miss. Only the first 20 are shown.
proc strict {title command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  set count 0
  foreach line [split $log \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      incr count
      if {$count <= 20} {
        miss "$title: $line"
      }
    }
  }
  if {$count > 20} {
    miss "$title: [expr {$count - 20}] more warnings"
  }
  if {$failed} {
    incr count
    miss "$title: $message"
  }
  return $count
}

proc finish {} {
  section "SESSION $::mode $::corner COMPLETE"
  say "$::misses misses"
  close $::report_channel
  exit [expr {$::misses ? 1 : 0}]
}

section "SESSION $mode $corner"
say "constraints $sdc"

# INPUTS
# Every input must exist. A missing SPEF stops the session, since no figure means anything without it.
set inputs [list $directory/rdp_lane.v $directory/rdp_top.v $top_spef $lane_spef $sdc]
foreach file $inputs {
  if {![file exists $file]} {
    miss "no input file $file"
  }
}
if {$misses} {
  exit 1
}
if {[info exists ::env(FLAT_ESTIMATED)]} {
  say "ESTIMATED parasitics from placement: a development run, not a result"
}

section "LIBRARIES AND NETLISTS"
foreach file $::env([string toupper $corner]_LIB_FILES) {
  # The partition is timed from its netlist, never from its Liberty view.
  if {[string match rdp_lane* [file tail $file]]} continue
  say "liberty $file"
  strict liberty [list read_liberty $file]
}
strict netlist [list read_verilog $directory/rdp_lane.v]
strict netlist [list read_verilog $directory/rdp_top.v]
strict link {link_design rdp_top}
set partitions [get_cells -hierarchical -filter "ref_name == rdp_lane"]
say "[llength $partitions] partitions, [llength [get_cells -hierarchical *]] instances"
if {[llength $partitions] != [llength $lanes]} {
  miss "expected [llength $lanes] rdp_lane instances, found [llength $partitions]"
}
if {$misses} {
  exit 1
}

# A driver without loads, such as an unused input port, has nothing to annotate.
proc has_loads {name} {
  set pin [[sta::top_instance] find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_pins -quiet $name]
  }
  if {$pin in {"" NULL}} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

section "PARASITICS"
strict "top parasitics" [list read_spef $top_spef]
say "top: $top_spef"
foreach lane $lanes {
  strict "u_lane$lane parasitics" [list read_spef -path u_lane$lane $lane_spef]
  say "u_lane$lane: $lane_spef"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  if {![has_loads $name]} {
    incr unloaded
  } elseif {$section eq "unannotated"} {
    lappend unannotated $name
  } else {
    lappend partial $name
  }
}
if {![regexp {Found [0-9]+ unannotated drivers} $annotation] || ![regexp {Found [0-9]+ partially unannotated} $annotation]} {
  miss "report_parasitic_annotation gave no counts: $annotation"
}
say "$unloaded drivers without loads left out"
figure parasitics.unannotated_drivers [llength $unannotated] {} max 0 [join [lrange $unannotated 0 9]]
figure parasitics.partially_annotated_drivers [llength $partial] {} max 0 [join [lrange $partial 0 9]]

# CONSTRAINTS
# The flat SDC (the top's, with each partition's crossings under its instance name) is read on the flat
# netlist. Every warning counts, so an object that matches nothing is a miss. In shift, scan_en is held at
# the scan flops rather than the port, or the registers behind clock gates go untimed (shift_gates.sdc).
# The derates are set again to the 5% that sign-off uses.
section "CONSTRAINTS"
set ::clock_tree_built 1
set sdc_warnings [strict constraints [list read_sdc $sdc]]
if {$mode eq "shift"} {
  incr sdc_warnings [strict constraints [list read_sdc [file join [file dirname [info script]] shift_gates.sdc]]]
}
figure constraints.warnings $sdc_warnings {} max 0
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
say "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# SLACK BY CLOCK GROUP
# Endpoints are grouped by their capture clock. OpenSTA's own path groups put the recovery and removal
# checks of every clock into one group, so the worst path is also sought for each clock alone. Every
# violating endpoint is collected once per group for TNS, with its launch clock to show crossings.
# The path ends of one search are freed by the next, so each is read before the next search.
section "SLACK BY CLOCK GROUP"
proc group_of {end} {
  set clock [$end target_clk]
  return [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

foreach {check side} {setup max hold min} {
  set worst {}
  set total {}
  set count {}
  set crossings {}
  set crossing_count {}
  foreach clock [concat {{}} [all_clocks]] {
    set to [expr {$clock eq "" ? {} : [list -to $clock]}]
    foreach end [find_timing_paths -path_delay $side {*}$to -group_path_count 1 -endpoint_path_count 1] {
      set group [group_of $end]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
    }
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set group [group_of $end]
    set slack [expr {[$end slack] * 1e12}]
    dict set total $group [expr {[dict exists $total $group] ? [dict get $total $group] + $slack : $slack}]
    dict incr count $group
    set launch [get_property $end startpoint_clock]
    set pair "[expr {$launch in {"" NULL} ? "input" : [get_name $launch]}] to $group"
    if {![dict exists $crossings $pair] || $slack < [lindex [dict get $crossings $pair] 0]} {
      dict set crossings $pair [list $slack [get_full_name [get_property $end endpoint]]]
    }
    dict incr crossing_count $pair
  }
  if {![dict size $worst]} {
    miss "no $check paths found"
  }
  foreach group [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
    set violations [expr {[dict exists $count $group] ? [dict get $count $group] : 0}]
    figure $check.$group [dict get $worst $group] ps min 0 [format "TNS %.1f ps, %d endpoints" $tns $violations]
  }
  foreach pair [lsort [dict keys $crossings]] {
    lassign [dict get $crossings $pair] slack endpoint
    say [format "  %s violations from %-26s %5d endpoints, worst %9.1f ps at %s" $check $pair \
      [dict get $crossing_count $pair] $slack $endpoint]
  }
}

# CFG_CLK ALIGNMENT
# The paths between cfg_clk and core_clk are inside the block, where the SoC's timing cannot see them. An
# early cfg_clk edge at the ports uses up the cfg_clk to core_clk hold and core_clk to cfg_clk setup slacks,
# a late one the other two, so their worst values bound the alignment that the integration notes ask for.
if {$mode eq "func"} {
  section "CFG_CLK ALIGNMENT"
  set pair_slacks {}
  foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach {check side} {setup max hold min} {
      set found [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $found]} {
        miss "no $check path from $from to $to"
        continue
      }
      set end [lindex $found 0]
      set slack [expr {[$end slack] * 1e12}]
      dict set pair_slacks $from.$check $slack
      say [format "  %s from %s to %s: worst %.1f ps at %s" $check $from $to $slack \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if {[dict size $pair_slacks] == 4} {
    set early [expr {min([dict get $pair_slacks cfg_clk.hold], [dict get $pair_slacks core_clk.setup])}]
    set late [expr {min([dict get $pair_slacks cfg_clk.setup], [dict get $pair_slacks core_clk.hold])}]
    say [format "  cfg_clk edge at the ports: up to %.1f ps before and %.1f ps after its core_clk edge" $early $late]
  }
}

# The clock trees and pointer crossings are judged in the functional mode only.
if {$mode ne "func"} {
  finish
}

# CLOCK ARRIVALS
# The late arrival of the rising clock edge at a sink, from the clock's source port, with the derate.
proc arrival {pin clock} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        set found [expr {$found eq "" ? $time : max($found, $time)}]
      }
    }
    $paths finish
  }
  return $found
}

# The late arrival at a data pin of data that the clock launched, from the clock's source port, with the
# derate and the clock latency.
proc data_arrival {pin clock} {
  set found ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> name] && $name eq $clock
            && ![string match "*(clock*" [$path tag]]} {
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
          set found [expr {$found eq "" ? $time : max($found, $time)}]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc range_note {values} {
  if {![llength $values]} {
    return "no sinks"
  }
  return [format "%d sinks, %.1f to %.1f ps" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Register clock pins by clock and place, without the clock gates, whose outputs are clocks themselves.
sta::find_timing_cmd 0
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  set place top
  regexp {^(u_lane[0-7])/} [get_full_name $pin] -> place
  foreach clock [concat core_clk [lmap lane $lanes {string cat lane_rclk $lane}]] {
    set time [arrival $pin $clock]
    if {$time ne ""} {
      lappend sinks($clock,$place) [list [get_full_name $pin] $time]
    }
  }
}
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend srams [arrival $pin core_clk]
    }
  }
}

proc times_of {clock place} {
  if {![info exists ::sinks($clock,$place)]} {
    return {}
  }
  return [lmap sink $::sinks($clock,$place) {lindex $sink 1}]
}

# CORE_CLK
section "CORE_CLK TREE"
set top_times [times_of core_clk top]
set partition_times {}
foreach lane $lanes {
  lappend partition_times {*}[times_of core_clk u_lane$lane]
}
set sram_times [lsearch -all -inline -not -exact $srams {}]
say "top registers: [range_note $top_times]"
say "SRAM clock pins: [range_note $sram_times]"
say "partition registers: [range_note $partition_times]"
if {[llength $sram_times] != 8} {
  miss "expected core_clk at 8 SRAM clock pins, found [llength $sram_times]"
}
if {![llength $top_times] || ![llength $partition_times]} {
  miss "core_clk reaches no register in the top or in the partitions"
}
set all_times [concat $top_times $sram_times $partition_times]
set named {}
foreach place [concat top [lmap lane $lanes {string cat u_lane $lane}]] {
  if {[info exists sinks(core_clk,$place)]} {
    lappend named {*}$sinks(core_clk,$place)
  }
}
if {[llength $named]} {
  set ranked [lsort -real -index 1 $named]
  say [format "earliest register %s at %.1f ps, latest %s at %.1f ps" {*}[lindex $ranked 0] {*}[lindex $ranked end]]
}
set insertion [expr {[llength $all_times] ? [tcl::mathfunc::max {*}$all_times] : ""}]
set skew [expr {[llength $all_times] ? [spread $all_times] : ""}]
figure core_clk.insertion $insertion ps max [limit FLAT_CORE_INSERTION_PS 595] "port to any register or SRAM"
figure core_clk.skew $skew ps max [limit FLAT_CORE_SKEW_PS 100] "top, SRAMs and partitions"

# The partition pin is taken at the first cells on the core_clk net inside the partition, so the wire
# from the pin to them counts to the top.
foreach lane $lanes {
  set entry {}
  set pins [[get_nets u_lane$lane/core_clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string match u_lane$lane/* [get_full_name $pin]]} {
      set time [arrival $pin core_clk]
      if {$time ne ""} {
        lappend entry $time
      }
    }
  }
  $pins finish
  set times [times_of core_clk u_lane$lane]
  set pin_arrival [expr {[llength $entry] ? [tcl::mathfunc::min {*}$entry] : ""}]
  set tree [expr {$pin_arrival ne "" && [llength $times] ? [tcl::mathfunc::max {*}$times] - $pin_arrival : ""}]
  figure core_clk.pin.u_lane$lane $pin_arrival ps max [limit FLAT_CORE_PIN_PS 445] "port to the partition"
  figure core_clk.partition_tree.u_lane$lane $tree ps max [limit FLAT_PARTITION_TREE_PS 150] [range_note $times]
}

# LANE_RCLK
# The capture registers sit on an early branch, so their mean arrival must lead that of the rest.
section "LANE_RCLK TREES"
foreach lane $lanes {
  set clock lane_rclk$lane
  set capture {}
  set rest {}
  if {[info exists sinks($clock,u_lane$lane)]} {
    foreach sink $sinks($clock,u_lane$lane) {
      lassign $sink name time
      if {[string match u_lane$lane/u_capture.* $name]} {
        lappend capture $time
      } else {
        lappend rest $time
      }
    }
  }
  set times [concat $capture $rest]
  set elsewhere [lsearch -all -inline -not [lmap key [array names sinks $clock,*] {lindex [split $key ,] 1}] u_lane$lane]
  if {[llength $elsewhere]} {
    miss "$clock reaches registers in $elsewhere"
  }
  say "$clock capture registers: [range_note $capture]; others: [range_note $rest]"
  figure $clock.insertion [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}] ps max \
    [limit FLAT_LANE_INSERTION_PS 350] "port to any register of u_lane$lane"
  figure $clock.skew [expr {[llength $times] ? [spread $times] : ""}] ps max [limit FLAT_LANE_SKEW_PS 80]
  figure $clock.capture_lead [expr {[llength $capture] && [llength $rest] ? [mean $rest] - [mean $capture] : ""}] \
    ps min [limit FLAT_CAPTURE_LEAD_PS 0] "mean of the others less mean of the capture registers"
}

# GRAY POINTERS
# Each bit is found from its first synchronizer flop. Its delay runs from the launch register's clock
# pin to that flop's D pin, as the partition's bound counts it, whatever the SDC makes of the path: both
# ends are the timing graph's own late arrivals, clock latency included, because a path that a bound
# with -ignore_clock_latency covers reports its data arrival without the launch clock's latency.
section "GRAY POINTERS"
set max_delay [limit FLAT_GRAY_PS 750]
set max_spread [limit FLAT_GRAY_SPREAD_PS 300]
foreach lane $lanes {
  set bits {}
  foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    if {[string match u_lane$lane/* $name]
        && [regexp {u_(write|read)_sync\.first_stage(?:\[([0-9]+)\])?} $name -> side bit]} {
      dict set bits ${side}_pointer [expr {$bit eq "" ? 0 : $bit}] $register
    }
  }
  if {[dict size $bits] != 2} {
    miss "u_lane$lane: expected a write and a read pointer synchronizer, found [dict keys $bits]"
  }
  foreach pointer [lsort [dict keys $bits]] {
    set delays {}
    foreach bit [lsort -integer [dict keys [dict get $bits $pointer]]] {
      set register [dict get $bits $pointer $bit]
      set data_pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
      set path [lindex [find_timing_paths -to $data_pin -path_delay max -unconstrained] 0]
      set launch ""
      set delay ""
      if {$path ne ""} {
        set start [get_property $path startpoint]
        set launch_clock [get_property $path startpoint_clock]
        set launch_pin [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
        if {$launch_clock ne "" && [llength $launch_pin] == 1} {
          set clock_arrival [arrival $launch_pin [get_name $launch_clock]]
          set d_arrival [data_arrival $data_pin [get_name $launch_clock]]
          if {$clock_arrival ne "" && $d_arrival ne ""} {
            set delay [expr {$d_arrival - $clock_arrival}]
            lappend delays $delay
          }
        }
        set launch [file dirname [get_full_name $start]]
      }
      figure gray.u_lane$lane.$pointer.bit$bit $delay ps max $max_delay $launch
    }
    set key gray.u_lane$lane.$pointer
    figure $key.delay [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : ""}] ps max $max_delay
    figure $key.spread [expr {[llength $delays] > 1 ? [spread $delays] : ""}] ps max $max_spread
  }
}

finish
