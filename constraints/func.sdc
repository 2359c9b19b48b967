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
# Functional mode holds the scan enable low, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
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
# The chains carry data only in shift, where scan_in and scan_out are timed against the test clock.
set_false_path -from [get_ports scan_in*]
# The chains carry data only in shift, where scan_in and scan_out are timed against the test clock.
set_false_path -to [get_ports scan_out*]

# CONVERTER CROSSINGS
# An endpoint of the capture clock reached from the launch clock through buffers alone is a synchronizer's
# first stage. Any other one reads the lane FIFO storage through the read pointer.
proc crossing_endpoints {launch capture} {
  set launch_cells {}
  foreach cell [all_registers -clock $launch -cells] {
    dict set launch_cells [get_full_name $cell] 1
  }
  set capture_pins {}
  foreach pin [all_registers -clock $capture -data_pins] {
    dict set capture_pins [get_full_name $pin] 1
  }
  set first {}
  set other {}
  foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $launch -output_pins]] {
    if {![dict exists $capture_pins [get_full_name $pin]]} continue
    set direct 1
    foreach cell [get_fanin -flat -only_cells -to $pin] {
      if {[dict exists $launch_cells [get_full_name $cell]] || $cell eq [get_cells -of_objects $pin]} continue
      set library_cell [get_property $cell liberty_cell]
      if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} { set direct 0 }
    }
    if {$direct} { lappend first $pin } else { lappend other $pin }
  }
  return [list $first $other]
}

lassign [crossing_endpoints clk_tdc clk_core] tdc_first_stages tdc_fifo_reads
set core_first_stages [lindex [crossing_endpoints clk_core clk_tdc] 0]

# Gray write pointers and drop counters enter clk_core through two-flop synchronizers. The bound keeps the
# skew between the bits of a Gray word well under one core period.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to $tdc_first_stages
# The synchronizer's first stage may go metastable, so a hold check there has no meaning.
set_false_path -hold -from [get_clocks clk_tdc] -to $tdc_first_stages

# The read side reads a FIFO word only after its write pointer has passed two synchronizer stages, so the
# word has been stable for more than one core period when it is sampled.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to $tdc_fifo_reads
# The storage word is held until the read pointer returns through two stages, so hold is met by design.
set_false_path -hold -from [get_clocks clk_tdc] -to $tdc_fifo_reads

# Gray read pointers enter clk_tdc through two-flop synchronizers, bounded as the write pointers are.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_first_stages
# The synchronizer's first stage may go metastable, so a hold check there has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to $core_first_stages
