set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] clock_root.tcl]

# Orders cells in horizontal strips, west to east and back, with a strip height that balances the
# length along the strips against the steps across them.
proc serpentine {insts} {
  if {[llength $insts] < 2} { return $insts }
  set points {}
  foreach inst $insts { lappend points [list $inst {*}[$inst getLocation]] }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set strip [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $points])))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {($y - [lindex $ys 0]) / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Splits the loads of an input port into groups of eight in placement order, each driven by a buffer
# placed on its middle member, level by level until a single buffer beside the port drives the rest.
proc buffer_tree {block port leaf_master trunk_master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set sinks [$net getITerms]
  set master $leaf_master
  set buffers 0
  for {set level 0} {$level == 0 || [llength $sinks] > 1} {incr level} {
    set pins [dict create]
    foreach sink $sinks { dict lappend pins [$sink getInst] $sink }
    set order [serpentine [dict keys $pins]]
    set sinks {}
    for {set first 0} {$first < [llength $order]} {incr first 8} {
      set group [lrange $order $first [expr {$first + 7}]]
      set name "${port}_${level}_[llength $sinks]"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set branch [odb::dbNet_create $block $name]
      foreach inst $group {
        foreach pin [dict get $pins $inst] {
          $pin disconnect
          $pin connect $branch
        }
      }
      $buffer setLocation {*}[[lindex $group [expr {[llength $group] / 2}]] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend sinks [$buffer findITerm A]
      incr buffers
    }
    set master $trunk_master
  }
  set box [$bterm getBBox]
  [[lindex $sinks 0] getInst] setLocation [$box xMin] [$box yMin]
  return $buffers
}

# SCAN FLOPS AND THEIR DOMAINS
set clock_cache [dict create]
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} { continue }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 912 "[$inst getName] already has its scan input connected."
  }
  if {![$inst isPlaced]} {
    utl::error FLW 916 "[$inst getName] is not placed, and chains are ordered by placement."
  }
  set domain [clock_root [$inst findITerm CLK] clock_cache]
  dict lappend domains $domain $inst
  dict set domain_of $inst $domain
}
set flop_count [dict size $domain_of]
set chain_count 8
if {$flop_count < $chain_count} {
  utl::error FLW 913 "Only $flop_count scan flops found."
}

# SYNCHRONIZER STAGES AND TRACKERS
# A first stage is always followed by its second stage, so that it never ends a chain or feeds a
# lockup latch. The zone trackers are clocked late, so each bank's trackers form one run that the
# chain enters once.
set second_stage [dict create]
set first_stage [dict create]
set tracker_bank [dict create]
set trackers [dict create]
dict for {inst domain} $domain_of {
  set name [$inst getName]
  if {[string match "*_sync/stage1*" $name] || [string match "u_rst_*/stage1*" $name]} {
    set q_net [[$inst findITerm Q] getNet]
    set partner "NULL"
    if {$q_net ne "NULL"} {
      foreach load [$q_net getITerms] {
        set other [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $domain_of $other]} { set partner $other }
      }
    }
    if {$partner eq "NULL"} {
      utl::warn FLW 914 "No second stage found for synchronizer stage $name."
    } else {
      dict set second_stage $inst $partner
      dict set first_stage $partner $inst
    }
  }
  if {[regexp {^(u_bank[0-9]+)/u_zone} $name -> bank]} {
    dict set tracker_bank $inst $bank
    dict lappend trackers $bank $inst
  }
}

# ORDER
# Each domain is ordered on its own, west to east and back, with each synchronizer pair and each bank's
# trackers kept together.
proc domain_order {insts first_stage_name second_stage_name tracker_bank_name trackers_name} {
  upvar $first_stage_name first_stage $second_stage_name second_stage
  upvar $tracker_bank_name tracker_bank $trackers_name trackers
  set order {}
  set ordered [dict create]
  foreach inst [serpentine $insts] {
    if {[dict exists $ordered $inst]} { continue }
    if {[dict exists $first_stage $inst]} { set inst [dict get $first_stage $inst] }
    if {[dict exists $tracker_bank $inst]} {
      set run [serpentine [dict get $trackers [dict get $tracker_bank $inst]]]
    } elseif {[dict exists $second_stage $inst]} {
      set run [list $inst [dict get $second_stage $inst]]
    } else {
      set run [list $inst]
    }
    foreach member $run {
      lappend order $member
      dict set ordered $member 1
    }
  }
  return $order
}

