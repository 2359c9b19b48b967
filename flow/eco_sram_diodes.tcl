source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

# SRAM INPUT DIODES
# check_antennas sees neither the metal nor the gates inside an SRAM, and these inputs break the
# antenna rule in the GDS once the SRAM's own wire is counted. Each gets a diode on the first row
# outside its pin edge, inside the keep-out, so that it joins the pin on the lowest metals.
set sram_pins {
  u_bank1/u_coarse/u_sram/u_macro B_ADDR[1]
  u_bank2/u_coarse/u_sram/u_macro B_ADDR[0]
}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set site_width [[$diode_master getSite] getWidth]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
if {![grt::have_routes]} {
  global_route -congestion_iterations 30
}
global_route -start_incremental

proc free_at {x y width height} {
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

proc punch_keepout {x0 y0 x1 y1} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    if {$x0 < $left || $x1 > $right || $y0 < $bottom || $y1 > $top} continue
    odb::dbBlockage_destroy $blockage
    foreach piece [list [list $left $bottom $x0 $top] [list $x1 $bottom $right $top] \
        [list $x0 $bottom $x1 $y0] [list $x0 $y1 $x1 $top]] {
      lassign $piece a b c d
      if {$c > $a && $d > $b} {
        odb::dbBlockage_create $::block $a $b $c $d
      }
    }
    return
  }
}

set touched {}
foreach {inst_name pin} $sram_pins {
  set sram [$block findInst $inst_name]
  if {$sram eq "NULL"} { error "SRAM diodes: no instance $inst_name" }
  set iterm [$sram findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "SRAM diodes: $inst_name/$pin has no net" }

  set protected 0
  foreach other [$net getITerms] {
    if {[[$other getInst] getMaster] eq $diode_master} { set protected 1 }
  }
  if {$protected} {
    puts "SRAM diodes: $inst_name/$pin already has a diode"
    continue
  }

  # The nearest row wholly outside the pin edge
  set pin_box [$iterm getBBox]
  set sram_box [$sram getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] == [$sram_box yMin]} {
    set edge_y [$sram_box yMin]
    set side below
  } elseif {[$pin_box yMax] == [$sram_box yMax]} {
    set edge_y [$sram_box yMax]
    set side above
  } else {
    error "SRAM diodes: $inst_name/$pin lies on neither the bottom nor the top edge"
  }
  set row_found {}
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} continue
    if {$side eq "below"} {
      set gap [expr {$edge_y - [$row_box yMax]}]
    } else {
      set gap [expr {[$row_box yMin] - $edge_y}]
    }
    if {$gap < 0 || ($best ne "" && $gap >= $best)} continue
    set best $gap
    set row_found $row
  }
  if {$row_found eq ""} { error "SRAM diodes: no row $side $inst_name at x [expr {double($pin_x) / $dbu}]" }
  set row_box [$row_found getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]

  # Nearest free sites to the pin, tried alternately on either side
  set origin [$row_box xMin]
  set start [expr {$origin + (($pin_x - $diode_width / 2 - $origin) / $site_width) * $site_width}]
  set location {}
  for {set step 0} {$step < 40} {incr step} {
    set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    set x [expr {$start + $offset}]
    if {$x < [$row_box xMin] || $x + $diode_width > [$row_box xMax]} continue
    if {[free_at $x [$row_box yMin] $diode_width $row_height]} {
      set location $x
      break
    }
  }
  if {$location eq ""} { error "SRAM diodes: no free site beside $inst_name/$pin" }

  # The keep-out gets a hole of one site row under the diode, since the placement check takes no cell in
  # a placement blockage as placed in a row.
  set diode_box [list $location [$row_box yMin] [expr {$location + $diode_width}] [$row_box yMax]]
  punch_keepout {*}$diode_box

  set name "eco_diode_[string map {/ _ [ _ ] {}} [lindex [split $inst_name /] 0]]_[string map {[ _ ] {}} $pin]"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient [$row_found getOrient]
  $diode setLocation $location [$row_box yMin]
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
  lappend touched $net
  puts [format "SRAM diodes: %s on %s/%s (net %s) at (%.2f, %.2f) um" $name $inst_name $pin [$net getName] \
    [expr {double($location) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
}
global_connect

# ROUTING
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sram_diodes.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_sram_diodes_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/sram_diodes_antennas.log
if {![design_is_routed]} {
  error "SRAM diodes left unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
