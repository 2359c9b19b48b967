# INPUTS
# HANDOFF_CHECK_STEP is handoff (plain sta, the hand-off SDC), project (openroad, the project's SDC with
# the sign-off installation's at_mean_arrival) or compare (tclsh, the two budget lists).
foreach name {HANDOFF_CHECK_STEP HANDOFF_BUDGETS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  run  $name is not set"
    exit 1
  }
}
set step $::env(HANDOFF_CHECK_STEP)

# WRITTEN CONSTRAINTS
# The timer's own write_sdc, read back in a safe interpreter that keeps the port delays and the ports
# that a set_max_delay starts from. Each budget is one line per port, clock edge, data edge and min or
# max, with its delay, reference pin and latency flags. Names lose their escapes, since openroad and sta
# escape flat names differently.
proc written_constraints {sdc_file} {
  set parser [interp create -safe]
  $parser eval {
    set budgets {}
    set bounded {}
    set ports {}
    proc unknown {args} {}
    proc get_clocks {args} { lindex $args end }
    proc get_pins {args} { lindex $args end }
    proc get_ports {args} {
      foreach port [lindex $args end] { dict set ::ports $port 1 }
      lindex $args end
    }
    proc budget {kind args} {
      set clock ""
      set clock_edge rise
      set reference ""
      set flags {}
      set edges {rise fall}
      set sides {min max}
      set words [lrange $args 1 end-1]
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
          -clock { set clock [lindex $words [incr i]] }
          -reference_pin { set reference [lindex $words [incr i]] }
          -clock_fall { set clock_edge fall }
          -rise - -fall { set edges [string range $word 1 end] }
          -min - -max { set sides [string range $word 1 end] }
          -add_delay {}
          -source_latency_included - -network_latency_included { lappend flags [string range $word 1 end] }
          default { error "unknown option $word" }
        }
      }
      foreach port [lindex $args end] {
        foreach edge $edges {
          foreach side $sides {
            lappend ::budgets [list $kind $port $clock $clock_edge $edge $side [format %.6f [lindex $args 0]] $reference [lsort $flags]]
          }
        }
      }
    }
    proc set_input_delay {args} { budget input_delay {*}$args }
    proc set_output_delay {args} { budget output_delay {*}$args }
    proc set_max_delay {args} {
      set from [lsearch -exact $args -from]
      if {$from >= 0} {
        foreach object [concat {*}[lindex $args $from+1]] { if {[dict exists $::ports $object]} { lappend ::bounded $object } }
      }
    }
  }
  set stream [open $sdc_file]
  $parser eval [read $stream]
  close $stream
  set budgets [lsort -unique [lmap line [$parser eval { set budgets }] { string map {\\ {}} $line }]]
  set bounded [lsort -unique [string map {\\ {}} [$parser eval { set bounded }]]]
  interp delete $parser
  list $budgets $bounded
}

proc write_budgets {} {
  set sdc_file $::env(HANDOFF_BUDGETS).sdc
  write_sdc -no_timestamp -digits 6 $sdc_file
  lassign [written_constraints $sdc_file] lines ::bounded_ports
  set stream [open $::env(HANDOFF_BUDGETS) w]
  foreach line $lines { puts $stream $line }
  close $stream
  puts "Wrote [llength $lines] port budgets to $::env(HANDOFF_BUDGETS)"
}

# COMPARISON
if {$step eq "compare"} {
  set failures 0
  foreach side {handoff project} file [list $::env(HANDOFF_BUDGETS) $::env(PROJECT_BUDGETS)] {
    set budgets($side) {}
    if {[catch {open $file} stream]} {
      puts "FAIL  budget  no $side budget list: $stream"
      exit 1
    }
    while {[gets $stream line] >= 0} {
      dict lappend budgets($side) [lrange $line 0 5] [lrange $line 6 end]
    }
    close $stream
    if {![dict size $budgets($side)]} {
      puts "FAIL  budget  the $side budget list $file is empty"
      exit 1
    }
  }
  foreach key [lsort -unique [concat [dict keys $budgets(handoff)] [dict keys $budgets(project)]]] {
    foreach side {handoff project} {
      set values($side) [expr {[dict exists $budgets($side) $key] ? [lsort [dict get $budgets($side) $key]] : "none"}]
    }
    if {$values(handoff) ne $values(project)} {
      puts "FAIL  budget  [join $key { }]: hand-off [join $values(handoff) {; }], project [join $values(project) {; }]"
      incr failures
    }
  }
  puts "Compared [dict size $budgets(handoff)] hand-off and [dict size $budgets(project)] project port budgets, $failures differ"
  exit [expr {$failures > 0}]
}

foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_CORNER HANDOFF_SDC} {
  if {![info exists ::env($name)]} {
    puts "FAIL  run  $name is not set"
    exit 1
  }
  if {$name ne "HANDOFF_CORNER" && ![file isfile $::env($name)]} {
    puts "FAIL  run  $name names no file ($::env($name))"
    exit 1
  }
}
set corner $::env(HANDOFF_CORNER)

