# Usage: CROSS_SIGNOFF=build/signoff/NAME CROSS_CORNER=slow openroad -exit -no_init scripts/crossing_margins.tcl
# Worst setup and hold slack of the register paths between clk_cfg and clk_core in each direction, on the
# database and parasitics of one corner that a sign-off run exported and extracted, and how far clk_cfg may
# arrive before or after clk_core at the pins. The database must be sign-off's export, whose net names
# its SPEF matches.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_lib(slow) slow_1p08V_125C
set corner_lib(typ) typ_1p20V_25C
set corner_lib(fast) fast_1p32V_m40C
set sram_lib(slow) slow_1p08V_125C
set sram_lib(typ) typ_1p20V_25C
set sram_lib(fast) fast_1p32V_m55C
set corner $::env(CROSS_CORNER)
set spef [glob $::env(CROSS_SIGNOFF)/parasitics/${corner}_*.spef]
read_liberty $platform/sg13g2_stdcell_$corner_lib($corner).lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_lib($corner).lib
}
read_db $::env(CROSS_SIGNOFF)/layout/final.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The parasitics are read after the constraints, as sign-off reads them, since the timer keeps the
# reduced model of a net that was timed before a later load or driver reached it.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# WORST SLACK A DIRECTION
# Scan data inputs are left out, since the two clocks are one test clock while the chains shift.
# A crossing with no timed path stops the script, since its margin would then read as unlimited.
proc worst {from to delay} {
  set data [get_pins -quiet [all_registers -clock $to -data_pins] -filter "name != SCD && name != SCE"]
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] -to $data \
    -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { error "no $delay path from $from to $to" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "CROSSING %s %s to %s %s slack %.3f ns, %s to %s" $::corner $from $to \
    [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  return $slack
}
set cfg_core_setup [worst clk_cfg clk_core max]
set cfg_core_hold [worst clk_cfg clk_core min]
set core_cfg_setup [worst clk_core clk_cfg max]
set core_cfg_hold [worst clk_core clk_cfg min]

# A later clk_cfg takes setup slack from the paths it launches and hold slack from the paths it captures,
# and an earlier one the reverse.
puts [format "CROSSING %s clk_cfg may arrive up to %.3f ns after and %.3f ns before clk_core" $corner \
  [expr {min($cfg_core_setup, $core_cfg_hold)}] [expr {min($cfg_core_hold, $core_cfg_setup)}]]
