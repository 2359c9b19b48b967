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

# The kit's cell library at each corner, as the flow and sign-off read them
set kit_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc corner_library {pattern} {
  set files [glob -nocomplain $pattern]
  if {[llength $files] != 1} {
    puts "ERROR: [llength $files] Liberty files match $pattern"
    exit 1
  }
  return [lindex $files 0]
}

# LAYOUT AT ONE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
if {[info exists ::env(LIBERTY_CHECK_ODB)]} {
  read_db $::env(LIBERTY_CHECK_ODB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [glob $srams/lef/RM_IHPSG13_2P_*.lef] { read_lef $lef }
  read_verilog $::env(LIBERTY_CHECK_NETLIST)
  link_design narwhal_hst
}
read_liberty [corner_library $platform/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty [corner_library $srams/lib/[$master getName]_${corner}_*.lib]
    }
  }
}

# The constraints are read as sign-off reads them, with the scan enable held.
unset -nocomplain ::env(NARWHAL_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_CHECK_SDC)
read_spef $::env(LIBERTY_CHECK_SPEF)
set_propagated_clock [all_clocks]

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
# Counted from the clock port, as the view counts it: the data delay from the input pin plus the
# flop's setup time, less the capture clock's delay from the clock pin. Clock uncertainty is left out.
foreach {name clock_port} $::env(LIBERTY_CHECK_INPUTS) {
  set port [get_ports $name]
  set clock [clock_of_port $clock_port]
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay max -${edge}_from $port -to $clock -group_path_count 1]
    if {![llength $ends]} {
      puts "ERROR: no setup path from $name to $clock_port"
      exit 1
    }
    set end [lindex $ends 0]
    set data [$end path]
    set capture [$end target_clk_path]
    set data_delay [expr {[$data arrival] - [[$data start_path] arrival]}]
    set clock_delay [expr {[$capture arrival] - [[$capture start_path] arrival]}]
    set setup [sta::time_sta_ui [expr {$data_delay + [$end margin] - $clock_delay}]]
    set clock_pin [[$capture start_path] pin]
    puts $figures [join [list setup $name $clock_port $edge [format %.4f $setup] \
      [format %.4f [slew [[$data start_path] pin] $edge]] [format %.4f [slew $clock_pin rise]] ""] ,]
  }
}

# CLOCK TO OUTPUT
# From the clock pin to the output pin, through the tree, the flop and the logic.
foreach {name clock_port} $::env(LIBERTY_CHECK_OUTPUTS) {
  set port [get_ports $name]
  set clock [clock_of_port $clock_port]
  set clock_pin [sta::find_pin $clock_port]
  set clock_arrival [get_property $clock_pin arrival_max_rise]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port [sta::find_rise_fall rise] max]]
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay max -from $clock -${edge}_to $port -group_path_count 1]
    if {![llength $ends]} {
      puts "ERROR: no path from $clock_port to $name"
      exit 1
    }
    set end [lindex $ends 0]
    set delay [sta::time_sta_ui [expr {[[$end path] arrival] - $clock_arrival}]]
    puts $figures [join [list clock_to_output $name $clock_port $edge [format %.4f $delay] "" \
      [format %.4f [slew $clock_pin rise]] [format %.5f $load]] ,]
  }
}
close $figures
puts "Wrote $::env(LIBERTY_CHECK_FIGURES)"
