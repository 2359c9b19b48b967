# Usage: ECO_ODB=final.odb ECO_SPEF=slow.spef ECO_CORNER=slow START_CELLS=names.txt openroad -exit -no_init scripts/eco_paths.tcl
# Worst setup and hold paths through the cells that an ECO added, on sign-off's parasitics of one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_lib(slow) slow_1p08V_125C
set corner_lib(fast) fast_1p32V_m40C
set sram_lib(slow) slow_1p08V_125C
set sram_lib(fast) fast_1p32V_m55C
set corner $::env(ECO_CORNER)
read_liberty $platform/sg13g2_stdcell_$corner_lib($corner).lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_lib($corner).lib
}
read_db $::env(ECO_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
read_spef $::env(ECO_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

# ADDED CELLS
set start [dict create]
set stream [open $::env(START_CELLS)]
foreach name [split [read $stream] \n] {
  if {$name ne ""} { dict set start $name 1 }
}
close $stream
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $start [$inst getName]] && ![[$inst getMaster] isFiller]} { lappend added [get_cells [$inst getName]] }
}
if {[llength $added] == 0} { error "no added cells" }
puts "ECO PATHS [llength $added] added cells, corner $corner"

set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $delay -through $added -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -through $added -fields {fanout cap slew} -digits 3
