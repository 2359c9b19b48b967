# Writes every macro input pin with its net and the centre of its shape, for scripts/antenna_pins.py.
# Usage: ANTENNA_ODB=... ANTENNA_PINS=... openroad -exit -no_init scripts/antenna_pin_list.tcl
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(ANTENNA_PINS) w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    puts $stream [format "%s %s %s %.3f %.3f %.3f %.3f %.3f %.3f" [$inst getName] [[$iterm getMTerm] getName] \
      [[$iterm getNet] getName] \
      [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $stream
