source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl

# SETTINGS OF THIS STAGE
set tile_detail_route_iterations 64
set tile_antenna_route_rounds 2
set tile_diode_cell sky130_fd_sc_hd__diode_2
set tile_antenna_ratio_margin 30
set tile_route_threads 10                ;# every other stage runs on 4; results repeat only at this count
set_thread_count $tile_route_threads

read_db $build_dir/6_1_global.odb
read_liberty $cell_lib(ss)
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock $tile_clock_layers
file mkdir $report_dir

# DETAILED ROUTE
puts "detailed route start [clock format [clock seconds] -format %T]"
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $tile_detail_route_iterations -verbose 1
write_db $build_dir/6_route.odb
set antenna_nets [check_antennas -report_file $report_dir/6_route_antennas.rpt]
puts "detailed route: [count_markers $report_dir/6_route_drc.rpt] violations, $antenna_nets antenna nets"

# ANTENNA ROUNDS
# The global route stage puts diodes on its routes, and these rounds take the nets that the routed
# wires still leave over the ratio. Antenna repair routes the changed nets globally itself and takes
# their wires off, and the wires of cells that legalization moved come off too. The detailed router
# then repairs across the whole tile again, so a round takes about as long as the first route (R31).
foreach {layer adjustment} $tile_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
for {set round 1} {$round <= $tile_antenna_route_rounds && $antenna_nets > 0} {incr round} {
  set state [snapshot]
  set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
  repair_antennas $tile_diode_cell -iterations 1 -ratio_margin $tile_antenna_ratio_margin
  unwire_changed $state
  set_placement_padding -masters $tie_cell -left 0 -right 0
  check_placement -verbose
  puts "antenna round $round: [unrouted_nets] nets to route ([clock format [clock seconds] -format %T])"
  detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $tile_detail_route_iterations -verbose 1
  write_db $build_dir/6_route.odb
  set antenna_nets [check_antennas -report_file $report_dir/6_route_antennas.rpt]
  puts "antenna round $round: [count_markers $report_dir/6_route_drc.rpt] violations, $antenna_nets antenna nets"
}
