source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl

# SETTINGS OF THIS STAGE
set tile_detail_route_iterations 64
set tile_route_threads 10                ;# every other stage runs on 4; results repeat only at this count
set_thread_count $tile_route_threads

read_db $build_dir/6_1_global.odb
read_liberty $cell_lib(ss)
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock $tile_clock_layers
file mkdir $report_dir

# DETAILED ROUTE
# The global route stage puts diodes on its routes. The nets that the routed wires still leave over
# the antenna ratio are the ECO stage's, which edits this database with every cell locked.
puts "detailed route start [clock format [clock seconds] -format %T]"
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $tile_detail_route_iterations -verbose 1
write_db $build_dir/6_route.odb
set antenna_nets [check_antennas -report_file $report_dir/6_route_antennas.rpt]
puts "detailed route: [count_markers $report_dir/6_route_drc.rpt] violations, $antenna_nets antenna nets"
