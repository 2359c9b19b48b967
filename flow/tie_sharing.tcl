# TIE SHARING
# The floorplan step gives every constant pin a tie cell of its own. Once placement has spread the
# loads, pins of one constant that lie within the reach of each other share one tie, up to the Liberty
# fanout limit. SRAM pins share only with pins on the same side of the same macro, so that each macro
# edge keeps its own tie-offs. Ties that drive a port stay as they are.
set tie_fanout 8
set tie_reach 50
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tie_reach * $dbu)}]

# Tie cells are the masters with an output and no input.
set tie_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set directions [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {SIGNAL CLOCK} ? [$mterm getIoType] : [continue]}
    }]
    if {$directions eq "OUTPUT"} { lappend tie_cells [$master getName] }
  }
}

# Constant pins by tie cell and macro side
set pools {}
set pool_sides {}
set ties_before 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell ni $tie_cells} continue
  incr ties_before
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pool $cell
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set edges [$load getBBox]
      set sides [list west [expr {$x - [$edges xMin]}] east [expr {[$edges xMax] - $x}] \
        south [expr {$y - [$edges yMin]}] north [expr {[$edges yMax] - $y}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
      set pool "$cell [$load getName] $side"
      dict set pool_sides $pool [list $load $side]
    }
    dict lappend pools $pool [list [expr {$y / $reach}] $x $iterm $y $inst]
  }
}

# Hard placement blockages, the keep-outs along the SRAM pin edges among them
set keep_outs [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]} }]

# Moves a tie at x y on out from the given side of an SRAM until it clears the macro and the keep-outs.
proc clear_of_macro {x y tie macro side keep_outs} {
  set width [[$tie getMaster] getWidth]
  set height [[$tie getMaster] getHeight]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box [list [$macro getBBox] {*}$keep_outs] {
      if {$x >= [$box xMax] || $x + $width <= [$box xMin] || $y >= [$box yMax] || $y + $height <= [$box yMin]} continue
      switch $side {
        south { set y [expr {[$box yMin] - $height}] }
        north { set y [$box yMax] }
        west { set x [expr {[$box xMin] - $width}] }
        east { set x [$box xMax] }
      }
      set moved 1
    }
  }
  return [list $x $y]
}

# GROUPS
# Pins are taken in rows of the reach's height, west to east, and found through squares of the reach's
# size. Each pin still free opens a group with the free pins nearest to its tie spot within the reach:
# the pin itself, or for an SRAM pin the point just clear of the macro and its keep-outs. The tie then
# goes to the middle of the group's pins where that keeps every pin within the reach, and detailed
# placement legalizes it. The group keeps the first pin's tie, or a new one where that tie already
# serves a group.
set kept {}
set farthest 0
dict for {pool loads} $pools {
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set squares {}
  foreach load $loads {
    lassign $load row x iterm y
    dict lappend squares "[expr {$x / $reach}] $row" $load
  }
  set taken {}
  foreach seed $loads {
    lassign $seed row seed_x seed_iterm seed_y tie
    if {[dict exists $taken $seed_iterm]} continue
    set spot [list $seed_x $seed_y]
    if {[dict exists $pool_sides $pool]} {
      set spot [clear_of_macro $seed_x $seed_y $tie {*}[dict get $pool_sides $pool] $keep_outs]
    }
    lassign $spot spot_x spot_y
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$spot_x / $reach + $dx}] [expr {$spot_y / $reach + $dy}]"
        if {![dict exists $squares $key]} continue
        foreach load [dict get $squares $key] {
          lassign $load load_row x iterm y
          set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
          if {$distance <= $reach && ![dict exists $taken $iterm]} { lappend near [list $distance {*}$load] }
        }
      }
    }
    set group [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 1}]]
    set middle [expr {([llength $group] - 1) / 2}]
    set tie_x [lindex [lsort -integer [lmap member $group {lindex $member 2}]] $middle]
    set tie_y [lindex [lsort -integer [lmap member $group {lindex $member 4}]] $middle]
    if {[dict exists $pool_sides $pool]} {
      lassign [clear_of_macro $tie_x $tie_y $tie {*}[dict get $pool_sides $pool] $keep_outs] tie_x tie_y
    }
    foreach member $group {
      lassign $member distance load_row x iterm y
      if {abs($x - $tie_x) + abs($y - $tie_y) > $reach} { lassign $spot tie_x tie_y }
    }
    if {[dict exists $kept $tie]} {
      set tie [odb::dbInst_create $block [$tie getMaster] "shared_tie_[dict size $kept]"]
      $tie setPlacementStatus PLACED
      # The net is not named like its cell, since a parasitic node such as shared_tie_68:16 of a net
      # that shares its name with an instance reads as a pin of that instance (r18).
      [$tie getFirstOutput] connect [odb::dbNet_create $block "shared_tie_net_[dict size $kept]"]
    }
    dict set kept $tie 1
    $tie setLocation $tie_x $tie_y
    set tie_net [[$tie getFirstOutput] getNet]
    foreach member $group {
      lassign $member distance load_row x iterm y member_tie
      dict set taken $iterm 1
      set farthest [expr {max($farthest, abs($x - $tie_x) + abs($y - $tie_y))}]
      if {$member_tie eq $tie} continue
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $tie_net
      if {[llength [$old_net getITerms]] == 1 && ![dict exists $kept $member_tie]} {
        odb::dbInst_destroy $member_tie
        odb::dbNet_destroy $old_net
      }
    }
  }
}
set ties_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_cells} { incr ties_after }
}
utl::report [format "Tie sharing: %d tie cells before, %d after, no pin farther than %.1f um from its tie" \
  $ties_before $ties_after [expr {double($farthest) / $dbu}]]
