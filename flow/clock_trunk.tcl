# CLOCK TRUNK
# clk_core's free-running registers are split by region: each bank channel, the spine's north and south
# halves, and the west and east strips. Each region's registers hang on a tap buffer, and the tree
# builder then builds one tree per tap and per clock gate, so that no tree net spans two regions. Left
# to cluster the whole die, the tree builder ran nets from one channel of a column to the other across
# the fine SRAMs, where no layer runs north-south (Metal5, the only one over them, runs east-west), and
# its branch buffers, pushed off the SRAMs, lined up along the spine's edges: the west column's leaves
# came 0.55 ns late (r07). A trunk of three buffers in the spine feeds the taps and the bank clock gates.
source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [bank_channels]
set die [$block getDieArea]
set clock_net [[$block findBTerm clk_core] getNet]

# Column edges and the spine between them
set west_column {}
set east_column {}
dict for {bank channel} $channels {
  if {[dict get $channel west]} { lappend west_column [dict get $channel left] [dict get $channel right] }
  if {![dict get $channel west]} { lappend east_column [dict get $channel left] [dict get $channel right] }
}
set west_left [tcl::mathfunc::min {*}$west_column]
set west_right [tcl::mathfunc::max {*}$west_column]
set east_left [tcl::mathfunc::min {*}$east_column]
set east_right [tcl::mathfunc::max {*}$east_column]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_centre [expr {($west_right + $east_left) / 2}]

proc region_of {channels inst west_left east_right} {
  lassign [$inst getLocation] x y
  dict for {bank channel} $channels {
    if {$x >= [dict get $channel left] && $x <= [dict get $channel right] && \
        $y >= [dict get $channel bottom] && $y <= [dict get $channel top]} { return $bank }
  }
  if {$x < $west_left} { return west_strip }
  if {$x > $east_right} { return east_strip }
  set middle [expr {([[[ord::get_db_block] getDieArea] yMin] + [[[ord::get_db_block] getDieArea] yMax]) / 2}]
  return [expr {$y > $middle ? "spine_north" : "spine_south"}]
}

set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
  if {![get_property [sta::find_pin [$iterm getName]] is_register_clock]} continue
  dict lappend sinks [region_of $channels [$iterm getInst] $west_left $east_right] [sta::find_pin [$iterm getName]]
}

# TAPS
# A channel's tap sits in the spine beside the channel, just above the bank's clock gates. The spine is
# split at the die's mid-height, and its two halves and the strips get their taps at their registers'
# centroid. One spine tap at mid-height was legalized 216 um north and fed leaves 490 um down the
# crowded spine, 0.32 ns later than estimated (r07). Taps count as netlist cells, since the tree builder
# skips a net whose driver a repair inserted (CTS-0105).
set tap_places {}
dict for {region pins} $sinks {
  if {[dict exists $channels $region]} continue
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] u v
    set x [expr {$x + double($u) / [llength $pins]}]
    set y [expr {$y + double($v) / [llength $pins]}]
  }
  dict set tap_places $region [list $x $y]
}
dict for {bank channel} $channels {
  dict set tap_places $bank [list [dict get $channel spine_x] \
    [expr {([dict get $channel bottom] + [dict get $channel top]) / 2 + 15 * $dbu}]]
}
set ::clock_taps {}
dict for {region pins} $sinks {
  lassign [dict get $tap_places $region] x y
  set tap [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_tap_$region -net_name clock_tap_$region]
  [sta::sta_to_db_inst $tap] setSourceType NETLIST
  lappend ::clock_taps [get_full_name $tap]
  utl::report [format "Clock tap %s: %d registers" $region [llength $pins]]
}

# TRUNK
# One buffer each for the north channels, the south channels and the middle of the die, all in the
# spine's centre line, fed from one root buffer at mid-height.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
set trunk_loads {}
set trunk_heights {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set branch [expr {$y > $middle_y + 150 * $dbu ? "north" : $y < $middle_y - 150 * $dbu ? "south" : "middle"}]
  dict lappend trunk_loads $branch [sta::find_pin [$iterm getName]]
  dict lappend trunk_heights $branch $y
}
set trunk {}
dict for {branch pins} $trunk_loads {
  set heights [dict get $trunk_heights $branch]
  set y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
  lappend trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
    -location [list [expr {double($spine_centre) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_trunk_$branch -net_name clock_trunk_$branch]
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap buffer $trunk {get_pins -of_objects $buffer -filter "direction == input"}] \
  -location [list [expr {double($spine_centre) / $dbu}] [expr {double($middle_y) / $dbu + 20}]] \
  -buffer_name clock_trunk_root -net_name clock_trunk_root

# TREE NETS
# The tree builder builds only the listed nets: the taps, the gated nets and the other two clocks. The
# names go to it as one plain string, since a list would brace the escaped names of generated blocks
# and the builder would then find no net by them (CTS-0056).
set tree_nets [lmap tap $::clock_taps { [[[sta::sta_to_db_inst [get_cells $tap]] getFirstOutput] getNet] getName }]
foreach gate $gates { lappend tree_nets [[[$gate getFirstOutput] getNet] getName] }
foreach port {clk_cfg clk_tdc} { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -clk_nets [join $tree_nets]]
utl::report "Clock tree nets: [join $tree_nets {, }]"
