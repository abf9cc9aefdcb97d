# INSTANCE NAMES
# An instance named like a bus bit (scan_in_buffer[35], as the stitch named its port buffers up to run 014)
# reads back from the SPEF as a bit of a bus, so the SPEF's pins on it match no instance: sign-off's power and
# IR analysis stopped on them, and 48 nets around them went unannotated in run 011. The stitch now names its
# buffers without an index, and any such name left is renamed here, with the index after an underscore,
# before the database, DEF, netlist and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> stem index]} continue
  set new ${stem}_$index
  if {[$block findInst $new] ne "NULL"} {
    utl::error FLW 931 "Final names: $new exists already, so $name cannot take it."
  }
  $inst rename $new
  incr renamed
}
puts "Final names: $renamed instances renamed."

# NET NAMES
# A net that shares its name with an instance is ambiguous in the SPEF's name map, and sign-off's extraction
# check read 49 such nets as unannotated in run 016: the delay buffers that the branch balance inserts take a
# free name with a number appended, which can be the name of the chain's next net. Such a net takes the suffix
# _net.
set nets_renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    utl::error FLW 932 "Final names: $new exists already, so net $name cannot take it."
  }
  $net rename $new
  incr nets_renamed
}
puts "Final names: $nets_renamed nets renamed."
