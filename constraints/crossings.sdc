# Data pins of the capture clock's registers that sample registers of the launch clock, by the pin's
# name in the cell (D, or SCD behind a lockup latch). Every functional one belongs to a converter lane,
# so one found anywhere else stops the constraints.
proc crossing_endpoints {launch capture data_pin} {
  set capture_pins {}
  foreach pin [all_registers -clock $capture -data_pins] {
    if {[get_property $pin lib_pin_name] eq $data_pin} { dict set capture_pins [get_full_name $pin] 1 }
  }
  set endpoints {}
  foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $launch -output_pins]] {
    set name [get_full_name $pin]
    if {![dict exists $capture_pins $name]} continue
    if {$data_pin eq "D" && ![string match u_lane* $name]} {
      error "crossing from $launch to $capture reaches $name outside the lanes"
    }
    lappend endpoints $pin
  }
  return $endpoints
}

set tdc_to_core [crossing_endpoints clk_tdc clk_core D]
set core_to_tdc [crossing_endpoints clk_core clk_tdc D]
# An empty list would widen the exceptions below to every path from the launch clock.
if {![llength $tdc_to_core] || ![llength $core_to_tdc]} { error "a converter crossing has no endpoints" }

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
