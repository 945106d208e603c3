source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl
set_thread_count 8

read_db $build_dir/5_cts.odb
define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $tile_flow_views_dir/tile_$corner_name($corner).lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $build_dir/sram/$cell.lib
  }
}
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $sector_routing_layers -clock $sector_clock_layers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
file mkdir $report_dir

# GLOBAL ROUTE
# Global routing stops on any overflow, so nothing reaches the detailed router congested.
foreach {layer adjustment} $sector_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/6_1_congestion.rpt -congestion_iterations 100 -verbose

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree was balanced on wires estimated from placement. The routes differ in ways the estimate
# cannot see, such as a leg taken around a tile and the pads' short wires, so the branches are
# balanced again on the routes that the detailed router will follow.
# Once the branches are balanced, the tree's cells are fixed in place for the rest of the stage, so
# that the repairs' legalization moves other cells around them. Moved by up to 11 um, a branch head
# stood higher up the channel between the south tiles, and the incremental route took its leg around
# u_tile_se after the branches were balanced: 2.6 mm of wire for 0.12 mm, and 0.47 ns of spread
# between the tiles' clock pins once routed (R43). The balance itself resizes pads and must still
# legalize them: fixed from before it, a pad sized up overlapped u_tile_se (DPL-0033, R46).
proc fix_clock_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        incr count
        break
      }
    }
  }
  puts "route: $count clock tree cells fixed in place"
}
source $root_dir/flow/sector/clock_branches.tcl
balance_on_global_routes
fix_clock_cells

# REPAIR AT GLOBAL ROUTE
# Slew, capacitance and both corners' setup and hold are repaired on the global route's parasitics.
# Only the nets that repair or legalization change are routed again.
# The repair buffers beside the tiles' pin bands leave a few gcells one track over at the tile
# corners, where the abstract blocks every layer but the pins (25 gcells, GRT-0232 without the
# allowance, R32). The detailed router absorbs them.
estimate_parasitics -global_routing
repair_design -slew_margin $sector_slew_margin -cap_margin $sector_cap_margin -max_wire_length $sector_max_wire_length
global_route -start_incremental
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_repair_margin -max_utilization $sector_repair_utilization
repair_timing -hold -hold_margin $sector_hold_margin -max_utilization $sector_repair_utilization
global_route -start_incremental
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_congestion_repair.rpt

# ANTENNAS
# Diodes and jumpers go in on the global routes, with the congestion allowance, since antenna repair
# routes its changed nets incrementally and stopped on the tile corners' few overflowing gcells
# without it (GRT-0232, R32). Five iterations took R32's routes from 530 antenna nets to 27 in about
# a minute, and every later round after detailed routing routes the whole sector again.
set sector_antenna_iterations 5
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
repair_antennas $sector_diode_cell -iterations $sector_antenna_iterations -ratio_margin $sector_antenna_ratio_margin \
  -allow_congestion
check_antennas -report_file $report_dir/6_1_antennas.rpt

# Slew and hold are repaired once more on the final global routes.
estimate_parasitics -global_routing
repair_design -slew_margin $sector_slew_margin -cap_margin $sector_cap_margin -max_wire_length $sector_max_wire_length
repair_timing -hold -hold_margin $sector_hold_margin -max_utilization $sector_repair_utilization
global_route -start_incremental
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_congestion_antennas.rpt
check_placement -verbose
check_supplies

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
foreach {label scene side} {"setup ss" ss max "hold ff" ff min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts [format "global route, %s: WNS %.3f TNS %.3f" $label $worst $total]
}
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 3 > $report_dir/6_1_setup_ss.txt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 3 > $report_dir/6_1_hold_ff.txt
write_db $build_dir/6_1_global.odb

# DETAILED ROUTE
# While antenna nets remain after detailed routing, diodes are added on the routed wires, the nets
# whose slew the diodes spoil are buffered, and the sector is routed again. The
# database is written after every route, so a stopped round keeps the last routed one.
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $sector_detail_route_iterations -verbose 1
write_db $build_dir/6_route.odb
set antenna_nets [check_antennas -report_file $report_dir/6_route_antennas.rpt]
puts "detailed route: [count_markers $report_dir/6_route_drc.rpt] violations, $antenna_nets antenna nets"
for {set round 1} {$round <= $sector_antenna_route_rounds && $antenna_nets > 0} {incr round} {
  set before [snapshot]
  set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
  repair_antennas $sector_diode_cell -iterations 1 -ratio_margin $sector_antenna_ratio_margin
  estimate_parasitics -placement
  repair_design -slew_margin $sector_slew_margin -cap_margin $sector_cap_margin -max_wire_length $sector_max_wire_length
  detailed_placement

  # The diodes may stand inside a tie cell's padding, which only guards legalization against npc.2,
  # so the check runs without it (DPL-0033 in R28).
  set_placement_padding -masters $tie_cell -left 0 -right 0
  check_placement -verbose
  check_supplies
  puts "antenna round $round: [unwire_changed $before] nets to route again"

  # Antenna repair's own incremental guides came out congested at the tile corners and the router
  # refused them (DRT-0352, R32). The router starts over on the whole sector anyway, so every net gets
  # fresh guides, with the corners' overflow allowed as in the first global route.
  # Nets that kept their wires keep their delays, so the clock branches are not balanced again here.
  # The balance reads global-route parasitics, which the router no longer gives once the sector is
  # routed in detail (EST-0005, R38).
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/6_route_congestion_antennas.rpt
  detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $sector_detail_route_iterations -verbose 1
  write_db $build_dir/6_route.odb
  set antenna_nets [check_antennas -report_file $report_dir/6_route_antennas.rpt]
  puts "antenna round $round: [count_markers $report_dir/6_route_drc.rpt] violations, $antenna_nets antenna nets"
}
