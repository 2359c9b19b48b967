# SRAM CLOCK PINS OFF THE TREE
# The tree step sources this file twice, as PRE_CTS_TCL and as POST_CTS_TCL. The first pass takes the
# SRAM clock pins off their net, so that clock_tree_synthesis builds no macro tree, and builds the
# clk_core trunk with its regional taps.
if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins ahead of the tree"
  source [file join [file dirname [info script]] clock_trunk.tcl]
  return
}

# SETTINGS
set branch_buffer sg13g2_buf_16
set slew_buffer sg13g2_buf_4
set clock_slew_limit 0.15
set trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
# Leaves of a scheduled group that are early by more than this get their own delay.
set ::leaf_tolerance 0.04

# CLOCK WIRE ESTIMATES
# The tree is balanced on clock wires estimated with Metal4's fitted values. The platform's clock values
# have five times the resistance, so the long trunk and region wires read about 0.1 ns slow, and the
# tracker trees balanced on them came out 0.04 to 0.11 ns late against the base on the global route's
# wires, bank by bank (r18). The tree's database re-read with Metal4's values gave the same offsets.
set_wire_rc -clock -layer Metal4

# TREE FANOUT
# The tree builder left two of its buffers driving 16 pins each (r07), against the Liberty fanout limit
# of 8 that sign-off checks. Such a buffer gets twins of its own cell on the same input net, placed on
# it, and its loads are shared out in order along their longer spread.
set max_fanout 8
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] <= $max_fanout} continue
  set buffer [$driver getInst]
  set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set places [lmap iterm $loads { concat $iterm [[$iterm getInst] getLocation] }]
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set places [lsort -integer -index $axis $places]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set name [$buffer getName]_twin$group
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    lassign [$buffer getLocation] x y
    $twin setLocation $x $y
    $twin setOrient [$buffer getOrient]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect [$input getNet] }
      if {[$iterm isOutputSignal]} { $iterm connect $twin_net }
    }
    foreach place [lrange $places [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $place 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
  }
  utl::report "Clock buffer [$buffer getName] with [llength $loads] loads split into $groups"
}

# LEAF BUFFERS
# The tree builder makes every buffer a buf_16. A leaf, a buffer that drives only clock pins of flops,
# latches and clock gates, becomes a buf_8 where its worst clock-pin slew stays within the limit at the
# slow corner. buf_4 is not used: where it took the leaves that it could drive within 0.10 ns, beside
# buf_8 leaves in the same trees, the registers of each tracker tree spread over 0.09 to 0.10 ns instead
# of 0.03 to 0.04 ns, and the worst tracker offset came within 25 ps of its limit.
set leaf_cell sg13g2_buf_8
set leaf_area [get_property [lindex [get_lib_cells $leaf_cell] 0] area]
estimate_parasitics -placement
set leaf_cell_counts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [sta::find_instance [[$driver getInst] getName]]
  set own_cell [get_property $leaf liberty_cell]
  if {![get_property $own_cell is_buffer] || [get_property $own_cell area] <= $leaf_area} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {[[[$iterm getInst] getMaster] isBlock] || ![get_property [$pin liberty_port] is_clock]} {
      set loads {}
      break
    }
    lappend loads $pin
  }
  if {![llength $loads]} continue
  replace_cell $leaf $leaf_cell
  if {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]] > $clock_slew_limit} {
    replace_cell $leaf [get_name $own_cell]
  }
  dict incr leaf_cell_counts [get_property $leaf ref_name]
}
utl::report "Clock leaves by cell: [join [lmap {cell count} $leaf_cell_counts {format "%s %d" $cell $count}] {, }]"

# SCHEDULE
set schedule_file [file join [file dirname [info script]] skew_schedule.csv]
if {[info exists ::env(NARWHAL_SKEW_SCHEDULE)]} { set schedule_file $::env(NARWHAL_SKEW_SCHEDULE) }
set ::skew_offsets {}
set stream [open $schedule_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^(#|pin,|\s*$)} $line]} continue
  lassign [split $line ,] pin clock offset
  dict set ::skew_offsets $pin $offset
}
close $stream

source [file join [file dirname [info script]] clock_sinks.tcl]

# The mean late arrival at the slow corner, which is the later of the two loaded.
proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc offset_of {pins} {
  return [expr {[late_mean $pins] - $::core_mean}]
}

# The midpoint between the earliest and the latest pin, so that the worst pin deviates least.
proc middle_offset {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 - $::core_mean}]
}

