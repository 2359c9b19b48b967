# Placement estimate of every net of a routed database, with the platform's wire values, as SPEF.
# Usage: openroad -exit -no_init scripts/wire_rc_estimate.tcl  with FIT_ODB (routed database), FIT_SDC
# and FIT_SPEF (output). scripts/wire_rc_fit.py takes each net's Steiner length from it.
foreach name {FIT_ODB FIT_SDC FIT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "wire_rc_estimate: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(FIT_ODB)
read_sdc $::env(FIT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FIT_SPEF)
if {![file exists $::env(FIT_SPEF)]} {
  puts "wire_rc_estimate: no SPEF written"
  exit 1
}
