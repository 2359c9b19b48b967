# LIBRARIES OF ONE CORNER
# Sourced with the design linked and corner set: the kit's cells as the flow and sign-off read them,
# and the same corner's view of each SRAM in the design.
set kit_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $kit_corners $corner]} {
  puts "ERROR: no corner $corner, only [dict keys $kit_corners]"
  exit 1
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
}
foreach macro [dict keys $macros] {
  set views [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${corner}_*.lib]
  if {[llength $views] != 1} {
    puts "ERROR: [llength $views] $corner views of $macro"
    exit 1
  }
  read_liberty [lindex $views 0]
}