proc scheduled_offset {pins} {
  set total 0.0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $::skew_offsets $name]} {
      error "$name carries an offset but is missing from the skew schedule"
    }
    set total [expr {$total + [dict get $::skew_offsets $name]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc location_of {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [[sta::sta_to_db_inst $inst] getLocation] u v
    set x [expr {$x + double($u) / $dbu / [llength $insts]}]
    set y [expr {$y + double($v) / $dbu / [llength $insts]}]
  }
  return [list $x $y]
}

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [sta::find_pin [$iterm getName]] }
  }
  return $loads
}

proc input_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == input"]
}

# Chains cells in front of the given load pins until no candidate brings the measure closer to the
# target. Cells that stay short of the target come first, and one that passes it only at the end, since
# a delay once added is not taken back. A candidate is tried by inserting and removing it, because the
# resizer keeps parasitics up to date for both, but not after replace_cell.
proc delay_to {target measure cells args} {
  set past_target 0
  while 1 {
    set best [list [expr {abs($target - [{*}$measure])}] ""]
    foreach cell $cells {
      set inst [insert_buffer -buffer_cell $cell {*}$args]
      set value [{*}$measure]
      remove_buffers $inst
      if {$value > $target && !$past_target} continue
      if {abs($target - $value) < [lindex $best 0]} { set best [list [expr {abs($target - $value)}] $cell] }
    }
    if {[lindex $best 1] ne ""} {
      insert_buffer -buffer_cell [lindex $best 1] {*}$args
    } elseif {$past_target} {
      return
    } else {
      set past_target 1
    }
  }
}

# The pins of a group by the net that feeds them, each with the pins that a trim goes in front of. A
# trim sits in front of the leaf's buffer where the buffer drives more than two clock pins and nothing
# else, and in front of the clock pins otherwise, so that it never shifts a sibling leaf.
proc leaf_groups {pins} {
  set nets {}
  foreach pin $pins {
    dict lappend nets [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set leaves {}
  dict for {name leaf_pins} $nets {
    set net [[ord::get_db_block] findNet $name]
    set driver [sta::find_instance [[[$net getFirstOutput] getInst] getName]]
    if {[llength $leaf_pins] > 2 && [llength [net_loads $net]] == [llength $leaf_pins] && [llength [input_pin $driver]] == 1} {
      lappend leaves [list $leaf_pins [input_pin $driver] [location_of $driver]]
    } else {
      lappend leaves [list $leaf_pins $leaf_pins [pin_location [lindex $leaf_pins 0]]]
    }
  }
  return $leaves
}

# Delays every leaf whose mean arrival is under the floor by more than the tolerance up to the floor.
proc raise_leaves {leaves floor cells} {
  foreach leaf $leaves {
    lassign $leaf pins loads location
    if {[late_mean $pins] > $floor - $::leaf_tolerance} continue
    delay_to $floor [list late_mean $pins] $cells -load_pins $loads -location $location \
      -buffer_name clock_trim -net_name clock_trim
  }
}

# SRAM BRANCH
# The SRAM clock pins go back on the net that fed them before the tree, the clock port's net, through
# a leaf buffer at each macro, a buffer for each bank in the spine beside its channel, and one branch
# root. A buffer per column sat in one channel and reached the other channel's two leaves round the
# fine SRAMs, so that the routed leaves spread over 0.27 ns (r07).
source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  $iterm connect [$block findNet $net_name]
  dict lappend macros [$iterm getInst] [sta::find_pin [$iterm getName]]
}
set sram_pins [concat {*}[dict values $macros]]

# Parasitics are estimated again after the pins are connected, since the resizer's edits below refuse
# to start from nets that were changed behind it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each leaf buffer goes just outside the macro edge that carries its clock pins.
set banks {}
dict for {macro pins} $macros {
  set box [$macro getBBox]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [llength $pins]}]
  }
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - 2 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 2 * $dbu}]
  }
  set leaf [insert_buffer -buffer_cell $branch_buffer -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name sram_clock_leaf -net_name sram_clock_leaf]
  regexp {^(u_bank[0-9]+)/} [$macro getName] -> bank
  dict lappend banks $bank $leaf
}

