source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl
source $root_dir/flow/legalize.tcl
set_thread_count 8

# SETTINGS OF THIS STAGE
set sector_final_antenna_rounds 3
set sector_final_route_iterations 20

# ANTENNA ROUNDS AFTER THE ECO
# The clean stage's clock rounds and the ECO's routes come after the clean stage's antenna rounds,
# and R52 ended with 22 antenna nets, one of them the clock trunk at a resized pad. The rounds run in
# a session of their own, as the clean stage's do: diodes on the routed wires, legalized with every
# other cell locked, and only the nets that they join routed again. A round's database is written
# only when it ends without markers or unrouted nets and with fewer antenna nets than the best so
# far; the stage's database is otherwise the ECO's.
read_db $build_dir/6_eco.odb
set_routing_layers -signal $sector_routing_layers -clock $sector_clock_layers
file mkdir $report_dir
set block [ord::get_db_block]

set antenna_nets [check_antennas -report_file $report_dir/6_antennas_0.rpt]
puts "antennas: $antenna_nets antenna nets after the ECO"
write_db $build_dir/6_antennas.odb
file copy -force $report_dir/6_antennas_0.rpt $report_dir/6_antennas.rpt
set best $antenna_nets
set kept 0
for {set round 1} {$round <= $sector_final_antenna_rounds && $antenna_nets > 0} {incr round} {
  set state [snapshot]
  renumber_diodes
  repair_antennas $sector_diode_cell -iterations 1 -ratio_margin $sector_antenna_ratio_margin
  legalize_changed $state
  check_supplies
  detailed_route -output_drc $report_dir/6_antennas_drc_$round.rpt -droute_end_iter $sector_final_route_iterations \
    -verbose 1
  set markers [count_markers $report_dir/6_antennas_drc_$round.rpt]
  set unrouted [unrouted_nets]
  set antenna_nets [check_antennas -report_file $report_dir/6_antennas_$round.rpt]
  puts "antennas: round $round adds [expr {[llength [$block getInsts]] - [dict size [lindex $state 0]]}] diodes\
    and leaves $markers markers, $unrouted unrouted nets and $antenna_nets antenna nets"
  if {$markers || $unrouted} {
    puts "antennas: round $round is not kept, and the rounds stop"
    break
  }
  if {$antenna_nets < $best} {
    write_db $build_dir/6_antennas.odb
    file copy -force $report_dir/6_antennas_$round.rpt $report_dir/6_antennas.rpt
    set best $antenna_nets
    set kept $round
  }
}
puts "antennas: the stage keeps round $kept with $best antenna nets"
