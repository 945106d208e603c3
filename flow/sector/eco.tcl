source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl
source $root_dir/flow/legalize.tcl
set_thread_count 4

read_db $build_dir/6_route.odb
define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $views_dir/tile_$corner_name($corner).lib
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
set block [ord::get_db_block]

# PARASITICS
# The routed database's parasitics come from the timing run on it. Extraction in this session would
# rewrite the router's wires into segments that the detailed router then rejects (DRT-1010).
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_route_func_$corner.spef
}
foreach {label scene side} {"setup ss" ss max "hold ff" ff min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts [format "routed, %s: WNS %.3f TNS %.3f" $label $worst $total]
}
report_check_types -max_slew -max_capacitance -max_fanout

# Every cell and every net's pins are recorded, so that only what the repair touches moves or is
# routed again.
set state [snapshot]
set before [lindex $state 0]

# REPAIR
repair_design -slew_margin $sector_slew_margin -cap_margin $sector_cap_margin
repair_timing -setup -setup_margin $setup_repair_margin -max_utilization $sector_repair_utilization
repair_timing -hold -hold_margin $sector_hold_margin -max_utilization $sector_repair_utilization

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
legalize_changed $state
check_supplies

# Nets whose pins changed or moved lose their wires and are routed again.
set touched [unwire_changed $state]
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets routed again"

# GLOBAL ROUTE
# Every net gets a new guide, since the new nets have none and the detailed router leaves a net
# without a guide unrouted. An incremental global route in a fresh session ran for over 20 minutes of
# overflow iterations instead. The diodes under the tiles' pin bands leave a few dozen gcells over
# capacity, which the detailed router resolves, so congestion is allowed here.
foreach {layer adjustment} $sector_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/6_eco_congestion.rpt -congestion_iterations 30 -allow_congestion

# DETAILED ROUTE
# The router keeps the wires that are left and routes the rest. Rerouted long nets can break the
# antenna rules again, so each round repairs them and routes again, and the database is written
# after every round.
for {set round 1} {$round <= $sector_eco_antenna_rounds} {incr round} {
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter $sector_detail_route_iterations -verbose 1
  set violations [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
  puts "eco round $round: [count_markers $report_dir/6_eco_drc.rpt] routing violations, [unrouted_nets] unrouted nets, $violations antenna nets"
  write_db $build_dir/6_eco.odb
  if {$violations == 0} break
  set diodes [dict create]
  foreach inst [$block getInsts] {
    dict set diodes [$inst getName] 1
  }
  repair_antennas $sector_diode_cell -iterations 1 -ratio_margin $sector_antenna_ratio_margin
  check_supplies
  foreach inst [$block getInsts] {
    if {[dict exists $diodes [$inst getName]]} continue
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
