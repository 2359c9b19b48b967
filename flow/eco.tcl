source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_base.odb 5_3_base.sdc
source $::env(FASTROUTE_TCL)

# WIRE ESTIMATES
# Nets that the ECO adds or changes are timed on estimates until they are routed: load_design has read
# the values fitted to sign-off's slow extraction (LAYER_PARASITICS_FILE), which replaced the factor of
# 1.4 on the platform's signal capacitance that the ECO took on r08.

# PARASITICS AND CONSTRAINTS
# Every net takes the parasitics that sign-off extracted from the same layout at each corner. The
# constraints are read after them, because the port budgets take as reference the register clock pin
# nearest the mean arrival at the time they are read. Read on estimates, a different pin was chosen
# than sign-off's, and the ECO met output hold at dsp_data that sign-off then read 8 ps short (r06).
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(NARWHAL_SDC)
set_propagated_clock [all_clocks]

proc report_worst {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s, %s corner: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_worst "before repair"

# SNAPSHOT
# Each signal net's pins and each cell's master and place, to find the nets whose wires must go.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

# CLOCK SCHEDULE ON THE ROUTED TREE
# The tree step sets its delays by estimated wires, in steps of a whole trim cell, and the routed tree
# drifts from them by up to 0.2 ns (r07, r08). Here three kinds of group are set again by the routed
# parasitics, each by the masters of delay cells that the tree step placed: the regions that hold port
# registers (the cells ahead of each tap), the SRAM branch (ahead of its root, then each macro's leaf
# buffer) and the tracker trees (between each tracker gate and its tree).
set schedule_file [file join [file dirname [info script]] skew_schedule.csv]
set scheduled {}
set stream [open $schedule_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^(#|pin,|\s*$)} $line]} continue
  lassign [split $line ,] pin clock offset
  dict set scheduled $pin $offset
}
close $stream
source [file join [file dirname [info script]] clock_sinks.tcl]

set base_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[get_name [lindex $clocks 0]] ne "clk_core"} continue
  set name [get_full_name $pin]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend sram_pins $pin
  } elseif {![dict exists $scheduled $name] && ![string match scan_lockup_* $name]} {
    lappend base_pins $pin
  }
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
proc group_error {pins} {
  set offset 0.0
  if {[dict exists $::scheduled [get_full_name [lindex $pins 0]]]} {
    set offset [dict get $::scheduled [get_full_name [lindex $pins 0]]]
  }
  return [expr {[mean_arrival $pins] - [base_mean] - $offset}]
}
proc base_mean {} {
  if {[info exists ::fixed_base]} { return $::fixed_base }
  return [mean_arrival $::base_pins]
}
proc worst_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}
proc input_iterm {inst} {
  return [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
}

# Delay cells that a name pattern marks, walking from a net towards the loads or from a cell towards
# the clock port
proc chain_after {net pattern} {
  set cells {}
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return $cells }
    set inst [[lindex $loads 0] getInst]
    if {![string match $pattern [$inst getName]]} { return $cells }
    lappend cells [get_cells [$inst getName]]
    set net [[$inst getFirstOutput] getNet]
  }
}
proc chain_before {inst pattern} {
  set cells {}
  while 1 {
    set driver [[[input_iterm $inst] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} { return $cells }
    set inst [$driver getInst]
    lappend cells [get_cells [$inst getName]]
  }
}

# The tap whose tree a register hangs on, or nothing for the gated trees
proc tap_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 40} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    # The tree builder's buffers carry the tap's net name after their own prefix.
    if {[regexp {(^|/)clock_tap_} [$inst getName]] && ![string match clkbuf_* [$inst getName]]} { return $inst }
    set input [input_iterm $inst]
    if {$input eq "" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Port registers, as sign-off and the clock check count them
set port_pins {}
set inputs [get_ports -quiet {seq_* dsp_* scan_in*} -filter "direction == input"]
foreach pin [get_fanout -flat -endpoints_only -from $inputs] {
  if {[$pin is_top_level_port]} continue
  foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"] { dict set port_pins [get_full_name $clock_pin] $clock_pin }
}
foreach pin [get_fanin -flat -startpoints_only -to [get_ports -quiet {dsp_* scan_out*} -filter "direction == output"]] {
  if {[get_property $pin is_register_clock]} { dict set port_pins [get_full_name $pin] $pin }
}

# GROUPS
set groups {}
set regions {}
foreach pin [dict values $port_pins] {
  if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk_core"} continue
  set tap [tap_of $pin]
  if {$tap ne ""} { dict lappend regions [$tap getName] $pin }
}
dict for {tap pins} $regions {
  set chain [chain_before [[ord::get_db_block] findInst $tap] *region_delay*]
  if {[llength $chain]} { dict set groups region:$tap [dict create pins $pins chain $chain] }
}
set branch_root [[ord::get_db_block] findInst [get_full_name [get_cells sram_clock_root*]]]
dict set groups sram: [dict create pins $sram_pins chain [chain_before $branch_root *sram_clock_delay*]]
foreach gate [get_cells -hierarchical */u_track_gate/u_cell] {
  set gate_net [[[sta::sta_to_db_inst $gate] getFirstOutput] getNet]
  dict set groups tracker:[get_full_name $gate] [dict create pins [clock_sinks $gate_net] \
    chain [chain_after $gate_net track_clock_delay*]]
}
set leaves {}
foreach pin $sram_pins {
  dict lappend leaves [file dirname [file dirname [get_full_name $pin]]] $pin
}
dict for {sram pins} $leaves {
  dict set groups leaf:$sram [dict create pins $pins chain {}]
}
set leaf_buffers [dict map {sram pins} $leaves { get_cells $sram/sram_clock_leaf* }]

# Sizes are chosen with placement estimates, since swapping a master drops the extracted parasitics
# of its nets. Each group aims at the estimated error that leaves none with the routed wires, and the
# groups of one kind are tried at each master together, so that a handful of timing updates serve the
# choice. The extracted parasitics are read again afterwards, which swapped masters keep, since their
# pin names stay.
proc swap_master {cell master} {
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master]
}
proc group_errors {groups} {
  estimate_parasitics -placement
  return [dict map {name group} $groups { group_error [dict get $group pins] }]
}
set routed [dict map {name group} $groups { group_error [dict get $group pins] }]
set start [group_errors $groups]
set aims [dict map {name error} $start { expr {$error - [dict get $routed $name]} }]

