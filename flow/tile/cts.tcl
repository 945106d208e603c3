source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/loops.tcl
set_thread_count 4

read_db $build_dir/4_place.odb
define_corners ss ff
read_liberty -corner ss $cell_lib(ss)
read_liberty -corner ff $cell_lib(ff)
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock $tile_clock_layers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# CLOCK TREE
# The cluster gates and the configuration word gates sit on the root net beside the lane and port
# registers. The builder takes each gated subtree's insertion delay as the latency of its gate, so
# the latches, the cluster registers and the ungated registers come out balanced. Dummy loads are
# off because the builder finds no master for them with two corners loaded (CTS-0118). The tree gets
# no wide-spacing rule, since the global router would spend dozens of passes taking it off the clock
# nets again one by one in this congested block.
clock_tree_synthesis -root_buf $tile_clock_root_buffer -buf_list $tile_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $tile_clock_cluster_size \
  -sink_clustering_max_diameter $tile_clock_cluster_diameter -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS FROM THE TREE
# The SDC measures the mean clock arrival once the tree is built and counts every port delay from it.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ELECTRICAL REPAIR
# The cut cells still drive their nets here, so those nets are repaired with the rest.
estimate_parasitics -placement
repair_design -slew_margin $tile_slew_margin -cap_margin $tile_cap_margin
detach_loop_cuts
estimate_parasitics -placement

# Registers on port paths, whose arrival sign-off holds near the mean
proc port_register_skew {label} {
  set port_registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100] {
    dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
  }
  lassign [::clock_arrival::measure clk] name pins means
  dict for {corner mean} $means {
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin corners} $pins {
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
      incr count
      set offset [expr {[dict get $corners $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%s, corner %s: mean clock arrival %.3f ns over %d registers, %d on port paths, farthest %+.3f ns at %s" \
      $label $corner [sta::time_sta_ui $mean] [dict size $pins] $count [sta::time_sta_ui $worst] $worst_pin]
  }
}

proc report_slack {label} {
  set slow [sta::find_scene ss]
  set fast [sta::find_scene ff]
  puts [format "%s: setup ss WNS %.3f TNS %.3f, hold ff WNS %.3f TNS %.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

port_register_skew "after the tree"
report_slack "after the tree"

# TIMING REPAIR
# A configuration latch that borrows time sits at zero slack, so any setup margin here would send
# repair after all 2,292 latches. The margin is left to the placement stage. Buffer removal stays off
# to keep the track port buffers, as in placement.
repair_timing -setup -setup_margin $tile_tree_setup_margin -skip_buffer_removal -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $tile_hold_margin -max_utilization $max_repair_utilization
report_slack "after repair"

set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "after legalization"
port_register_skew "after legalization"

attach_loop_cuts
check_supplies
write_db $build_dir/5_cts.odb
