# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_cfg -period 16.666 -waveform {0 8.333} [get_ports clk_cfg]
create_clock -name clk_tdc -period 10.0 [get_ports clk_tdc]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.3 [get_clocks clk_tdc]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg clk_tdc}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROL
# The flow sets NARWHAL_SCAN_FREE and leaves the scan enable free, so that hold repair also sees the
# shift paths from flop to flop. Sign-off reads this file without it.
if {![info exists ::env(NARWHAL_SCAN_FREE)]} {
  # Functional mode holds the scan enable low, so every scan flop captures its functional input.
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode holds test mode low, so the reset synchronizers drive their domains and the SRAMs are enabled.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# West and east neighbours abut the block: a buf_4 driver and 10 fF (one input pin and a short wire).
# North signals come from across the die: a buf_8 driver and 60 fF (wire to the first repeater and its input).
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg clk_tdc}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {rst_core_n rst_cfg_n rst_tdc_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports tdc_*]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports dsp_* -filter "direction == input"]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports seq_*]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports cfg_* -filter "direction == input"]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_* -filter "direction == input"]
set_load 0.010 [get_ports dsp_* -filter "direction == output"]
set_load 0.060 [get_ports cfg_* -filter "direction == output"]
set_load 0.010 [get_ports scan_out*]

# ON-CHIP VARIATION
# The SRAMs have slow and fast views, so they take the same 5% as the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CONVERTER LANES
source /opt/signoff/sdc.tcl

set tdc_reference [at_mean_arrival clk_tdc]
set_input_delay {*}$tdc_reference -max 4.5 [get_ports tdc_*]
set_input_delay {*}$tdc_reference -min 0.0 [get_ports tdc_*]

# FRAME CONTROL AND HISTOGRAM STREAM
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 4.2 [get_ports seq_*]
set_input_delay {*}$core_reference -min 0.0 [get_ports seq_*]
set_input_delay {*}$core_reference -max 3.3 [get_ports dsp_* -filter "direction == input"]
set_input_delay {*}$core_reference -min 0.0 [get_ports dsp_* -filter "direction == input"]
set_output_delay {*}$core_reference -max 3.3 [get_ports dsp_* -filter "direction == output"]
set_output_delay {*}$core_reference -min 0.0 [get_ports dsp_* -filter "direction == output"]

# REGISTER INTERFACE
set cfg_reference [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_reference -max 9.2 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$cfg_reference -min 0.0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$cfg_reference -max 9.2 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$cfg_reference -min 0.0 [get_ports cfg_* -filter "direction == output"]

# RESETS
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_tdc_n}]
# Resets are asserted asynchronously and released through synchronizers in each domain. The bound keeps
# the assertion within a core cycle of every synchronizer.
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
# Release is synchronized, so the raw reset has no hold requirement at the synchronizer flops.
set_false_path -hold -from $reset_ports

# SCAN PORTS
# The chains carry data only in shift, but the ports keep a budget here too, since the last flop of
# each chain also drives its scan output.
set_input_delay {*}$core_reference -max 4.0 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]
if {[info exists ::env(NARWHAL_SCAN_FREE)]} {
  # The scan enable settles long before a shift edge, so the flow gives it no delay outside the block.
  set_input_delay {*}$core_reference 0.0 [get_ports scan_en]
  # The flow times the scan enable against clk_core, which has no fixed phase to clk_tdc. Its arrival
  # at clk_tdc flops is timed in the shift mode, against the one test clock.
  set_false_path -from [get_ports scan_en] -to [get_clocks clk_tdc]
}

# CONVERTER CROSSINGS
# Shared with the shift mode, where the same paths cross between the three test clocks.
# The flow reads a copy of this file from its results folder, so it names the constraints folder.
if {[info exists ::env(NARWHAL_CONSTRAINTS)]} {
  source [file join $::env(NARWHAL_CONSTRAINTS) crossings.sdc]
} else {
  source [file join [file dirname [info script]] crossings.sdc]
}

# SCAN INPUTS BEHIND LOCKUP LATCHES
# With the scan enable low no flop captures its scan input, but the timer still times the scan path from
# a lockup latch of one clock to the next flop of the other, between clocks that have no phase relation
# here. Those paths keep the crossing bound in this mode and their hold check in the shift mode. Before
# the chains are stitched there are none, and an empty list would widen the exception to every path.
set tdc_to_core_scan [crossing_endpoints clk_tdc clk_core SCD]
if {[llength $tdc_to_core_scan]} {
  # A bound under one core period, as for the functional crossings.
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to $tdc_to_core_scan
  # A scan input is never captured in this mode, so it has no hold requirement here.
  set_false_path -hold -from [get_clocks clk_tdc] -to $tdc_to_core_scan
}
set core_to_tdc_scan [crossing_endpoints clk_core clk_tdc SCD]
if {[llength $core_to_tdc_scan]} {
  # A bound under one core period, as for the functional crossings.
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_tdc_scan
  # A scan input is never captured in this mode, so it has no hold requirement here.
  set_false_path -hold -from [get_clocks clk_core] -to $core_to_tdc_scan
}
