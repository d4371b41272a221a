foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL write_netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(NETLIST_DB)]} {
  puts "FAIL write_netlist: no database $::env(NETLIST_DB)"
  exit 1
}
read_db $::env(NETLIST_DB)

# Fillers and taps have no Liberty view and no signal pin, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
