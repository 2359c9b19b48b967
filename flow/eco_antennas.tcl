source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

# ANTENNAS
# The rerouted nets of the ECO can break the antenna rule again, and each repair reroutes. Fill goes
# first, since the diodes need room.
if {[check_antennas]} {
  remove_fillers
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_antenna_drc.rpt -verbose 1]
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_final.log
  if {![design_is_routed]} {
    error "Antenna repair left unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
