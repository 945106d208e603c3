source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl

# SETTINGS OF THIS STAGE
set tile_diode_cell sky130_fd_sc_hd__diode_2
set tile_antenna_ratio_margin 30
set tile_eco_antenna_rounds 1
set tile_detail_route_iterations 64
set tile_route_threads 10                ;# as in the route stage
set_thread_count $tile_route_threads

read_db $build_dir/6_route.odb
read_liberty $cell_lib(ss)
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock $tile_clock_layers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
file mkdir $report_dir

# ANTENNA ECO
# Each round adds diodes on the routed wires of the nets over the ratio and routes those nets again.
# The stage reads the routed database in a session of its own, where repair_antennas takes off only
# the wires of the nets that get diodes (230 nets for 313 diodes in R60). In the route stage's
# session after its detailed route, the same repair took the wires off 1,201 nets (R58), and the
# detailed router then took hours. The cells are locked around it as well, so that only the diodes
# move. A round can leave more antenna nets than it found (R42: 12, then 1, then 3), so a round's
# database is written only when it is routed clean with fewer antenna nets than the best so far. A
# second round in the same session took the wires off 314 nets for 84 diodes (R60), so the stage
# runs one.
foreach {layer adjustment} $tile_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas_before.rpt]
puts "routed: $antenna_nets antenna nets"
write_db $build_dir/6_eco.odb
file copy -force $report_dir/6_eco_antennas_before.rpt $report_dir/6_eco_antennas.rpt
set best_antenna_nets $antenna_nets
set best_round 0
for {set round 1} {$round <= $tile_eco_antenna_rounds && $antenna_nets > 0} {incr round} {
  set state [snapshot]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
  repair_antennas $tile_diode_cell -iterations 1 -ratio_margin $tile_antenna_ratio_margin
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set unwired [unwire_changed $state]
  set_placement_padding -masters $tie_cell -left 0 -right 0
  check_placement -verbose
  check_supplies
  puts "eco round $round: [expr {[llength [$block getInsts]] - [dict size [lindex $state 0]]}] diodes,\
    $unwired more nets unwired, [unrouted_nets] nets to route ([clock format [clock seconds] -format %T])"
  detailed_route -output_drc $report_dir/6_eco_drc_$round.rpt -droute_end_iter $tile_detail_route_iterations -verbose 1
  set markers [count_markers $report_dir/6_eco_drc_$round.rpt]
  set unrouted [unrouted_nets]
  set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas_$round.rpt]
  puts "eco round $round: $markers routing violations, $unrouted unrouted nets, $antenna_nets antenna nets\
    ([clock format [clock seconds] -format %T])"
  if {$markers == 0 && $unrouted == 0 && $antenna_nets < $best_antenna_nets} {
    write_db $build_dir/6_eco.odb
    file copy -force $report_dir/6_eco_antennas_$round.rpt $report_dir/6_eco_antennas.rpt
    set best_antenna_nets $antenna_nets
    set best_round $round
  }
}
puts "eco: kept round $best_round with $best_antenna_nets antenna nets"
