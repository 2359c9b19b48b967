# BANK CLOCK GATES IN THE SPINE
# Each bank's two clock gates move to the spine, at the height of the bank's channel and next to its
# column. The clock tree then reaches all eight gates inside the spine, and each gated tree enters its
# channel from the open side. Gates left in the channels hung on trunk nets that the router took around
# the fine SRAMs, 1.5 to 2.1 mm against 0.6 mm estimated, so that the tracker clocks of two banks came
# 0.9 to 1.2 ns late (r06).
source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {![regexp {^(u_bank[0-9]+)/u_(pipe|track)_gate/} [$inst getName] -> bank]} continue
  dict lappend gates $bank $inst
}
if {[dict size $gates] != 4} {
  utl::error FLW 921 "Expected clock gates in four banks, found [dict size $gates]."
}

set channels [bank_channels]
dict for {bank bank_gates} $gates {
  set channel [dict get $channels $bank]
  set x [dict get $channel spine_x]
  if {![dict get $channel west]} { set x [expr {$x - [[[lindex $bank_gates 0] getMaster] getWidth]}] }
  set y [expr {([dict get $channel bottom] + [dict get $channel top]) / 2}]
  foreach gate $bank_gates {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::report [format "Clock gate %s at (%.1f, %.1f)" [$gate getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set y [expr {$y + [[$gate getMaster] getHeight]}]
  }
}
