# Usage: ODB=design.odb BOXES=out.txt [START_CELLS=names.txt] openroad -exit -no_init scripts/layout_boxes.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# UNITS BY INSTANCE NAME
# Cells that the flow added (tree, repair and scan buffers) carry no unit's name and stay grey.
set units {
  {u_lane*} ingress
  {u_crossbar*} crossbar
  {u_bank*/u_coarse*} coarse
  {u_bank*/u_zone*} trackers
  {u_bank*/u_track_gate*} trackers
  {u_bank*/u_insert*} trackers
  {u_bank*/u_fine*} fine
  {u_readout*} readout
  {u_frame_ctrl*} control
  {u_cfg_regs*} control
  {u_rst_*} control
}
# After an ECO, every cell that its start database lacks is drawn on top of the units.
set start [dict create]
if {[info exists ::env(START_CELLS)]} {
  set stream [open $::env(START_CELLS)]
  foreach name [split [read $stream] \n] {
    if {$name ne ""} { dict set start $name 1 }
  }
  close $stream
}
set added_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} continue
  if {[dict size $start] && ![dict exists $start [$inst getName]] && ![$master isFiller]} {
    lappend added_boxes [$inst getBBox]
    continue
  }
  if {[string match *fill* [$master getName]]} continue
  set kind other
  if {[$master isBlock]} {
    set kind macro
  } else {
    foreach {pattern unit} $units {
      if {[string match $pattern [$inst getName]]} {
        set kind $unit
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach box $added_boxes {
  puts $out "added [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
