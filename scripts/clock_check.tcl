set failures 0

proc verdict {passed item detail} {
  puts [format "%s  %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} { incr ::failures }
}

proc finish {} {
  puts [expr {$::failures ? "CLOCK CHECK FAILED ($::failures)" : "CLOCK CHECK PASSED"}]
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
# CLOCK_ODB names a database with the clock tree, and CLOCK_SPEF its extracted parasitics where there
# are any (placement parasitics are estimated otherwise). SKEW_SCHEDULE and CLOCK_SDC default to
# flow/skew_schedule.csv and constraints/func.sdc.
set schedule_file flow/skew_schedule.csv
if {[info exists ::env(SKEW_SCHEDULE)]} { set schedule_file $::env(SKEW_SCHEDULE) }
set sdc_file constraints/func.sdc
if {[info exists ::env(CLOCK_SDC)]} { set sdc_file $::env(CLOCK_SDC) }
set inputs [list CLOCK_ODB [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : ""}] \
  SKEW_SCHEDULE $schedule_file CLOCK_SDC $sdc_file]
if {[info exists ::env(CLOCK_SPEF)]} { lappend inputs CLOCK_SPEF $::env(CLOCK_SPEF) }
foreach {name file} $inputs {
  if {![file isfile $file]} {
    verdict 0 inputs "$name names no file ($file)"
    finish
  }
}

# LIMITS
set insertion_limit 2.7
set skew_limit 0.8
set port_limit 0.3
set offset_limit 0.150
set hold_area_limit 8.0

# DESIGN AT THE SLOW CORNER
read_db $::env(CLOCK_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
    }
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # CLOCK_ESTIMATE=global_routing takes the wires of a globally routed database instead. The wire
  # values are the flow's own (CLOCK_PARASITICS, default flow/parasitics.tcl).
  set parasitics flow/parasitics.tcl
  if {[info exists ::env(CLOCK_PARASITICS)]} { set parasitics $::env(CLOCK_PARASITICS) }
  if {![file isfile $parasitics]} {
    verdict 0 inputs "CLOCK_PARASITICS names no file ($parasitics)"
    finish
  }
  source $parasitics
  set estimate placement
  if {[info exists ::env(CLOCK_ESTIMATE)]} { set estimate $::env(CLOCK_ESTIMATE) }
  estimate_parasitics -$estimate
}

# SCHEDULE
set schedule {}
set stream [open $schedule_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^(#|pin,clock,|\s*$)} $line]} continue
  if {![regexp {^([^,]+),([^,]+),(-?[0-9.]+),([^,]*)$} $line -> pin clock offset reason]} {
    verdict 0 schedule "unreadable line: $line"
    finish
  }
  dict set schedule $pin [list $clock $offset $reason]
}
close $stream
if {![dict size $schedule]} {
  verdict 0 schedule "$schedule_file lists no clock pin"
}

# ARRIVALS
# Every register and SRAM clock pin, with its late arrival of the rising edge. Base registers carry no
# offset, and their mean is each clock's insertion delay from which offsets count.
set arrivals {}
set base {}
set blocks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals $clock [list $arrival $name]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend blocks $name
  } elseif {![dict exists $schedule $name]} {
    dict lappend base $clock $arrival
  }
}

if {![dict size $arrivals]} {
  verdict 0 clocks "no register clock pin has a propagated clock arrival"
  finish
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# INSERTION DELAY AND SKEW
dict for {clock entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] low low_pin
  lassign [lindex $entries end] high high_pin
  set average [mean [lmap entry $entries {lindex $entry 0}]]
  verdict [expr {$high <= $insertion_limit}] insertion [format "%s max %.3f mean %.3f min %.3f ns over %d pins, limit %.1f (%s)" \
    $clock $high $average $low [llength $entries] $insertion_limit $high_pin]
  verdict [expr {$high - $low <= $skew_limit}] skew [format "%s %.3f ns with offsets, limit %.1f (%s to %s)" \
    $clock [expr {$high - $low}] $skew_limit $low_pin $high_pin]
}
set means [dict map {clock values} $base { mean $values }]
set listing [join [lmap {clock value} $means { format "%s %.3f" $clock $value }] ", "]
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "INFO  %-10s %s, spread %.3f ns" means $listing $spread]

