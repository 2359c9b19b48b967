set failures 0

proc verdict {passed item detail} {
  puts [format "%s  %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} { incr ::failures }
}

proc finish {} {
  puts [expr {$::failures ? "FLOORPLAN CHECK FAILED ($::failures)" : "FLOORPLAN CHECK PASSED"}]
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
# PLACED_ODB names the placed database, with the floorplan database beside it, and FLOW_CONFIG the flow
# settings.
foreach name {PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    verdict 0 inputs "$name is not set or names no file"
    finish
  }
}
set floorplan_file [file join [file dirname $::env(PLACED_ODB)] 2_floorplan.odb]
if {![file exists $floorplan_file]} {
  verdict 0 inputs "no floorplan database beside the placed one ($floorplan_file)"
  finish
}

# TARGETS
set utilization_target 52.0
set utilization_tolerance 2.0
set aspect_target 1.4
set aspect_tolerance 0.01
set pin_halo 20.0
set side_halo 10.0
set channel_minimum 150.0
set routing_layers {Metal1 Metal5}
set coarse_master RM_IHPSG13_2P_512x32_c2_bm_bist
set fine_master RM_IHPSG13_2P_256x32_c2_bm_bist
set interfaces {
  tdc_*  west
  clk_tdc west
  dsp_*  east
  seq_*  north
  cfg_*  north
  clk_*  north
  rst_*  north
  scan_* south
}

# ROUTING LAYERS IN THE FLOW SETTINGS
set settings {}
set stream [open $::env(FLOW_CONFIG)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S*)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} expected $routing_layers {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  verdict [expr {$value eq $expected}] layers "$name is $value, expected $expected"
}

# UTILIZATION AT THE FLOORPLAN
proc area_um2 {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {100.0 * $used / [area_um2 [$floorplan_block getCoreArea] $dbu]}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.2f%% of the core at the floorplan (macros and standard cells), target %.0f%%" $utilization $utilization_target]

# OUTLINE
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
# EDIT_TCL, for the check's bad inputs only, changes the database before it is judged.
if {[info exists ::env(EDIT_TCL)]} { source $::env(EDIT_TCL) }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] aspect \
  [format "die %.2f x %.2f um, ratio %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# MACROS
# All pins of both SRAMs lie on the bottom edge of the macro, so R0 faces them down and MX up.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set coarse_count [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $coarse_master]]
set fine_count [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $fine_master]]
verdict [expr {$coarse_count == 4 && $fine_count == 4 && [llength $macros] == 8}] macros \
  "$coarse_count of $coarse_master, $fine_count of $fine_master, [llength $macros] macros in all"

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc macro_at {macros x1 y1 x2 y2 skip} {
  foreach other $macros {
    if {$other ne $skip && [overlaps [$other getBBox] $x1 $y1 $x2 $y2]} { return $other }
  }
  return ""
}

# Cells in the keep-outs are judged only on a legal placement: global placement still overlaps them.
set legal [expr {![catch {check_placement} message]}]
set halo [expr {round($pin_halo * $dbu)}]
# The fine SRAMs of a column sit within a few rows of each other, back to back.
set back_gap [expr {round(10.0 * $dbu)}]
set side [expr {round($side_halo * $dbu)}]
set channel [expr {round($channel_minimum * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX}} {
    verdict 0 orientation "$name is $orient, expected R0 (pins down) or MX (pins up)"
    continue
  }

  # Pin edge faces a channel, the other edge sits on the core's edge (coarse) or on the other fine SRAM.
  if {$orient eq "R0"} {
    set channel_box [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
    set halo_box [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
    set back_edge [$box yMax]
    set back_box [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $back_gap}]]
    set at_die [expr {[$box yMax] == [[$block getCoreArea] yMax]}]
  } else {
    set channel_box [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]
    set halo_box [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
    set back_box [list [$box xMin] [expr {[$box yMin] - $back_gap}] [$box xMax] [$box yMin]]
    set at_die [expr {[$box yMin] == [[$block getCoreArea] yMin]}]
  }
  set in_core [expr {[lindex $channel_box 1] >= [$die yMin] && [lindex $channel_box 3] <= [$die yMax]}]
  set blocking [macro_at $macros {*}$channel_box $inst]
  verdict [expr {$in_core && $blocking eq ""}] channel \
    "$name ($orient) faces [expr {$in_core && $blocking eq "" ? "a clear channel" : "no clear channel"}] of at least $channel_minimum um"
  if {$master eq $coarse_master} {
    verdict $at_die orientation "$name ($orient) [expr {$at_die ? "backs onto" : "does not back onto"}] the core's edge"
  } else {
    set partner [macro_at $macros {*}$back_box $inst]
    set paired [expr {$partner ne "" && [[$partner getMaster] getName] eq $fine_master && [$partner getOrient] ne $orient}]
    verdict $paired orientation "$name ($orient) [expr {$paired ? "backs onto" : "does not back onto"}] the other fine SRAM"
  }

  # Keep-outs: placement blockages cover the pin-side halo and the strips beside the macro, and once
  # the placement is legal no cell lies in them.
  set keep_outs [list $halo_box \
    [list [expr {[$box xMin] - $side}] [$box yMin] [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMin] [expr {[$box xMax] + $side}] [$box yMax]]]
  set uncovered 0
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    set covered 0.0
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      set dx [expr {min($x2, [$blocked xMax]) - max($x1, [$blocked xMin])}]
      set dy [expr {min($y2, [$blocked yMax]) - max($y1, [$blocked yMin])}]
      if {$dx > 0 && $dy > 0 && ![$blockage isSoft]} { set covered [expr {$covered + double($dx) * $dy}] }
    }
    if {$covered < 0.999 * ($x2 - $x1) * ($y2 - $y1)} { incr uncovered }
  }
  set intruders {}
  if {$legal} {
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      foreach keep_out $keep_outs {
        if {[overlaps [$cell getBBox] {*}$keep_out]} { lappend intruders [$cell getName]; break }
      }
    }
  }
  verdict [expr {$uncovered == 0 && [llength $intruders] == 0}] halo [format "%s: %d of 3 keep-outs (%.0f um at the pins, %.0f um at the sides) not blocked, %s" \
    $name $uncovered $pin_halo $side_halo [expr {$legal ? "[llength $intruders] cells in them [lrange $intruders 0 2]" : "cells not judged before legalization"}]]
}

