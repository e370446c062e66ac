# Hand-off Liberty read back

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
  set name [file rootname [file tail $lib]]
  set library [sta::find_liberty $name]
  if {$library eq "NULL" || [$library find_liberty_cell $::env(DESIGN)] eq "NULL"} {
    puts "handoff_lib_read: $lib has no library $name with a cell $::env(DESIGN)"
    exit 1
  }
  puts "handoff_lib_read: $name read, [llength [get_lib_pins $name/$::env(DESIGN)/*]] pins and buses"
}