# PORT REGISTERS
set ports {}
foreach pin [get_fanout -flat -endpoints_only -from [get_ports {tdc_* seq_* dsp_* cfg_*} -filter "direction == input"]] {
  if {![$pin is_top_level_port]} { dict set ports [get_full_name [$pin instance]] 1 }
}
foreach pin [get_fanin -flat -startpoints_only -to [get_ports {dsp_* cfg_*} -filter "direction == output"]] {
  if {[get_property $pin is_register_clock]} { dict set ports [get_full_name [$pin instance]] 1 }
}
set port_arrivals {}
foreach name [dict keys $ports] {
  set inst [sta::find_instance $name]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst -filter "is_register_clock"] {
    dict lappend port_arrivals [get_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]
  }
}
if {![dict size $port_arrivals]} {
  verdict 0 ports "no register found on a port path"
}
dict for {clock values} $port_arrivals {
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  verdict [expr {$spread <= $port_limit}] ports [format "%s %d port registers within %.3f ns, limit %.1f" \
    $clock [llength $values] $spread $port_limit]
}

# SCHEDULED OFFSETS
foreach name $blocks {
  if {![dict exists $schedule $name]} { verdict 0 schedule "SRAM clock pin $name is missing from $schedule_file" }
}
set groups {}
dict for {name row} $schedule {
  lassign $row clock offset reason
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL" || ![dict exists $means $clock]} {
    verdict 0 schedule "$name on $clock is not a clock pin of this design"
    continue
  }
  set achieved [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
  dict lappend groups [list $clock $offset $reason] [list [expr {abs($achieved - $offset)}] $achieved $name]
}
# ACHIEVED_CSV, where set, receives the schedule with the offset that each pin achieved.
if {[info exists ::env(ACHIEVED_CSV)]} {
  set stream [open $::env(ACHIEVED_CSV) w]
  puts $stream "# Generated by scripts/clock_check.tcl from [file tail $::env(CLOCK_ODB)] at the slow corner."
  puts $stream "pin,clock,planned_offset_ns,achieved_offset_ns,reason"
  foreach name [lsort [dict keys $schedule]] {
    lassign [dict get $schedule $name] clock offset reason
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL" || ![dict exists $means $clock]} continue
    puts $stream [format "%s,%s,%s,%.3f,%s" $name $clock $offset \
      [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}] $reason]
  }
  close $stream
}
dict for {group entries} $groups {
  lassign $group clock offset reason
  lassign [lindex [lsort -real -index 0 $entries] end] worst worst_achieved worst_pin
  set achieved [mean [lmap entry $entries {lindex $entry 1}]]
  verdict [expr {$worst <= $offset_limit}] offsets \
    [format "%s %+.2f (%s) %d pins achieved %+.3f mean, worst deviation %.3f ns, limit %.3f (%s)" \
    $clock $offset $reason [llength $entries] $achieved $worst $offset_limit $worst_pin]
}

# HOLD BUFFERS AND UTILIZATION
# Hold repair names its buffers hold<N> inside the module of the pin it repairs, and the ECO's delay
# cells in front of the endpoints it leaves are hold_mend<N>.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold(_mend)?[0-9]+$} [lindex [split [$inst getName] /] end]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
}
set hold_percent [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_percent < $hold_area_limit}] hold \
  [format "%d hold buffers, %.0f um2 of %.0f um2 standard cells (%.2f%%), limit %.0f%%" \
  $hold_count $hold_area $cell_area $hold_percent $hold_area_limit]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "INFO  %-10s %.1f%% of the core (%.0f um2 standard cells, %.0f um2 macros, %.0f um2 core)" utilization \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

finish
