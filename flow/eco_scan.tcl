# Each new flop goes into a chain just ahead of a nearby flop on the same clock, and takes over that
# flop's scan input, so the chain keeps its order, its lockup latches and its ends. The shortest chains
# that hold flops of the same clock are filled first.
# The scan flop ahead of a scan input, through buffers, delay cells and lockup latches, or the name
# of the net at the chain's port
proc scan_driver {net} {
  for {set step 0} {$step < 20} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list port [$net getName]] }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} { return [list flop $inst] }
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      set input [$inst findITerm D]
    } else {
      set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { error "ECO scan: chain broken at [$inst getName]" }
    set net [$input getNet]
  }
  error "ECO scan: no chain start within 20 cells of [$net getName]"
}

set chain_of [dict create]
proc chain_index {inst} {
  set path {}
  set chain ""
  while {$inst ne ""} {
    set name [$inst getName]
    if {[dict exists $::chain_of $name]} { set chain [dict get $::chain_of $name]; break }
    lappend path $name
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} { error "ECO scan: [$inst getName] has no scan input" }
    lassign [scan_driver $net] kind previous
    if {$kind eq "port"} {
      set chain $previous
      break
    }
    set inst $previous
  }
  foreach name $path { dict set ::chain_of $name $chain }
  return $chain
}

foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} { chain_index $inst }
}
set chains [lsort -unique [dict values $chain_of]]
puts "ECO scan: [llength $chains] chains, [dict size $chain_of] scan flops"
if {[llength $chains] != 8} { error "ECO scan: expected eight chains, found $chains" }

set added_to [dict create]
foreach chain $chains { dict set added_to $chain 0 }
foreach name [dict keys $chain_of] { dict incr added_to [dict get $chain_of $name] }
foreach entry $clock_loads {
  lassign $entry iterm peers
  set flop [$iterm getInst]
  lassign [center $flop] x y
  set candidates {}
  foreach peer $peers {
    set next [existing_inst $peer]
    if {[$next findITerm SCD] eq "NULL" || [[$next findITerm SCD] getNet] eq "NULL"} continue
    lassign [center $next] nx ny
    lappend candidates [list [expr {abs($nx - $x) + abs($ny - $y)}] $next]
  }
  # The shortest chain that holds flops of this clock takes the flop, next to its nearest one.
  set least [tcl::mathfunc::min {*}[lmap candidate $candidates {
    set chain [chain_index [lindex $candidate 1]]
    dict get $added_to $chain
  }]]
  set best ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance next
    set chain [chain_index $next]
    set count [dict get $added_to $chain]
    if {$count == $least} {
      set best [list [list $count $distance] $next $chain]
      break
    }
  }
  if {$best eq ""} { error "ECO scan: no chain position for [$flop getName]" }
  lassign $best key next chain
  set scan_in [$next findITerm SCD]
  set upstream [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SCD] connect $upstream
  $scan_in connect [[$flop findITerm Q] getNet]

  # Scan enable from the nearest enable net with room under the fanout limit
  set enable ""
  set enable_distance 1e18
  foreach peer $peers {
    set net [[[existing_inst $peer] findITerm SCE] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= 8} continue
    lassign [center [[$net getFirstOutput] getInst]] ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$distance < $enable_distance} { lassign [list $net $distance] enable enable_distance }
  }
  if {$enable eq ""} { error "ECO scan: no scan enable net with room for [$flop getName]" }
  [$flop findITerm SCE] connect $enable
  dict incr added_to $chain
  dict set chain_of [$flop getName] $chain
  puts [format "ECO scan: %s ahead of %s in the chain from %s, %.0f um apart" [$flop getName] [$next getName] \
    $chain [expr {[lindex $key 1] / 1000.0}]]
}
dict for {chain count} $added_to {
  puts "ECO scan: chain from $chain holds $count flops"
}
