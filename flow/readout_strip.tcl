# READOUT OUT OF THE COLUMN CHANNELS
# Global placement pulls part of the readout into the bank channels, next to the data it gathers. A
# readout net that then joins a column's north and south channels runs round the fine SRAMs, since no
# layer crosses them north to south, at several times its estimated length (411 fF from a nand2_1 on
# r07). Readout cells in the east column's channels move to the east strip, and those in the west
# column's channels to the spine's west edge, keeping their height and their order from west to east.
# The repair that follows buffers the longer nets, and detailed placement legalizes the cells.
source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channels [bank_channels]
set margin [expr {10 * $dbu}]

set west_right 0
set east_left [$core xMax]
set east_right 0
dict for {bank channel} $channels {
  if {[dict get $channel west]} {
    set west_right [tcl::mathfunc::max $west_right [dict get $channel right]]
  } else {
    set east_left [tcl::mathfunc::min $east_left [dict get $channel left]]
    set east_right [tcl::mathfunc::max $east_right [dict get $channel right]]
  }
}

# Target bands in x
set east_band [list [expr {$east_right + $margin}] [expr {[$core xMax] - $margin}]]
set west_band [list [expr {$west_right + $margin}] [expr {$west_right + $margin + 100 * $dbu}]]

set moved {}
foreach inst [$block getInsts] {
  if {![string match u_readout/* [$inst getName]]} continue
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  dict for {bank channel} $channels {
    if {$x < [dict get $channel left] || $x > [dict get $channel right]} continue
    if {$y < [dict get $channel bottom] || $y > [dict get $channel top]} continue
    lassign [expr {[dict get $channel west] ? $west_band : $east_band}] band_left band_right
    set fraction [expr {double($x - [dict get $channel left]) / ([dict get $channel right] - [dict get $channel left])}]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($band_left + $fraction * ($band_right - $band_left - $width))}] $y
    dict incr moved $bank
    break
  }
}
dict for {bank count} $moved {
  utl::report "Readout cells moved out of the $bank channel: $count"
}
