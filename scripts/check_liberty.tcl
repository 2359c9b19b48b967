# INPUTS
# Set by scripts/check_liberty.py: the layout as LIBERTY_CHECK_ODB or LIBERTY_CHECK_NETLIST, its
# parasitics, the constraints, the corner, the ports and the table of figures to write.
foreach name {LIBERTY_CHECK_SPEF LIBERTY_CHECK_SDC LIBERTY_CHECK_CORNER LIBERTY_CHECK_INPUTS
              LIBERTY_CHECK_OUTPUTS LIBERTY_CHECK_FIGURES} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set corner $::env(LIBERTY_CHECK_CORNER)

# LAYOUT AT ONE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(LIBERTY_CHECK_ODB)]} {
  read_db $::env(LIBERTY_CHECK_ODB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef] { read_lef $lef }
  read_verilog $::env(LIBERTY_CHECK_NETLIST)
  link_design narwhal_hst
}
source [file join [file dirname [info script]] views_corner.tcl]

# CONSTRAINTS
# Read as sign-off reads them, with the scan enable held, and as the view was written, without the
# clock ports' driving cells. write_timing_model leaves out derates and counts an input from a zero
# delay, so the derates go and the checked inputs get no budget.
source [file join [file dirname [info script]] views_sdc.tcl]
set checked_inputs [dict keys $::env(LIBERTY_CHECK_INPUTS)]
rename set_input_delay sdc_set_input_delay
proc set_input_delay {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $::checked_inputs} { lappend kept $port }
  }
  if {[llength $kept]} {
    sdc_set_input_delay {*}[lrange $args 0 end-1] $kept
  }
}

unset -nocomplain ::env(NARWHAL_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_CHECK_SDC)
read_spef $::env(LIBERTY_CHECK_SPEF)
set_propagated_clock [all_clocks]
unset_timing_derate

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} { return $clock }
    }
  }
  return ""
}

proc slew {pin edge} {
  return [sta::time_sta_ui [get_property $pin slew_max_$edge]]
}

set figures [open $::env(LIBERTY_CHECK_FIGURES) w]
puts $figures "kind,port,clock,edge,ns,port_slew_ns,clock_slew_ns,load_pf"

# INPUT SETUP
# As the view counts it: the data delay from the input, its driving cell included, plus the flop's
# setup time, less the capture clock's delay from the clock pin. Clock uncertainty is left out.
foreach {name clock_port} $::env(LIBERTY_CHECK_INPUTS) {
  set port [get_ports $name]
  set clock [clock_of_port $clock_port]
  sdc_set_input_delay 0.0 -clock $clock $port
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay max -${edge}_from $port -to $clock -group_path_count 1]
    if {![llength $ends]} {
      puts "ERROR: no setup path from $name to $clock_port"
      exit 1
    }
    set end [lindex $ends 0]
    set data [$end path]
    set capture [$end target_clk_path]
    set clock_delay [expr {[$capture arrival] - [[$capture start_path] arrival]}]
    set setup [sta::time_sta_ui [expr {[$data arrival] + [$end margin] - $clock_delay}]]
    set clock_pin [[$capture start_path] pin]
    puts $figures [join [list setup $name $clock_port $edge [format %.4f $setup] \
      [format %.4f [slew [[$data start_path] pin] $edge]] [format %.4f [slew $clock_pin rise]] ""] ,]
  }
}

# CLOCK TO OUTPUT
# From the clock pin, undriven and rising at time 0, to the output pin.
foreach {name clock_port} $::env(LIBERTY_CHECK_OUTPUTS) {
  set port [get_ports $name]
  set clock [clock_of_port $clock_port]
  set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay max -from $clock -${edge}_to $port -group_path_count 1]
    if {![llength $ends]} {
      puts "ERROR: no path from $clock_port to $name"
      exit 1
    }
    set delay [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
    puts $figures [join [list clock_to_output $name $clock_port $edge [format %.4f $delay] "" \
      [format %.4f [slew [sta::find_pin $clock_port] rise]] [format %.5f $load]] ,]
  }
}

# CLOCK INSERTION
# The earliest and latest arrival at the clock's register and SRAM clock pins.
foreach clock_port [lsort -unique [dict values [concat $::env(LIBERTY_CHECK_INPUTS) $::env(LIBERTY_CHECK_OUTPUTS)]]] {
  set clock [clock_of_port $clock_port]
  foreach edge {rise fall} {
    set early {}
    set late {}
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      lappend late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
    }
    foreach kind {insertion_min insertion_max} value [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] {
      puts $figures [join [list $kind $clock_port $clock_port $edge [format %.4f $value] "" "" ""] ,]
    }
  }
}
close $figures
puts "Wrote $::env(LIBERTY_CHECK_FIGURES)"
