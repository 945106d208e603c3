source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/scan.tcl
source $root_dir/flow/checks.tcl
source $root_dir/flow/loops.tcl
set_thread_count 4

read_db $build_dir/3_pdn.odb
define_corners ss ff
read_liberty -corner ss $cell_lib(ss)
read_liberty -corner ff $cell_lib(ff)
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock met3-$tile_top_layer
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# PORT BUFFERS
# The track outputs keep their own buffers from the RTL, since the crossbars read the switch-box gate
# ahead of them. An input buffer takes the crossbar loads and the track's cut cell together.
set track_port_buffers [get_cells {g_port[*].u_buffer}]
set_dont_touch $track_port_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
unset_dont_touch $track_port_buffers

detach_loop_cuts

# GLOBAL PLACEMENT
# The tie cells keep a site clear on each side, since some neighbours break npc.2 beside a conb_1.
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
global_placement {*}$global_placement_options(tile) -density $place_density(tile)

# SCAN CHAIN
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chain [stitch_scan_chain $flops [$block findNet scan_in] [$block findNet scan_out] $scan_band_height]
puts "scan chain: [llength $chain] flops"

# The scan input had no load before the chain was stitched, so buffer_ports passed it over. The
# inputs that have their buffer are skipped now.
buffer_ports -inputs -buffer_cell $port_buffer_cell
check_constraints
attach_loop_cuts
check_supplies
write_db $build_dir/4_1_gpl.odb

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $tile_slew_margin -cap_margin $tile_cap_margin
detach_loop_cuts
estimate_parasitics -placement

# Buffer removal stays off to keep the track port buffers from synthesis. A track port left on the
# switch-box gate's own net fails the equivalence check. Gate cloning stays off in every stage, since
# a cloned fabric gate takes loads off the named net at which the equivalence check cuts a loop.
repair_timing -setup -setup_margin $setup_repair_margin -skip_buffer_removal -skip_gate_cloning \
  -max_utilization $max_repair_utilization

# A second pass with the total slack in view recovers another 0.1 ns on the track-input paths.
repair_timing -setup -setup_margin $setup_repair_margin_second -repair_tns 100 -skip_buffer_removal \
  -skip_gate_cloning -max_utilization $max_repair_utilization

attach_loop_cuts

# DETAILED PLACEMENT
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
check_placement -verbose
check_supplies
write_db $build_dir/4_place.odb
