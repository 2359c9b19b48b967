# GLOBAL ROUTING RESOURCES AFTER THE TREE
# Metal4 and Metal5 carry the traffic around the SRAM columns, and Metal5 alone carries it over them.
# With the placement's derate of 0.15 on both, global routing of r07 ended with 83 overflows, two thirds
# of them on the two layers at the corners of the east column's fine SRAMs, where the readout's
# multiplexers crowd the spine's edge. Routing derates them by 0.05 only.
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# POWER RECOVERY
# The flow's own recovery after the global route's repair stops on its report_power, which asks for a
# scene once two corners are loaded (STA-0103). The same repair runs here without that report.
proc recover_power_helper {} {
  if {$::env(RECOVER_POWER) == 0} return
  report_wns
  repair_timing -recover_power $::env(RECOVER_POWER) -verbose
  report_wns
  report_design_area
}
