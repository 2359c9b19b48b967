source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_base.odb 5_3_base.sdc
source $::env(FASTROUTE_TCL)

# CONSTRAINTS AND PARASITICS
# The constraints are read again on the routed tree, as sign-off reads them, and every net takes the
# parasitics that sign-off extracted from the same layout at each corner.
set ::clock_tree_built 1
read_sdc $::env(NARWHAL_SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}

proc report_worst {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s, %s corner: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_worst "before repair"

# SNAPSHOT
# Each signal net's pins and each cell's master and place, to find the nets whose wires must go.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# WIRES OF TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets changed or new"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