# PINS
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $routing_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
set misplaced {}
set lane_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $interfaces {
    if {[string match $pattern $name]} { set expected $edge; break }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || [llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name (no interface edge or not placed)"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set level [[$pin_box getTechLayer] getRoutingLevel]
  set found [expr {[$pin_box xMin] == [$die xMin] ? "west" : [$pin_box xMax] == [$die xMax] ? "east" :
    [$pin_box yMax] == [$die yMax] ? "north" : [$pin_box yMin] == [$die yMin] ? "south" : "inside"}]
  set x1 [expr {[$pin_box xMin] - $halo}]
  set y1 [expr {[$pin_box yMin] - $halo}]
  set beside [macro_at $macros $x1 $y1 [expr {[$pin_box xMax] + $halo}] [expr {[$pin_box yMax] + $halo}] ""]
  if {$found in {north south}} {
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$pin_box xMax] > [$box xMin] && [$pin_box xMin] < [$box xMax]} { set beside $inst }
    }
  }
  if {$found ne $expected || $level < $lowest || $level > $highest || $beside ne ""} {
    lappend misplaced "$name ($found on [[$pin_box getTechLayer] getName][expr {$beside ne "" ? ", beside [$beside getName]" : ""}])"
  }
  if {[regexp {^tdc_lane([0-3])} $name -> lane]} { dict lappend lane_y $lane [$pin_box yMin] }
}
verdict [expr {[llength $misplaced] == 0}] pins \
  "[llength $misplaced] ports off their interface edge, off Metal1 to Metal5 or beside an SRAM [lrange $misplaced 0 4]"

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and lockup latches to its scan output.
# Chains number eight, differ in length by one flop at most, and start and end on clk_core flops.
source [file join [file dirname [info script]] .. flow clock_root.tcl]
# The next scan flop or output port along a chain net. Buffers and lockup latches pass the chain on;
# functional loads are told apart by leading to no scan input.
proc chain_next {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
  }
  if {$depth > 6} { return [list none ""] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A D}} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf_|dlygate|dllrq)} $master]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set found [chain_next [$output getNet] [expr {$depth + 1}]]
    if {[lindex $found 0] ne "none"} { return $found }
  }
  return [list none ""]
}
set clock_cache [dict create]
set lengths {}
set bad_ends {}
set broken {}
set chain_count 8
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set end ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    lassign [chain_next $net] kind item
    if {$kind eq "flop"} {
      lappend flops $item
      set net [[$item findITerm Q] getNet]
    } else {
      set end $item
      break
    }
  }
  if {$end ne "scan_out\[$k\]" || [llength $flops] == 0} {
    lappend broken "chain $k ends at '$end' after [llength $flops] flops"
    continue
  }
  lappend lengths [llength $flops]
  foreach flop [list [lindex $flops 0] [lindex $flops end]] {
    set domain [clock_root [$flop findITerm CLK] clock_cache]
    if {$domain ne "clk_core"} { lappend bad_ends "chain $k: [$flop getName] on $domain" }
    # Zone trackers run late by the skew schedule, so they do not serve as port registers.
    if {[string match u_bank*/u_zone* [$flop getName]]} { lappend bad_ends "chain $k: [$flop getName] is a tracker" }
  }
}
verdict [expr {[llength $broken] == 0}] chains "[llength $lengths] of $chain_count chains traced from scan_in to scan_out [lrange $broken 0 2]"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict [expr {[llength $lengths] == $chain_count && $spread <= 1}] chain_balance "chain lengths $lengths"
verdict [expr {[llength $lengths] == $chain_count && [llength $bad_ends] == 0}] chain_ends \
  "[llength $bad_ends] chain ends off clk_core or on trackers [lrange $bad_ends 0 3]"

set ordered 1
foreach upper {0 1 2} lower {1 2 3} {
  if {![dict exists $lane_y $upper] || ![dict exists $lane_y $lower] ||
      [tcl::mathfunc::min {*}[dict get $lane_y $upper]] <= [tcl::mathfunc::max {*}[dict get $lane_y $lower]]} {
    set ordered 0
  }
}
verdict $ordered lane_order "converter lanes [expr {$ordered ? "run" : "do not run"}] from lane 0 at the north to lane 3"

finish
