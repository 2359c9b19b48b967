# CLOCK PORTS WITHOUT A DRIVING CELL
# Sourced ahead of read_sdc. write_timing_model would count the clock port's driving cell into every
# arc, and the chip's own tree drives these pins, so set_driving_cell skips clock sources. Other ports
# keep their cells.
set ::undriven_clock_ports {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      lappend ::undriven_clock_ports [get_full_name $port]
    } else {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
