# Register and SRAM clock pins below a clock net, through buffers and the tree's delay cells.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    set output [[$iterm getInst] getFirstOutput]
    if {[get_property $pin is_register_clock]} {
      # A scan lockup latch shares the clock of the flop that launches into it and carries no offset.
      if {![string match scan_lockup_* [[$iterm getInst] getName]]} { lappend sinks $pin }
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    }
  }
  return $sinks
}
