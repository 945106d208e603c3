source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/loops.tcl

# SETTINGS OF THIS STAGE
set tile_incremental_congestion_iterations 5
set_thread_count 4

read_db $build_dir/5_cts.odb
define_corners ss ff tt
foreach corner {ss ff tt} {
  read_liberty -corner $corner $cell_lib($corner)
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock $tile_clock_layers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
file mkdir $report_dir

# GLOBAL ROUTE
# The router ends with a few gcells one track over (33 of 391,000 edges at the last run, GRT-0704),
# which detailed routing absorbs, so congestion is allowed here and reported.
foreach {layer adjustment} $tile_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/6_1_congestion.rpt -congestion_iterations 100 -allow_congestion -verbose

# The few gcells left over cannot be cleared, so the incremental routes after repair take few
# overflow iterations.
grt::set_congestion_iterations $tile_incremental_congestion_iterations

proc report_slack {label} {
  foreach {name scene side} {"setup ss" ss max "hold ff" ff min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    puts [format "%s, %s: WNS %.3f TNS %.3f (%s)" $label $name $worst $total [clock format [clock seconds] -format %T]]
  }
}

# REPAIR AT GLOBAL ROUTE
# Electrical repair runs first, while the cut cells still drive their nets, and timing repair once
# they are detached.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin $tile_slew_margin -cap_margin $tile_cap_margin
detach_loop_cuts
estimate_parasitics -global_routing
report_slack "electrical repair"
repair_timing -setup -setup_margin $tile_tree_setup_margin -skip_buffer_removal -skip_gate_cloning \
  -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $tile_hold_margin -max_utilization $max_repair_utilization
report_slack "after repair"
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 3 > $report_dir/6_1_setup_ss.txt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 3 > $report_dir/6_1_hold_ff.txt
port_register_skew "global route"

# The cut cells are attached inside the incremental route, so that their nets are routed again with
# their drivers. Repair on routes that still lacked them crashed in makeBufferedNetGroute.
global_route -start_incremental
attach_loop_cuts
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_congestion_repair.rpt

# Timing repair sized up loads on the cut cells' nets while they were detached, so they are repaired
# once more.
estimate_parasitics -global_routing
repair_design -slew_margin $tile_slew_margin -cap_margin $tile_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_congestion_final.rpt

# ELECTRICAL CHECK
# With the cut cells attached, as routing and sign-off see the nets
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -scenes ss
register_clock_slew "global route" tt $tile_clock_slew_limit

# ANTENNAS
# Diodes and jumpers go in on the global routes, so that the first detailed route carries them. The
# repair took under a minute on R33's routes; the routed wires then need far fewer of the antenna
# rounds, each of which routes the whole tile again. Its own incremental routes left guides that the
# detailed router refused as congested (DRT-0352), so they take the congestion allowance as the
# stage's other routes do.
set tile_antenna_iterations 3
set tile_antenna_ratio_margin 30
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $tile_antenna_iterations -ratio_margin $tile_antenna_ratio_margin \
  -allow_congestion
set_placement_padding -masters $tie_cell -left 0 -right 0
check_antennas -report_file $report_dir/6_1_antennas.rpt
check_placement -verbose
report_design_area
write_db $build_dir/6_1_global.odb