# Cuts a list into pieces of the given lengths. Where a cut falls between the two stages of a
# synchronizer, the nearest flop ahead of the pair that belongs to no pair moves behind it, to the head
# of the next piece, so that lengths stay exact and no piece ends on a first stage.
proc cut_pieces {order lengths second_stage_name} {
  upvar $second_stage_name second_stage
  set cut 0
  foreach length [lrange $lengths 0 end-1] {
    incr cut $length
    if {$cut > 0 && $cut < [llength $order] && [dict exists $second_stage [lindex $order $cut-1]]} {
      set j [expr {$cut - 2}]
      while {$j >= 0 && ([dict exists $second_stage [lindex $order $j]] ||
                         ($j > 0 && [dict exists $second_stage [lindex $order $j-1]]))} {
        incr j -1
      }
      if {$j < 0} { utl::error FLW 917 "No flop outside a synchronizer pair ahead of cut $cut." }
      set moved [lindex $order $j]
      set order [linsert [lreplace $order $j $j] $cut $moved]
    }
  }
  set pieces {}
  set start 0
  foreach length $lengths {
    lappend pieces [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $pieces
}

# Splits total into parts whose lengths differ by one at most
proc balanced {total parts} {
  set lengths {}
  for {set k 0} {$k < $parts} {incr k} { lappend lengths [expr {$total / $parts + ($k < $total % $parts)}] }
  return $lengths
}

# CHAINS
# Every chain starts and ends on clk_core flops, so that its ports are timed against clk_core alone in
# every mode. The flops of the other domains, in their own order, are cut into one piece a chain, and
# the chain's clk_core flops go before, between and after the piece's runs of one domain. A chain thus
# crosses only between clk_core and another clock, never from clk_cfg straight to clk_tdc, whose
# clocks have no fixed phase. Chain lengths differ by one flop at most.
set core_domain clk_core
if {![dict exists $domains $core_domain]} { utl::error FLW 918 "No $core_domain scan flops found." }
set core_order [domain_order [dict get $domains $core_domain] first_stage second_stage tracker_bank trackers]
set other_order {}
foreach domain [lsort -dictionary [dict keys $domains]] {
  if {$domain eq $core_domain} { continue }
  lappend other_order {*}[domain_order [dict get $domains $domain] first_stage second_stage tracker_bank trackers]
}
set chain_lengths [balanced $flop_count $chain_count]
set other_pieces [cut_pieces $other_order [balanced [llength $other_order] $chain_count] second_stage]

set core_lengths {}
set chain_runs {}
foreach total $chain_lengths piece $other_pieces {
  set runs {}
  set domain ""
  foreach inst $piece {
    if {[dict get $domain_of $inst] ne $domain} {
      set domain [dict get $domain_of $inst]
      lappend runs {}
    }
    lset runs end [concat [lindex $runs end] [list $inst]]
  }
  set core [expr {$total - [llength $piece]}]
  if {$core < [llength $runs] + 1} { utl::error FLW 919 "Too few $core_domain flops to separate the other domains." }
  lappend core_lengths {*}[balanced $core [expr {[llength $runs] + 1}]]
  lappend chain_runs $runs
}
set core_pieces [cut_pieces $core_order $core_lengths second_stage]

set chains {}
set index 0
foreach runs $chain_runs {
  set chain [lindex $core_pieces $index]
  incr index
  foreach run $runs {
    lappend chain {*}$run {*}[lindex $core_pieces $index]
    incr index
  }
  lappend chains $chain
}

# CHAIN ENDS
# The zone trackers are clocked late by the skew schedule, and a chain's end flops are port registers
# of scan_in and scan_out, which must sit near the mean clock arrival. Where a chain would start or end
# on a tracker, the nearest clk_core flop that is neither a tracker nor half of a synchronizer pair
# moves to that end.
set ends_moved 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  foreach side {first last} {
    set end [expr {$side eq "first" ? 0 : [llength $chain] - 1}]
    if {![dict exists $tracker_bank [lindex $chain $end]]} continue
    set order {}
    for {set index 0} {$index < [llength $chain]} {incr index} { lappend order $index }
    if {$side eq "last"} { set order [lreverse $order] }
    foreach index $order {
      set inst [lindex $chain $index]
      if {[dict get $domain_of $inst] ne $core_domain || [dict exists $tracker_bank $inst] ||
          [dict exists $first_stage $inst] || [dict exists $second_stage $inst]} continue
      set chain [lreplace $chain $index $index]
      set chain [expr {$side eq "first" ? [linsert $chain 0 $inst] : [concat $chain [list $inst]]}]
      incr ends_moved
      break
    }
  }
  lset chains $k $chain
}
utl::report "Scan chain ends moved off tracker registers: $ends_moved"

# TEST CONTROL
# The flow's constraints hold scan_en and scan_mode constant, so repair_design leaves their nets alone.
# Both get trees of buffers here, to keep every net within the Liberty fanout limit of eight.
set scan_en_net [[$block findBTerm scan_en] getNet]
dict for {inst domain} $domain_of {
  [$inst findITerm SCE] connect $scan_en_net
}
set leaf_master [$db findMaster sg13g2_buf_2]
set trunk_master [$db findMaster sg13g2_buf_4]
foreach port {scan_en scan_mode} {
  set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
  set buffers [buffer_tree $block $port $leaf_master $trunk_master]
  utl::report "Scan control $port: $loads loads, $buffers buffers"
}

# STITCHING
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_count 0
set report {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]

  # SCAN INPUT
  # Each scan port has a buffer beside the chain's end flop, which drives the long wire to the port.
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_in_net [$scan_in getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $scan_in_net
  }
  set buffer [odb::dbInst_create $block $leaf_master "scan_in_buffer_$k"]
  $buffer setLocation {*}[[lindex $chain 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $scan_in_net
  set net [odb::dbNet_create $block "scan_in_${k}_buffered"]
  [$buffer findITerm X] connect $net

  set previous "NULL"
  set position 0
  set crossings {}
  set entries 0
  set wire 0
  foreach inst $chain {
    lassign [$inst getLocation] x1 y1
    if {$previous ne "NULL"} {
      lassign [$previous getLocation] x0 y0
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[dict exists $tracker_bank $inst] && ![dict exists $tracker_bank $previous]} { incr entries }
    }

    # LOCKUP LATCH
    # The latch is transparent while the launching clock is low, so the capturing flop receives the
    # launching flop's old value for half a test period whatever the skew between the domains.
    if {$previous ne "NULL" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
      set name "scan_lockup_${k}_[llength $crossings]"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      foreach cell [list $latch $tie] {
        $cell setLocation $x0 $y0
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lappend crossings "[dict get $domain_of $previous] to [dict get $domain_of $inst]"
      incr latch_count
    }

    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_${k}_$position"]
      $q connect $net
    }
    set previous $inst
    incr position
  }

  # SCAN OUTPUT
  # The tie cell that held scan_out low goes.
  set scan_out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$scan_out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match "*tielo*" [[$driver getMaster] getName]]} {
      utl::error FLW 915 "scan_out\[$k\] is driven by [$driver getName], not by a tie cell."
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $leaf_master "scan_out_buffer_$k"]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $scan_out_net

  lappend report [format "Scan chain %d: %d flops, %.1f mm, %s, %d lockup latches, %d tracker runs entered from a flop%s" \
    $k [llength $chain] [expr {$wire / 1000.0 / [$block getDbUnitsPerMicron]}] \
    [join [lsort -unique [lmap inst $chain {dict get $domain_of $inst}]] " "] \
    [llength $crossings] $entries [expr {[llength $crossings] ? ", crossings [join $crossings {, }]" : ""}]]
}

# REPORT
dict for {domain insts} $domains {
  utl::report "Scan domain $domain: [llength $insts] flops"
}
foreach line $report { utl::report $line }
utl::report "Scan chains: $flop_count flops in $chain_count chains, $latch_count lockup latches"
