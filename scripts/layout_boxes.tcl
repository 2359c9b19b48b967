# Usage: ODB=design.odb BOXES=out.txt openroad -exit -no_init scripts/layout_boxes.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {![$inst isPlaced]} continue
  set kind [expr {[$m isBlock] ? "macro" : "cell"}]
  if {[string match *fill* [$m getName]]} continue
  set b [$inst getBBox]
  puts $out "$kind [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  puts $out "blockage [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set b [$pin getBBox]
    puts $out "pin [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
  }
}
close $out
