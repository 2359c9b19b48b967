# AFTER GLOBAL PLACEMENT
# Ties are shared once the chains are stitched, since stitching adds a tie for each lockup latch and
# removes the one on each scan output.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] tie_sharing.tcl]
