# INPUTS
foreach name {VIEWS_ODB VIEWS_RAW_LEF VIEWS_PHYSICAL_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(VIEWS_ODB)]} {
  puts "ERROR: VIEWS_ODB names no file ($::env(VIEWS_ODB))"
  exit 1
}

read_db $::env(VIEWS_ODB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

# NETLIST WITH PHYSICAL CELLS
# Every cell, fill, decap and antenna cells too, with the supply pins of each.
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
