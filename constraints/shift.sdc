# CLOCKS
# One 25 MHz tester clock reaches all three clock ports, so the three clocks are edge-aligned and timed together.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
create_clock -name clk_tdc -period 40.0 [get_ports clk_tdc]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_cfg clk_tdc}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg clk_tdc}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROL
# Shift mode holds the scan enable high, so every scan flop takes its scan input and clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high, so the reset ports reach the flops directly and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
# As in functional mode: buf_4 and 10 fF for the abutting edges and the test pins, buf_8 and 60 fF for north.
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
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN CHAINS
# The tester drives scan_in and samples scan_out 10 ns (a quarter of the test period) from the mean clock arrival.
source /opt/signoff/sdc.tcl

set test_reference [at_mean_arrival clk_core]
set_input_delay {*}$test_reference -max 10.0 [get_ports scan_in*]
set_input_delay {*}$test_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_reference -max 10.0 [get_ports scan_out*]
set_output_delay {*}$test_reference -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds the functional ports still during shift. The same 10 ns budget keeps every path from and to
# them constrained.
set data_inputs [get_ports {tdc_* seq_* dsp_* cfg_*} -filter "direction == input"]
set data_outputs [get_ports {dsp_* cfg_*} -filter "direction == output"]
set_input_delay {*}$test_reference -max 10.0 $data_inputs
set_input_delay {*}$test_reference -min 0.0 $data_inputs
set_output_delay {*}$test_reference -max 10.0 $data_outputs
set_output_delay {*}$test_reference -min 0.0 $data_outputs

# RESETS
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_tdc_n}]
# In test mode the reset ports bypass the synchronizers and reach every flop. The tester keeps them inactive
# while shifting, so the bound is half a test period.
set_max_delay 20.0 -ignore_clock_latency -from $reset_ports
# The tester changes the resets only between shift sequences, so they have no hold requirement.
set_false_path -hold -from $reset_ports

# CONVERTER CROSSINGS
# The functional inputs of the synchronizers and C0 registers keep the functional mode's bounds, though
# with the scan enable high their flops take the scan input. A scan input behind a lockup latch is not
# excepted, so every shift path between the test clocks keeps its hold check.
# The flow reads a copy of this file from its results folder, so it names the constraints folder.
if {[info exists ::env(NARWHAL_CONSTRAINTS)]} {
  source [file join $::env(NARWHAL_CONSTRAINTS) crossings.sdc]
} else {
  source [file join [file dirname [info script]] crossings.sdc]
}