# Each bank buffer sits in the spine just below the bank's clock gates.
set channels [bank_channels]
set bank_buffers {}
dict for {bank leaves} $banks {
  set channel [dict get $channels $bank]
  set x [expr {double([dict get $channel spine_x]) / $dbu}]
  set y [expr {double([dict get $channel bottom] + [dict get $channel top]) / 2 / $dbu - 15}]
  lappend bank_buffers [insert_buffer -buffer_cell $branch_buffer -load_pins [lmap leaf $leaves {input_pin $leaf}] \
    -location [list $x $y] -buffer_name sram_clock_$bank -net_name sram_clock_$bank]
}
set branch_root [insert_buffer -buffer_cell $branch_buffer -load_pins [lmap buffer $bank_buffers {input_pin $buffer}] \
  -location [location_of $bank_buffers] -buffer_name sram_clock_root -net_name sram_clock_root]

detailed_placement
estimate_parasitics -placement

# CLOCK PIN SLEW
# The tree builder leaves a few registers on long wires between its upper buffers. A buffer next to
# each such clock pin restores its edge for sign-off's slew limit of 150 ps at the typical corner, which
# the slow corner bounds here.
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location [pin_location $pin] \
      -buffer_name clock_slew -net_name clock_slew
  }
}

# REGIONS
# The trees under the taps and the clock gates of clk_core end at different depths. Delay cells ahead of
# the earlier ones bring every tree's mean to one target. Delay is only ever added, so the target also
# leaves room for the scheduled groups: the SRAM branch, with three buffers from the port, came 0.085 ns
# short of its offset when the target was the latest tree alone (r08 trial). The tracker trees are left
# to the tracker step below, and the zone gates hang under them.
set room 0.03
set region_roots {}
foreach tap $::clock_taps {
  set cell [get_cells $tap]
  dict set region_roots $tap [list [input_pin $cell] [clock_sinks [[[sta::sta_to_db_inst $cell] getFirstOutput] getNet]]]
}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  set clock_pin [get_pins [get_full_name $gate]/CLK]
  if {[get_name [lindex [get_property $clock_pin clocks] 0]] ne "clk_core"} continue
  if {[string match */u_track_gate/* [get_full_name $gate]] || [string match */u_zone*/* [get_full_name $gate]]} continue
  dict set region_roots [get_full_name $gate] [list $clock_pin [clock_sinks [[[sta::sta_to_db_inst $gate] getFirstOutput] getNet]]]
}
set region_target [tcl::mathfunc::max {*}[lmap {root entry} $region_roots { late_mean [lindex $entry 1] }]]
set sram_latest [tcl::mathfunc::max {*}[lmap {macro pins} $macros { late_mean $pins }]]
set region_target [tcl::mathfunc::max $region_target [expr {$sram_latest - [scheduled_offset $sram_pins] + $room}]]
foreach gate [get_cells -hierarchical */u_track_gate/u_cell] {
  set pins [clock_sinks [[[sta::sta_to_db_inst $gate] getFirstOutput] getNet]]
  set region_target [tcl::mathfunc::max $region_target [expr {[late_mean $pins] - [scheduled_offset $pins] + $room}]]
}
puts [format "Region target %.3f ns" $region_target]
dict for {root entry} $region_roots {
  lassign $entry load pins
  delay_to $region_target [list late_mean $pins] $trim_cells -load_pins $load -location [location_of [get_cells $root]] \
    -buffer_name region_delay -net_name region_delay
  puts [format "Region %s: %d clock pins, mean %.3f ns" $root [llength $pins] [late_mean $pins]]
}

# BASE REGISTERS
# Registers that carry no offset set each clock's mean insertion delay, from which offsets count.
set base_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [dict exists $::skew_offsets [get_full_name $pin]]} continue
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  dict lappend base_pins [get_name [lindex $clocks 0]] $pin
}
set core_clock [get_name [lindex [get_property [lindex $sram_pins 0] clocks] 0]]
set ::core_base [dict get $base_pins $core_clock]
set ::core_mean [late_mean $::core_base]