# Each place in the chains in turn, all groups of a kind together
set delay_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 \
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc size_chains {groups aims masters} {
  set depth [tcl::mathfunc::max 0 {*}[lmap {name group} $groups { llength [dict get $group chain] }]]
  for {set place 0} {$place < $depth} {incr place} {
    set trials {}
    foreach master $masters {
      dict for {name group} $groups {
        set cell [lindex [dict get $group chain] $place]
        if {$cell ne ""} { swap_master $cell $master }
      }
      dict for {name error} [group_errors $groups] { dict lappend trials $name [list $master $error] }
    }
    dict for {name group} $groups {
      set cell [lindex [dict get $group chain] $place]
      if {$cell eq ""} continue
      set best [lindex [lsort -real -index 1 [lmap trial [dict get $trials $name] {
        list [lindex $trial 0] [expr {abs([lindex $trial 1] - [dict get $aims $name])}]
      }]] 0 0]
      swap_master $cell $best
    }
  }
}
# The regions are part of the base, and all of them change at each trial, so while they are sized the
# base mean stays at its value before sizing. Aligned to that value, the port registers keep their
# spread whatever the base mean does afterwards.
set fixed_base [mean_arrival $base_pins]
size_chains [dict filter $groups key region:*] $aims $delay_masters
unset fixed_base
foreach kind {sram tracker} {
  size_chains [dict filter $groups key $kind:*] $aims $delay_masters
}

# Each SRAM leaf buffer, for its own macro, within the clock pin slew limit
set leaf_groups [dict filter $groups key leaf:*]
set original [dict map {sram buffer} $leaf_buffers { get_property $buffer ref_name }]
set trials {}
foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
  dict for {sram buffer} $leaf_buffers { swap_master $buffer $size }
  set errors [group_errors $leaf_groups]
  dict for {sram pins} $leaves {
    if {[worst_slew $pins] <= 0.15} { dict lappend trials $sram [list $size [dict get $errors leaf:$sram]] }
  }
}
dict for {sram buffer} $leaf_buffers {
  set best [list [dict get $original $sram] 1e9]
  foreach trial [dict get $trials $sram] {
    lassign $trial size error
    if {abs($error - [dict get $aims leaf:$sram]) < [lindex $best 1]} {
      set best [list $size [expr {abs($error - [dict get $aims leaf:$sram])}]]
    }
  }
  swap_master $buffer [lindex $best 0]
}

set finish [group_errors $groups]
dict for {name group} $groups {
  puts [format "ECO clock group %s, %d pins: error %+.3f ns routed, %+.3f ns expected, delay cells %s" $name \
    [llength [dict get $group pins]] [dict get $routed $name] \
    [expr {[dict get $routed $name] + [dict get $finish $name] - [dict get $start $name]}] \
    [join [lmap cell [dict get $group chain] { get_property $cell ref_name }] {, }]]
}

