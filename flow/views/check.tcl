set level $::env(VIEWS_LEVEL)
set directory $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set below $::env(VIEWS_BELOW)
set shift_ports $::env(VIEWS_SHIFT_PORTS)
set corners {slow typical fast}
set misses 0
suppress_message STA 1212

proc miss {message} {
  incr ::misses
  puts "FAIL: $message"
}

proc finish {} {
  puts "views-check $::level $::mode: $::misses misses"
  exit [expr {$::misses ? 1 : 0}]
}

# Runs a read and counts an error as a miss.
proc attempt {title command} {
  if {[catch {uplevel #0 $command} message]} {
    miss "$title: $message"
    return 0
  }
  return 1
}

# FILES
set lef $directory/$level.lef
set netlist $directory/$level.v
set sdc $directory/${level}_$mode.sdc
set files [list $lef $netlist $sdc]
foreach corner $corners {
  lappend files $directory/${level}_${corner}_$mode.lib $directory/${level}_$corner.spef
}
foreach folder $below {
  set name [file tail $folder]
  lappend files $folder/$name.lef
  foreach corner $corners {
    lappend files $folder/${name}_${corner}_$mode.lib
  }
}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    miss "missing $file"
  }
}
if {$misses} {
  finish
}

# LEF
foreach file $::env(VIEWS_KIT_LEFS) {
  read_lef $file
}
foreach folder $below {
  attempt "lef $folder/[file tail $folder].lef" [list read_lef $folder/[file tail $folder].lef]
}
if {![attempt "lef $lef" [list read_lef $lef]]} {
  finish
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  miss "$lef has no macro $level"
  finish
}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} && [llength [$mterm getMPins]]} {
    lappend supplies [$mterm getSigType]
  }
}
foreach type {POWER GROUND} {
  if {$type ni $supplies} {
    miss "$lef has no $type pin with a shape"
  }
}
if {![llength [$master getObstructions]]} {
  miss "$lef has no obstruction"
}
puts "lef $lef: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"

# LIBERTY
# Each corner gets the kit's cells, the partition's view of this mode and corner, and then the view
# under check, whose library is found by its file name.
define_corners {*}$corners
set cells {}
foreach corner $corners {
  foreach file $::env(VIEWS_KIT_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
  foreach folder $below {
    set file $folder/[file tail $folder]_${corner}_$mode.lib
    attempt "liberty $file" [list read_liberty -corner $corner $file]
  }
  set file $directory/${level}_${corner}_$mode.lib
  if {![attempt "liberty $file" [list read_liberty -corner $corner $file]]} {
    continue
  }
  set cell NULL
  foreach library [get_libs *] {
    if {[get_property $library filename] eq $file} {
      set cell [$library find_liberty_cell $level]
    }
  }
  if {$cell eq "NULL"} {
    miss "$file has no cell $level"
    continue
  }
  dict set cells $file $cell
  puts "liberty $file: [llength [$cell timing_arc_sets]] arc sets"
}
if {$misses} {
  finish
}

# SHIFT ARCS
# Each lane chain's scan input needs a setup and a hold arc from scan_clk, and its scan output a
# clock-to-output arc, or the level above times the chain against the wrong clock.
if {$mode eq "shift"} {
  dict for {file cell} $cells {
    set found {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from ne "NULL" && [$from name] eq "scan_clk"} {
        dict lappend found [[$arc_set to] name] [$arc_set role]
      }
    }
    foreach port $shift_ports {
      set roles [expr {[dict exists $found $port] ? [dict get $found $port] : {}}]
      set needed [expr {[string match scan_out* $port] ? {{Reg Clk to Q}} : {setup hold}}]
      foreach role $needed {
        if {$role ni $roles} {
          miss "[file tail $file]: $port has no $role arc from scan_clk"
        }
      }
    }
  }
  puts "shift arcs: [llength $shift_ports] scan ports against scan_clk checked in [dict size $cells] views"
}

# NETLIST
if {![attempt "netlist $netlist" [list read_verilog $netlist]] || ![attempt "link $level" [list link_design $level]]} {
  finish
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$master findMTerm [$bterm getName]] eq "NULL"} {
    miss "port [$bterm getName] of $netlist is not a pin of $lef"
  }
  dict for {file cell} $cells {
    if {[$bterm getSigType] ni {POWER GROUND} && [$cell find_liberty_port [$bterm getName]] eq "NULL"} {
      miss "port [$bterm getName] of $netlist is not a pin of $file"
    }
  }
}
puts "netlist $netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# PARASITICS
# A driver whose net has no load, such as a dummy clock load, has nothing to annotate.
proc unannotated_loaded {corner} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  set found {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend found $name
    }
  }
  return $found
}

foreach corner $corners {
  set file $directory/${level}_$corner.spef
  if {![attempt "spef $file" [list read_spef -name $corner -corner $corner $file]]} {
    continue
  }
  set unannotated [unannotated_loaded $corner]
  foreach name [lrange $unannotated 0 9] {
    miss "[file tail $file]: $name is not annotated"
  }
  if {[llength $unannotated] > 10} {
    miss "[file tail $file]: [expr {[llength $unannotated] - 10}] more drivers are not annotated"
  }
  puts "spef $file: [llength $unannotated] loaded drivers unannotated"
}

# CONSTRAINTS
if {[attempt "sdc $sdc" [list read_sdc $sdc]]} {
  puts "sdc $sdc: [llength [all_clocks]] clocks"
}

finish
