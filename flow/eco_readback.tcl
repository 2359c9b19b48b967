source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_base.odb 5_3_base.sdc
source $::env(FASTROUTE_TCL)

# PARASITICS AND CONSTRAINTS
# Existing nets keep sign-off's extraction of release 1.3's layout, and the nets that the gates touch
# are estimated until they are routed.
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(NARWHAL_SDC)
set_propagated_clock [all_clocks]

proc report_worst {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s, %s corner: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_worst "start"

set block [ord::get_db_block]
set db [ord::get_db]
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO readback: no instance $name in the start database" }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO readback: [$inst getName]/$pin has no net" }
  return $net
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers
if {![grt::have_routes]} {
  global_route -congestion_iterations 30
}
global_route -start_incremental

# GATES
# In every cycle in which the core reads the cfg domain in reset (cfg_run low), the waiting read-back
# is dropped, no answer is sent, and the read-back flag that is or becomes outstanding is made stale.
# Each gate sits on the data pin of its register and takes the register's old next state.
set pending [find_inst {u_readout/rb_pending$_DFFE_PN0P_}]
set stale [find_inst {u_readout/rb_stale$_DFFE_PN0P_}]
set ack [find_inst {u_readout/rb_ack$_DFF_PN0_}]
set outstanding [find_inst {u_readout/rb_outstanding$_DFFE_PN0P_}]
set cfg_run_flop [find_inst {u_cfg_regs/cfg_run$_DFF_P_}]
set outstanding_next [pin_net $outstanding D]

# cfg_run lies in the spine, about 1.1 mm from the read-back registers in the east strip. A buffer beside
# it drives the long wire, so the cfg side's own loads, among them the AXI ready outputs, see one pin more.
set new_insts {}
set cfg_run_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_rb_cfg_run_buffer]
set cfg_run_source [pin_net $cfg_run_flop Q]
[$cfg_run_buffer findITerm A] connect $cfg_run_source
set cfg_run [odb::dbNet_create $block eco_rb_cfg_run]
[$cfg_run_buffer findITerm X] connect $cfg_run
lassign [center $cfg_run_flop] x y
$cfg_run_buffer setLocation [expr {int($x)}] [expr {int($y)}]
$cfg_run_buffer setPlacementStatus PLACED
lappend new_insts $cfg_run_buffer

set touched [list $cfg_run_source $cfg_run $outstanding_next]
foreach {flop master pins} [list \
    $pending sg13g2_and2_1 {A D B cfg_run} \
    $ack sg13g2_and2_1 {A D B cfg_run} \
    $stale sg13g2_mux2_1 {A1 D A0 outstanding_next S cfg_run}] {
  set name "eco_rb_[regsub {\$.*} [lindex [split [$flop getName] /] end] {}]"
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "ECO readback: cannot create $name ($master)" }
  set old_next [pin_net $flop D]
  lappend touched $old_next
  foreach {pin source} $pins {
    switch $source {
      D { [$inst findITerm $pin] connect $old_next }
      cfg_run { [$inst findITerm $pin] connect $cfg_run }
      outstanding_next { [$inst findITerm $pin] connect $outstanding_next }
    }
  }
  set next [odb::dbNet_create $block "${name}_next"]
  [$inst findITerm X] connect $next
  set data [$flop findITerm D]
  $data disconnect
  $data connect $next
  lappend touched $next
  lassign [center $flop] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  puts "ECO readback: $name ($master) drives [$flop getName]/D"
}

# RESIZES
# Built on release 1.3's layout with the SRAM diodes, this stage's routing left bank 2's c5_data[24]
# 4.7 ps short at the slow corner, with zone_saturated[0] and bank 1's cand_count[33] within 10 ps
# (run r30). scripts/resize_probe.tcl, run on that layout and its sign-off parasitics, chose one cell
# at a time on the worst clk_core path: these four, each at the next drive strength, keep its origin
# and grow only into room that fill held. Its nets are routed again with the gates'.
set resizes {
  u_bank2/u_coarse/place22549 sg13g2_buf_2
  u_frame_ctrl/_194_ sg13g2_inv_2
  u_bank1/u_insert/_1475_ sg13g2_inv_2
  u_frame_ctrl/wire26212 sg13g2_buf_2
}
proc overlaps {inst} {
  set box [$inst getBBox]
  foreach other [$::block getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} continue
    set b [$other getBBox]
    if {[$b xMin] < [$box xMax] && [$b xMax] > [$box xMin] && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} {
      return [$other getName]
    }
  }
  return ""
}
foreach {name master} $resizes {
  set inst [find_inst $name]
  set old [[$inst getMaster] getName]
  set origin [$inst getOrigin]
  $inst swapMaster [$db findMaster $master]
  if {[$inst getOrigin] ne $origin} { error "ECO readback: $name moved when resized" }
  set blocker [overlaps $inst]
  if {$blocker ne ""} { error "ECO readback: $name as $master overlaps $blocker" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched $net }
  }
  puts "ECO readback: $name resized from $old to $master"
}

# PLACEMENT
# Every start cell is locked while the gates are legalized, so none moves.
set relocked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend relocked $inst
  }
}
detailed_placement
foreach inst $relocked { $inst setPlacementStatus PLACED }
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO readback: %s placed at (%.2f, %.2f) um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect

# TIMING OF THE TOUCHED NETS
# The touched nets are left out of each corner's SPEF and timed on their placement estimate.
set touched [lsort -unique $touched]
set stream [open $::env(RESULTS_DIR)/eco_estimated_nets.txt w]
foreach net $touched {
  if {[string match eco_rb_* [$net getName]]} continue
  puts $stream [$net getName]
}
close $stream
estimate_parasitics -placement
foreach {corner spef} $::env(ECO_SPEF) {
  set copy $::env(RESULTS_DIR)/eco_${corner}.spef
  puts [exec python3 [file join [file dirname [info script]] .. scripts spef_drop_nets.py] $spef \
    $::env(RESULTS_DIR)/eco_estimated_nets.txt $copy]
  read_spef -corner $corner $copy
}
report_worst "with the gates"
foreach inst $new_insts {
  report_checks -path_delay max -through [get_pins [$inst getName]/X] -format full_clock_expanded -digits 3
  report_checks -path_delay min -through [get_pins [$inst getName]/X] -format full_clock_expanded -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ROUTING
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO readback: [llength $touched] nets changed or new"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
