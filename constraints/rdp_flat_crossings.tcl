# PARTITION CROSSINGS IN FLAT TIMING
# Sourced by the flat SDCs of both modes. Timed flat, the partitions' registers are the top's registers, and
# the top's SDC knows nothing of the asynchronous crossings inside each partition. This file gives every
# instance the bounds of the partition's own SDC (750 ps without clock latency, no hold check), on the same
# registers, found under the instance's name.
#
# The partition's registers are split by their clock tree: those reached from the instance's lane_clk net,
# the output of its clock mux, run on the lane tree, and all others on the core tree. This holds in both
# modes, although in shift both trees carry scan_clk.

# Registers (cells) whose clock pin the tree from net $root reaches through buffers, inverters and clock gates.
proc flat_tree_registers {root} {
  set sequential [dict create]
  foreach register [all_registers -cells] {
    dict set sequential [get_full_name $register] 1
  }
  set registers {}
  set nets [list [get_nets $root]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} continue
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict exists $sequential $name] && ![string match ICG* [get_property $cell ref_name]]} {
        lappend registers $cell
      } else {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL}} {
            lappend nets $next
          }
        }
      }
    }
  }
  if {![llength $registers]} {
    error "No register on the clock tree of $root."
  }
  return $registers
}

# The members of $registers whose full name matches $pattern; at least one.
proc flat_named {registers pattern} {
  set found [lsearch -all -inline -glob [lmap register $registers {get_full_name $register}] $pattern]
  if {![llength $found]} {
    error "No register matches $pattern."
  }
  return [get_cells $found]
}

# The D pins of $registers; every register must be a scan flop.
proc flat_d_pins {registers} {
  set pins {}
  foreach register $registers {
    if {![string match SDF* [get_property $register ref_name]]} {
      error "Register [get_full_name $register] is no scan flop."
    }
    set pin [get_pins -quiet [get_full_name $register]/D]
    if {$pin in {"" NULL}} {
      error "Register [get_full_name $register] has no D pin."
    }
    lappend pins $pin
  }
  return $pins
}

# Sets the partition's crossing bounds on instance $instance. In functional mode the lane side runs on
# $lane_clock and the core side on $core_clock, two asynchronous clocks, and the bounds are set between
# them as the partition's functional SDC sets them.
#
# In shift both trees carry scan_clk, so these bounds lie inside one clock, and they end on D pins only:
# every scan input keeps its hold check. Proof that no D path needs one in shift: the shift SDC holds
# scan_en at 1, and every register that these bounds end on is a scan flop (the partition's only other
# registers are its lane reset synchronizer's two stages, on the lane tree, which are sources here, and the
# two stages of its pointer reset synchronizer on the core tree, whose reset scan_mode holds inactive and whose D
# inputs are a constant and the first stage, so no crossing ends on them), and
# a scan flop with scan_en at 1 takes SI, never D. The scan shift simulation (make scan-check) holds
# scan_en high and compares every chain's output bit by bit, so a flop that took D in shift fails it.
# flat_d_pins stops on any endpoint that is not a scan flop.
proc flat_crossings {instance mode lane_clock core_clock} {
  set lane [flat_tree_registers $instance/lane_clk]
  set lane_names [lmap register $lane {get_full_name $register}]
  set core {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[string match $instance/* $name] && $name ni $lane_names} {
      lappend core $register
    }
  }
  set write_pointer_sync [flat_named $core $instance/*u_write_sync.first_stage*]
  set read_pointer_sync [flat_named $lane $instance/*u_read_sync.first_stage*]
  set lane_sources [concat [flat_named $lane $instance/*g_entry*stored*] [flat_named $lane $instance/*overflow_toggle*] \
    [flat_named $lane $instance/*u_lane_reset_sync.second_stage*] [flat_named $lane $instance/*write_running*]]
  if {$mode eq "func"} {
    set from_lane [get_clocks $lane_clock]
    set from_core [get_clocks $core_clock]
    set to_core [get_clocks $core_clock]
    set_max_delay 750 -ignore_clock_latency -from $from_lane -to $write_pointer_sync
    set_false_path -hold -from $from_lane -to $write_pointer_sync
    set_max_delay 750 -ignore_clock_latency -from $from_core -to $read_pointer_sync
    set_false_path -hold -from $from_core -to $read_pointer_sync
    set_max_delay 750 -ignore_clock_latency -from $lane_sources -to $to_core
    set_false_path -hold -from $lane_sources -to $to_core
  } else {
    set to_write_sync [flat_d_pins $write_pointer_sync]
    set to_read_sync [flat_d_pins $read_pointer_sync]
    set core_scan {}
    foreach register $core {
      if {![string match $instance/*u_pointer_reset_sync.* [get_full_name $register]]} {
        lappend core_scan $register
      }
    }
    set to_core [flat_d_pins $core_scan]
    set_max_delay 750 -ignore_clock_latency -from $lane -to $to_write_sync
    set_false_path -hold -from $lane -to $to_write_sync
    set_max_delay 750 -ignore_clock_latency -from $core -to $to_read_sync
    set_false_path -hold -from $core -to $to_read_sync
    set_max_delay 750 -ignore_clock_latency -from $lane_sources -to $to_core
    set_false_path -hold -from $lane_sources -to $to_core
  }
  return [list [llength $lane] [llength $core]]
}
