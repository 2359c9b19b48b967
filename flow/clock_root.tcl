# Clock port behind a clock pin, cached by net
proc clock_root {iterm cache_name} {
  upvar $cache_name cache
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $cache $name]} { break }
    lappend visited $name
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set cache $name [$bterm getName] }
    }
    if {[dict exists $cache $name]} { break }

    # Clock gates and generated clocks are followed through CLK, tree buffers through their only input.
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} { break }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} { lappend inputs $candidate }
      }
      if {[llength $inputs] != 1} { break }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  if {$net eq "NULL" || ![dict exists $cache [$net getName]]} {
    utl::error FLW 911 "No clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  foreach name $visited { dict set cache $name [dict get $cache [$net getName]] }
  return [dict get $cache [$net getName]]
}
