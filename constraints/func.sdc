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
# A chain that ends on a clk_tdc flop meets the clk_core budget at its port only by chance of phase. In
# this mode the chains are idle, so that crossing carries no data and is not timed.
set_false_path -from [get_clocks clk_tdc] -to [get_ports scan_out*]
if {[info exists ::env(NARWHAL_SCAN_FREE)]} {
  # The scan enable settles long before a shift edge, so the flow gives it no delay outside the block.
  set_input_delay {*}$core_reference 0.0 [get_ports scan_en]
  # The flow times the scan enable and scan inputs against clk_core, which has no fixed phase to
  # clk_tdc. Their arrival at clk_tdc flops is timed in the shift mode, against the one test clock.
  set_false_path -from [get_ports {scan_en scan_in*}] -to [get_clocks clk_tdc]
}

# CONVERTER CROSSINGS
# Registers of the capture clock that sample registers of the launch clock.
proc crossing_endpoints {launch capture} {
  set capture_pins {}
  foreach pin [all_registers -clock $capture -data_pins] {
    dict set capture_pins [get_full_name $pin] 1
  }
  set endpoints {}
  foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $launch -output_pins]] {
    if {[dict exists $capture_pins [get_full_name $pin]]} { lappend endpoints $pin }
  }
  return $endpoints
}

set tdc_to_core [crossing_endpoints clk_tdc clk_core]
set core_to_tdc [crossing_endpoints clk_core clk_tdc]

# Paths from clk_tdc end at two-flop synchronizers (Gray write pointers, drop counts, the write-side flush)
# or at a lane's C0 register, which reads a FIFO entry only after its write pointer has passed a
# synchronizer. A bound under one core period keeps the bits of a Gray word within one sampling edge of
# each other and the entry settled before it is read.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to $tdc_to_core
# The first synchronizer stage may go metastable and a FIFO entry is held until its read, so these
# endpoints have no hold requirement.
set_false_path -hold -from [get_clocks clk_tdc] -to $tdc_to_core

# Paths from clk_core end at the two-flop synchronizers of the Gray read pointers, bounded as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_tdc
# The first synchronizer stage may go metastable, so it has no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_tdc