# SRAM OFFSET
# The earlier macros are trimmed to the latest one, and delay cells ahead of the branch root then
# centre all SRAM clock pins on the offset.
set sram_target [scheduled_offset $sram_pins]
set sram_leaves [leaf_groups $sram_pins]
raise_leaves $sram_leaves [tcl::mathfunc::max {*}[lmap leaf $sram_leaves {late_mean [lindex $leaf 0]}]] $trim_cells
delay_to $sram_target [list middle_offset $sram_pins] $trim_cells -load_pins [input_pin $branch_root] \
  -location [location_of $branch_root] -buffer_name sram_clock_delay -net_name sram_clock_delay

# ZONE TRACKER DELAY
# Leaves of a tracker tree that come early against the tree's median are trimmed, and delay cells on
# the tracker gate's output net, next to the gate, then centre its registers on the offset. Small
# buffers finish the chain where the smallest delay cell would pass the offset.
set trackers {}
foreach gate [get_cells -hierarchical */u_track_gate/u_cell] {
  set gate_net [[[sta::sta_to_db_inst $gate] getFirstOutput] getNet]
  set pins [clock_sinks $gate_net]
  set leaves [leaf_groups $pins]
  set leaf_means [lsort -real [lmap leaf $leaves {late_mean [lindex $leaf 0]}]]
  dict set trackers [get_full_name $gate] $pins
  raise_leaves $leaves [lindex $leaf_means [expr {[llength $leaf_means] / 2}]] $trim_cells
  delay_to [scheduled_offset $pins] [list middle_offset $pins] $trim_cells -load_pins [net_loads $gate_net] \
    -location [location_of $gate] -buffer_name track_clock_delay -net_name track_clock_delay
}

# BASE AFTER LEGALIZATION
# Legalizing the region and offset cells left the base registers 0.04 to 0.06 ns under the region
# target (r14), which no later step corrects, since the scheduled groups are only ever delayed: the
# trackers came out late and the SRAM pins short of their offset by about the same amount. After each
# legalization the regions are raised again to the base mean that puts the trackers' mean on its offset,
# or the SRAM pins' mean on theirs where that asks for more.
set tracker_pins [concat {*}[dict values $trackers]]
foreach pass {1 2} {
  detailed_placement
  estimate_parasitics -placement
  set base_target [expr {[late_mean $tracker_pins] - [scheduled_offset $tracker_pins]}]
  set base_target [tcl::mathfunc::max $base_target [expr {[late_mean $sram_pins] - $sram_target}]]
  puts [format "Base pass %d: mean %.3f ns, target %.3f ns" $pass [late_mean $::core_base] $base_target]
  dict for {root entry} $region_roots {
    lassign $entry load pins
    delay_to $base_target [list late_mean $pins] $trim_cells -load_pins $load -location [location_of [get_cells $root]] \
      -buffer_name region_delay -net_name region_delay
  }
}

# ONE MEAN INSERTION DELAY
# Every clock is delayed at its root to the mean of the latest tree. The cells sit next to the tree's
# first buffer, so that the port's own driver keeps the long net from the pin.
set means [dict map {clock pins} $base_pins { late_mean $pins }]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {clock pins} $base_pins {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set loads [net_loads [[$block findBTerm $port] getNet]]
  delay_to $target [list late_mean $pins] $trim_cells -load_pins $loads -location [location_of [[lindex $loads 0] instance]] \
    -buffer_name ${port}_root_delay -net_name ${port}_root_delay
}

detailed_placement
estimate_parasitics -placement
set ::core_mean [late_mean $::core_base]

# TREE SUMMARY
dict for {clock pins} $base_pins {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "Tree %-9s base registers %5d  mean %.3f  min %.3f  max %.3f ns" $clock [llength $pins] \
    [late_mean $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts [format "Tree SRAM clock pins %d  offset %.3f ns, scheduled %.3f" [llength $sram_pins] [offset_of $sram_pins] $sram_target]
dict for {gate pins} $trackers {
  puts [format "Tree %s registers %d  offset %.3f ns, scheduled %.3f" $gate [llength $pins] \
    [offset_of $pins] [scheduled_offset $pins]]
}

# CONSTRAINTS ON THE BUILT TREE
# The constraints are read again once the tree exists, so that port budgets count from the registers'
# mean clock arrival before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(NARWHAL_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "Worst slack at the %s corner after the tree: setup %.3f ns, hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
