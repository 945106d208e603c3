source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/loops.tcl
set_thread_count 4

read_db $build_dir/4_place.odb
file mkdir $views_dir

# ABSTRACT
# OpenROAD writes no antenna values into an abstract, so every input gets a gate area, and the
# sector's antenna repair then protects the nets that reach the tile.
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/tile_raw.lef
  set input [open $views_dir/tile_raw.lef]
  set output [open $views_dir/tile.lef w]
  foreach line [split [read $input] \n] {
    puts $output $line
    if {[string match "*DIRECTION INPUT ;*" $line]} {
      puts $output "      ANTENNAGATEAREA $antenna_gate_area ;"
    }
  }
  close $input
  close $output
  file delete $views_dir/tile_raw.lef
} else {
  # TIMING MODEL
  # One corner per session, and the shift mode so that the scan arcs are in the view. The sector's own
  # case analysis removes them in functional mode.
  set corner $::env(CORNER)
  read_liberty $cell_lib($corner)
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl

  # With the cut cells detached the view has no arc from a track input to a track output, and the
  # timer cuts no real path to build it.
  detach_loop_cuts
  estimate_parasitics -placement
  write_timing_model -library_name tile_$corner_name($corner) -cell_name tile \
    $views_dir/tile_$corner_name($corner).lib
}
