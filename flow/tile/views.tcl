source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/loops.tcl
source $root_dir/flow/abstract.tcl
set_thread_count 2

# The sector's own stages read views of the routed database, so that they can run while the tile's
# antenna ECO runs. The ECO adds only diodes, and the hand-off views and both levels' sign-off read
# the final database.
if {[info exists ::env(FLOW_VIEWS)]} {
  read_db $build_dir/6_route.odb
  set views_dir $root_dir/build/tile/flow_views
} else {
  read_db $build_dir/final.odb
}
file mkdir $views_dir

if {$::env(VIEW) eq "abstract"} {
  # ABSTRACT
  write_block_abstract $views_dir/tile.lef [list $cell_lef] {met4} $tile_edge_keep_out
} elseif {$::env(VIEW) eq "netlist"} {
  # NETLISTS
  write_verilog $views_dir/tile.v
  write_verilog -include_pwr_gnd $views_dir/tile_pg.v
} elseif {$::env(VIEW) eq "sdc"} {
  # CONSTRAINTS AS READ
  # One file for each mode, read with every corner's parasitics in, so that the port budgets take the
  # register nearest the mean clock arrival at every corner as their reference pin.
  set mode $::env(SIGNOFF_MODE)
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
  }
  detach_loop_cuts
  foreach corner $corners {
    read_spef -corner $corner $views_dir/tile_$corner_name($corner).spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  foreach corner $corners {
    read_spef -corner $corner $views_dir/tile_$corner_name($corner).spef
  }
  write_sdc -no_timestamp $views_dir/tile_$mode.sdc
} else {
  # TIMING MODEL
  # One corner per session, and the shift mode so that the scan arcs are in the view. The sector's own
  # case analysis removes them in functional mode.
  set corner $::env(CORNER)
  read_liberty $cell_lib($corner)
  source $platform_dir/setRC.tcl

  # Parasitics come from the kit's extraction rules for the corner, as in sign-off. The SPEF is
  # written while the loop cuts are attached, so that it is complete.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $tile_extraction_rules($corner)
  set spef $views_dir/tile_$corner_name($corner).spef
  write_spef $spef

  # The clock is propagated, so the view carries the tile's insertion delay. The SPEF is read again
  # after the SDC, since a load set after it is timed wrongly until then.
  detach_loop_cuts
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef

  # The sector's clock tree cannot see inside the view, so it balances each tile pin against this
  # figure: the mean clock arrival at the tile's registers after its clock pin.
  set output [open $views_dir/tile_clock_insertion_$corner_name($corner).txt w]
  puts $output [format %.4f [mean_clock_arrival clk]]
  close $output

  # With the cut cells detached the view has no arc from a track input to a track output, and the
  # timer cuts no real path to build it. The view cannot carry the two-cycle paths from the
  # configuration latches, so their arcs are left out here and flat timing checks them.
  set_disable_timing [get_cells -hierarchical *u_latch]
  write_timing_model -library_name tile_$corner_name($corner) -cell_name tile \
    $views_dir/tile_$corner_name($corner).lib
}
