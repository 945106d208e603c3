source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/abstract.tcl
set_thread_count 2

read_db $build_dir/final.odb
set sector_views_dir $build_dir/views
file mkdir $sector_views_dir

proc read_libraries {corner args} {
  global cell_lib views_dir corner_name sram_cells build_dir
  read_liberty {*}$args $cell_lib($corner)
  read_liberty {*}$args $views_dir/tile_$corner_name($corner).lib
  foreach cell $sram_cells {
    read_liberty {*}$args $build_dir/sram/$cell.lib
  }
}

if {$::env(VIEW) eq "abstract"} {
  # ABSTRACT
  # The die mesh feeds the sector at the ends of its met5 straps, so the met1 rails stay out of the
  # supply pins. Track outputs that leave a tile straight through the ring take the tile's own driver.
  write_block_abstract $sector_views_dir/sector.lef [list $cell_lef $views_dir/tile.lef] {met5}
} elseif {$::env(VIEW) eq "netlist"} {
  # NETLISTS
  write_verilog $sector_views_dir/sector.v
  write_verilog -include_pwr_gnd $sector_views_dir/sector_pg.v
} elseif {$::env(VIEW) eq "sdc"} {
  # CONSTRAINTS AS READ
  # One file for each mode, read with every corner's parasitics in, so that the port budgets take the
  # register nearest the mean clock arrival at every corner as their reference pin.
  set mode $::env(SIGNOFF_MODE)
  define_corners {*}$corners
  foreach corner $corners {
    read_libraries $corner -corner $corner
  }
  foreach corner $corners {
    read_spef -corner $corner $sector_views_dir/sector_$corner_name($corner).spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  foreach corner $corners {
    read_spef -corner $corner $sector_views_dir/sector_$corner_name($corner).spef
  }
  write_sdc -no_timestamp $sector_views_dir/sector_$mode.sdc
} else {
  # TIMING MODEL
  # One corner per session, in shift mode so that the scan arcs are in the view. The SRAMs have a
  # typical view only, which the constraints derate by 10% at every corner.
  set corner $::env(CORNER)
  read_libraries $corner
  source $platform_dir/setRC.tcl

  # The kit's extraction rules for the corner, as for the tile's views
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $tile_extraction_rules($corner)
  set spef $sector_views_dir/sector_$corner_name($corner).spef
  write_spef $spef

  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef

  # The tile views carry no arc from a track input to a track output, so the sector must have no loop.
  set loops [sta::redirect_string_begin; check_setup -loops; sta::redirect_string_end]
  if {[regexp -all -line {loop} $loops]} {
    puts $loops
    error "the sector has combinational loops on the tile views"
  }

  # CLOCK ARRIVAL
  # Control registers by their own clock pins, the tiles' registers by the tile clock pin plus the
  # insertion delay that the tile's view of this corner gives.
  set tile_insertion [string trim [read [set input [open $views_dir/tile_clock_insertion_$corner_name($corner).txt]]]]
  close $input
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set output [open $sector_views_dir/sector_clock_$corner_name($corner).txt w]
  puts $output [format "control registers: mean %.3f ns, earliest %.3f ns, latest %.3f ns, %d registers" \
    [mean_clock_arrival clk] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  foreach tile [lsort [lmap cell [get_cells -filter "ref_name == tile" *] {get_full_name $cell}]] {
    set vertex [lindex [[sta::find_pin $tile/clk] vertices] 0]
    set pin_arrival [sta::time_sta_ui [lindex [dict values [dict get [::clock_arrival::at_vertex $vertex rise] clk]] 0]]
    puts $output [format "%s: clock pin %.3f ns, registers %.3f ns" $tile $pin_arrival [expr {$pin_arrival + $tile_insertion}]]
  }
  close $output

  write_timing_model -library_name sector_$corner_name($corner) -cell_name sector \
    $sector_views_dir/sector_$corner_name($corner).lib
}
