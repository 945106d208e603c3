source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl

# SETTINGS OF THIS STAGE
set tile_layer_adjustments {met1 0.2 met2 0.2 met3 0.15 met4 0.15}  ;# as in the route stage
set tile_eco_congestion_iterations 30
set tile_diode_cell sky130_fd_sc_hd__diode_2
set tile_antenna_ratio_margin 30
set tile_eco_antenna_rounds 2
set tile_detail_route_iterations 64
set tile_route_threads 10                ;# as in the route stage
set_thread_count $tile_route_threads

read_db $build_dir/6_route.odb
define_corners ss ff
read_liberty -corner ss $cell_lib(ss)
read_liberty -corner ff $cell_lib(ff)
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock $tile_clock_layers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
file mkdir $report_dir
set block [ord::get_db_block]

# ANTENNA ECO
# Diodes go onto the routed wires of every net over the antenna ratio. Antenna repair at global route
# never finished on the tile (the route stage's notes), so the diodes come here, on the routed
# database, in rounds: each round adds diodes, takes the wires off every net whose pins changed or
# moved, routes globally afresh with congestion allowed (an incremental global route marks the few
# overflowing gcells' guides congested, and the detailed router then stops with DRT-0352), and routes
# in detail. The detailed router reroutes the whole tile from these guides (R29).
set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas_before.rpt]
puts "routed: $antenna_nets antenna nets"
for {set round 1} {$round <= $tile_eco_antenna_rounds && ($antenna_nets > 0 || [unrouted_nets] > 0)} {incr round} {
  set state [snapshot]
  repair_antennas $tile_diode_cell -iterations 1 -ratio_margin $tile_antenna_ratio_margin
  check_placement -verbose
  check_supplies
  set touched [unwire_changed $state]

  puts "eco round $round: [expr {[llength [$block getInsts]] - [dict size [lindex $state 0]]}] diodes, $touched nets with moved pins, [unrouted_nets] nets to route"

  foreach {layer adjustment} $tile_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $report_dir/6_eco_congestion.rpt \
    -congestion_iterations $tile_eco_congestion_iterations -allow_congestion
  puts "detailed route start [clock format [clock seconds] -format %T]"
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter $tile_detail_route_iterations -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
  puts "eco round $round: [count_markers $report_dir/6_eco_drc.rpt] routing violations, [unrouted_nets] unrouted nets, $antenna_nets antenna nets"
}
write_db $build_dir/6_eco.odb
