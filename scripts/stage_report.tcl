# Usage: openroad -exit -no_init scripts/stage_report.tcl  with RESULTS (results folder) and STAGE (3_place, 4_cts, 5_route, 6_final)
set results $::env(RESULTS)
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner slow $srams/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/${sram}_fast_1p32V_m55C.lib
}

# DESIGN
read_db $results/$stage.odb
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $results/$stage.sdc
# Wires are estimated with the flow's own values (flow/parasitics.tcl, or PARASITICS).
set parasitics [file join [file dirname [info script]] .. flow parasitics.tcl]
if {[info exists ::env(PARASITICS)]} { set parasitics $::env(PARASITICS) }
source $parasitics
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set flops 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} { incr flops }
  if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
puts [format "cells %d, sequential %d, buffers and delay cells %d" $cells $flops $buffers]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SLACK
foreach clock {clk_core clk_cfg clk_tdc} {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -corner slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$slack < $worst} { set worst $slack }
  }
  puts [format "setup slow %s: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" $clock $worst $total $failing]
}
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "hold %s: worst slack %.3f ns at %s" $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout
