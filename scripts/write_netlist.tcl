# Netlist of a database

read_db $::env(NETLIST_DATABASE)

# Leave out physical-only cells, which have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp5)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DATABASE)"