# DESIGN AT ONE CORNER
# The hand-off SDC is read in plain sta, with the Liberty files of the SRAMs that the netlist uses.
# The project's SDC is read in openroad, whose database lets at_mean_arrival leave the SRAMs out of
# the mean as sign-off does. Give it the routed database as HANDOFF_ODB: the netlist leaves out the
# antenna diodes that the SPEF loads the clock nets with, and at_mean_arrival then chooses another
# clk_core register than sign-off.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
if {$step eq "handoff"} {
  set kit_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
  set stream [open $::env(HANDOFF_NETLIST)]
  set netlist [read $stream]
  close $stream
  foreach view [lsort [glob $sram/lib/*_${corner}_*.lib]] {
    regexp "^(.*)_${corner}_" [file tail $view] -> macro
    if {[regexp "\\m$macro\\s" $netlist]} { read_liberty $view }
  }
  unset netlist
  read_verilog $::env(HANDOFF_NETLIST)
  link_design narwhal_hst
} elseif {[info exists ::env(HANDOFF_ODB)]} {
  read_db $::env(HANDOFF_ODB)
  source [file join [file dirname [info script]] views_corner.tcl]
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [glob $sram/lef/RM_IHPSG13_*.lef] { read_lef $lef }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design narwhal_hst
  source [file join [file dirname [info script]] views_corner.tcl]
}

# PARASITICS
set stream [open $::env(HANDOFF_SPEF)]
set divider ""
while {[gets $stream line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $stream
if {$divider eq ""} {
  puts "FAIL  run  $::env(HANDOFF_SPEF) has no *DIVIDER line"
  exit 1
}
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# CONSTRAINTS
# The hand-off SDC propagates the clocks itself; the project's waits for the flow's flag.
unset -nocomplain ::env(NARWHAL_SCAN_FREE) ::env(NARWHAL_CONSTRAINTS)
if {$step eq "project"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock name
    set mean [mean_clock_arrival $clock]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1] $clock]
    puts [format "Reference %s %s at %.6f ns, mean %.6f ns" $clock $name [sta::time_sta_ui [lindex $arrival 1]] $mean]
  }
  write_budgets
  exit 0
}

# Every file that the hand-off SDC reads lies in its folder. read_sdc does not go through source, so
# both are wrapped.
set failures 0
set folder [file dirname [file normalize $::env(HANDOFF_SDC)]]
proc check_read {file} {
  set file [file normalize $file]
  if {[string first $::folder/ $file] != 0} {
    puts "FAIL  source  $file is outside $::folder"
    incr ::failures
  }
}
foreach command {source read_sdc} {
  rename $command checked_$command
  proc $command {args} "check_read \[lindex \$args end\]; uplevel 1 \[list checked_$command {*}\$args\]"
}
if {[catch {source $::env(HANDOFF_SDC)} message]} {
  puts "FAIL  sdc  $::env(HANDOFF_SDC): $message"
  incr failures
}
foreach command {source read_sdc} {
  rename $command {}
  rename checked_$command $command
}

# PORT BUDGETS
write_budgets

# UNCONSTRAINED
# The resets are asynchronous and have no input delay; a set_max_delay from the port bounds them
# instead. Such a port passes without an input delay, and so does an endpoint that only such ports
# reach, as the data input of a few reset-fed flops is in shift mode. Any other item fails.
proc bounded_fanin {name} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} { return {} }
  set starts [lmap start [get_fanin -to $pins -startpoints_only -flat] { get_full_name $start }]
  foreach start $starts {
    if {$start ni $::bounded_ports} { return {} }
  }
  return $starts
}

set report $::env(HANDOFF_BUDGETS).setup
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks > $report]
set stream [open $report]
set heading ""
set items 0
while {[gets $stream line] >= 0} {
  if {[regexp {^  (\S.*)$} $line -> item] && $heading ne ""} {
    incr items
    if {[string match "*missing set_input_delay*" $heading] && $item in $bounded_ports} {
      puts "Bounded  input $item has no input delay, but a set_max_delay starts from it"
    } elseif {[string match "*unconstrained endpoint*" $heading] && [llength [set starts [bounded_fanin $item]]]} {
      puts "Bounded  endpoint $item is reached only from [join $starts {, }], which a set_max_delay starts from"
    } else {
      puts "FAIL  unconstrained  $heading: $item"
      incr failures
    }
  } elseif {[regexp {^\S} $line]} {
    set heading [string trimright $line .]
  } elseif {$line ne ""} {
    puts "FAIL  unconstrained  unparsed check_setup line '$line'"
    incr failures
  }
}
close $stream
if {$clean != ($items == 0) || ($heading ne "" && $items == 0)} {
  puts "FAIL  unconstrained  check_setup returned [expr {$clean ? "clean" : "not clean"}] with $items items in $report"
  incr failures
}

puts "Hand-off SDC read with $failures failures"
exit [expr {$failures > 0}]
