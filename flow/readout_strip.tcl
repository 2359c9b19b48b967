# READOUT IN THE EAST STRIP
# Global placement spreads the readout over the spine, the bank channels and the east strip. A readout
# net that joins a column's north and south channels runs round the fine SRAMs, since no layer crosses
# them north to south (411 fF from a nand2_1 on r07). On r08, which moved only the channel cells (east
# column to the east strip, west column to the spine's west edge), the beat select tree alternated
# between the spine's east edge and the east strip, and its worst path crossed the east column four
# times (-2.910 ns at sign-off). Every readout cell west of the east strip now moves into it, keeping
# its height and its order from west to east, except the banks' beat slices (u_readout/g_slice*),
# which select each bank's beat bits beside the bank's data, so that only 64 bits a bank cross the
# die. The repair that follows buffers the longer nets, and detailed placement legalizes the cells.
source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channels [bank_channels]
set margin [expr {10 * $dbu}]

set east_right 0
dict for {bank channel} $channels {
  if {![dict get $channel west]} {
    set east_right [tcl::mathfunc::max $east_right [dict get $channel right]]
  }
}
if {$east_right == 0} {
  utl::error FLW 911 "No east-column bank channel found."
}
set band_left [expr {$east_right + $margin}]
set band_right [expr {[$core xMax] - $margin}]
set source_left [$core xMin]

set moved {}
foreach inst [$block getInsts] {
  if {![string match u_readout/* [$inst getName]]} continue
  if {[string first u_readout/g_slice [$inst getName]] == 0} continue
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {$x >= $band_left} continue
  set where spine
  dict for {bank channel} $channels {
    if {$x >= [dict get $channel left] && $x <= [dict get $channel right] &&
        $y >= [dict get $channel bottom] && $y <= [dict get $channel top]} {
      set where "$bank channel"
      break
    }
  }
  set fraction [expr {double($x - $source_left) / ($band_left - $source_left)}]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($band_left + $fraction * ($band_right - $band_left - $width))}] $y
  dict incr moved $where
}
dict for {where count} $moved {
  utl::report "Readout cells moved to the east strip from the $where: $count"
}
