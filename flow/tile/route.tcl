source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl

# SETTINGS OF THIS STAGE
set tile_detail_route_iterations 64
set tile_route_threads 10                ;# every other stage runs on 4
set_thread_count $tile_route_threads

read_db $build_dir/6_1_global.odb
read_liberty $cell_lib(ss)
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock $tile_clock_layers
file mkdir $report_dir

# DETAILED ROUTE
# Diodes added on the routed wires need an incremental global route, whose guides came out congested
# and stopped the next detailed route (DRT-0352), so the antenna nets are left to an ECO.
puts "detailed route start [clock format [clock seconds] -format %T]"
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $tile_detail_route_iterations -verbose 1
write_db $build_dir/6_route.odb
set markers 0
if {[file exists $report_dir/6_route_drc.rpt]} {
  set input [open $report_dir/6_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
}
set antenna_nets [check_antennas -report_file $report_dir/6_route_antennas.rpt]
puts "detailed route: $markers violations, $antenna_nets antenna nets"
