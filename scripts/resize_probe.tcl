# Resize probe: on a routed layout and one corner's sign-off parasitics, take the worst setup path of a
# path group, try each cell on it at the next drive strength where that fits at the same origin in room
# that only fill holds, keep the one that lifts the worst slack most, and repeat until the group's worst
# slack reaches the target. Each try is timed on the old wires, so the list it prints is a proposal for
# an ECO stage, whose routing then decides.
#
#   PROBE_ODB=... PROBE_SPEF=... [PROBE_GROUP=clk_core] [PROBE_TARGET=0.1] [PROBE_ROUNDS=12] \
#     openroad -no_splash -no_init -threads 4 -exit scripts/resize_probe.tcl
#
# It reads the slow corner's Liberty and constraints/func.sdc, and prints "RESIZE instance from to".
foreach name {PROBE_ODB PROBE_SPEF} {
  if {![info exists ::env($name)]} { error "resize probe: $name is not set" }
}
set group [expr {[info exists ::env(PROBE_GROUP)] ? $::env(PROBE_GROUP) : "clk_core"}]
set target [expr {[info exists ::env(PROBE_TARGET)] ? $::env(PROBE_TARGET) : 0.1}]
set rounds [expr {[info exists ::env(PROBE_ROUNDS)] ? $::env(PROBE_ROUNDS) : 12}]

set root [file normalize [file join [file dirname [info script]] ..]]
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(PROBE_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PROBE_SPEF)] 1]
read_spef $::env(PROBE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]

set block [ord::get_db_block]
set db [ord::get_db]
# Each master and the one a size up, within the library's families
set up {
  buf_1 buf_2  buf_2 buf_4  inv_1 inv_2  inv_2 inv_4  nand2_1 nand2_2  nor2_1 nor2_2  nor3_1 nor3_2
  and2_1 and2_2  and3_1 and3_2  or2_1 or2_2  or3_1 or3_2  a21oi_1 a21oi_2  a21o_1 a21o_2
  nand2b_1 nand2b_2  nor2b_1 nor2b_2  mux2_1 mux2_2  and4_1 and4_2  nor4_1 nor4_2
}
proc room {inst} {
  set box [$inst getBBox]
  set room 1000000000
  foreach other [$::block getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} continue
    set b [$other getBBox]
    if {[$b yMin] >= [$box yMax] || [$b yMax] <= [$box yMin] || [$b xMax] <= [$box xMax]} continue
    set room [expr {min($room, max(0, [$b xMin] - [$box xMax]))}]
  }
  return $room
}
proc wns {} { sta::time_sta_ui [sta::worst_slack_cmd max] }

set chosen {}
for {set round 0} {$round < $rounds} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $group] 0]
  if {$path eq ""} { error "resize probe: no path in group $group" }
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "ROUND %d: worst %s %.4f ns" $round $end $slack]
  if {$slack >= $target} break
  # The path's pins are read before any cell changes, since a change invalidates the path.
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  set best ""
  set best_wns [wns]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set from [get_property $cell ref_name]
    set i [lsearch -exact $up [string map {sg13g2_ ""} $from]]
    if {$i < 0 || $i % 2} continue
    set to sg13g2_[lindex $up [expr {$i + 1}]]
    set inst [$block findInst $name]
    if {[[$db findMaster $to] getWidth] - [[$inst getMaster] getWidth] > [room $inst]} {
      puts "  $name $from -> $to: no room"
      continue
    }
    replace_cell $cell [get_lib_cells $to]
    set tried [wns]
    replace_cell $cell [get_lib_cells $from]
    puts [format "  %s %s -> %s: endpoint %.4f ns, worst %.4f ns" $name $from $to \
      [get_property [get_pins $end] slack_max] $tried]
    if {$tried > $best_wns} { set best_wns $tried; set best [list $name $from $to] }
  }
  if {$best eq ""} { puts "resize probe: no size step lifts $end"; break }
  lassign $best name from to
  replace_cell [get_cells $name] [get_lib_cells $to]
  lappend chosen $best
}
foreach entry $chosen { puts "RESIZE [join $entry { }]" }
report_checks -path_delay max -group_path_count 12 -path_group $group -format end -digits 4