# REPAIR
# A database written by an earlier round keeps no global routes, which the incremental router needs.
remove_fillers
if {![grt::have_routes]} {
  global_route -congestion_iterations 30
}
global_route -start_incremental

# Swapped masters and the incremental router leave nets whose estimates are pending, which repair
# refuses (EST-0104). Estimating clears them, and the extracted parasitics then replace the estimates.
estimate_parasitics -placement
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}
# SRAM INPUT SLEW
# The SRAM inputs allow 0.595 ns of slew at the slow corner, far below the cells' own limit, so a small
# gate that is driven slowly can meet its own limit and miss the pin's (r10: an o21ai_1 behind an inv_1
# with 0.22 pF on its output). repair_design only resizes or buffers the net at the pin, which cannot
# help there, so each such gate, or the cell that drives its slowest input when that input is already
# slower than the pin's limit, is made one size larger until the pin meets its limit with a margin.
proc sram_slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  set misses {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { dict set misses $name $limit }
  }
  return $misses
}
proc larger_master {inst} {
  if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} { return "" }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> other_family other_size]} continue
      if {$other_family ne $family || $other_size <= $size} continue
      if {$best eq "" || $other_size < [lindex $best 0]} { set best [list $other_size [$master getName]] }
    }
  }
  return [lindex $best 1]
}
set slew_margin 0.05
set slew_limits [sram_slew_misses]
for {set round 0} {$round < 4} {incr round} {
  set grown 0
  dict for {name limit} $slew_limits {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {$slew <= $limit - $slew_margin} continue
    set gate [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set slowest ""
    set slowest_slew 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set input_slew [get_property [get_pins [$gate getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$input_slew > $slowest_slew} { lassign [list $iterm $input_slew] slowest slowest_slew }
    }
    set target $gate
    if {$slowest ne "" && ($slowest_slew > $limit || [larger_master $gate] eq "")} {
      set target [[[$slowest getNet] getFirstOutput] getInst]
    }
    set master [larger_master $target]
    if {$master eq ""} {
      puts "ECO SRAM input slew: $name at [format %.3f $slew] ns, no larger size of [$target getName]"
      continue
    }
    puts [format "ECO SRAM input slew: %s at %.3f ns (limit %.4f), %s %s to %s" $name $slew $limit \
      [$target getName] [[$target getMaster] getName] $master]
    $target swapMaster [[ord::get_db] findMaster $master]
    incr grown
  }
  if {$grown == 0} break
  estimate_parasitics -placement
  foreach {corner spef} $::env(ECO_SPEF) {
    read_spef -corner $corner $spef
  }
}
dict for {name limit} $slew_limits {
  puts [format "ECO SRAM input slew: %s ends at %.3f ns, limit %.4f" $name [get_property [get_pins $name] slew_max] $limit]
}

# The parasitics are sign-off's own, so the margins need only cover the rerouted nets.
repair_design_helper
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
set hold_margin 0.08
repair_timing -hold -hold_margin $hold_margin -verbose

# HOLD ENDPOINTS LEFT BY REPAIR
# repair_timing backs out a hold buffer that slows its driver's edge by more than a fifth, and the nets
# it restores keep placement estimates, on which its last line reads them as met. On r10 it backed out
# all four of its buffers and left bank 3's coarse B_DIN[3] at +0.017 ns. With sign-off's parasitics
# read again, each endpoint still under the margin, with setup to spare, gets a delay cell in front.
estimate_parasitics -placement
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}
# The endpoints are listed first, since any later timing query or insertion leaves the paths stale.
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend short [get_property $path endpoint] [get_property $path slack]
}
set mended 0
foreach {pin hold} $short {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  if {[$pin is_top_level_port] || $setup < 1.0} {
    puts [format "ECO hold: %s at %.3f ns, setup %.3f ns, left as it is" $name $hold $setup]
    continue
  }
  # Cell and net names must differ, since sign-off's parasitics read a node of a net that is named like
  # an instance as a pin of that instance (r18: 10 nets partial with one name for both).
  insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $pin -buffer_name hold_mend -net_name hold_mend_net
  puts [format "ECO hold: %s at %.3f ns, setup %.3f ns, delay cell in front" $name $hold $setup]
  incr mended
}
puts "ECO hold: $mended endpoints mended"
detailed_placement
check_placement -verbose

# WIRES OF TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets changed or new"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
