source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/loops.tcl
set_thread_count 4

read_db $build_dir/final.odb
file mkdir $views_dir

# ABSTRACT
# OpenROAD writes no antenna values into an abstract. Every input gets a gate area, so that the
# sector's antenna repair protects the nets that reach the tile, and every output the diffusion area
# of the cell that drives it inside the tile, so that a hop wire between facing pins counts the
# driver's protection as it does in the merged layout.
if {$::env(VIEW) eq "abstract"} {
  set diff_area [dict create]
  set input [open $cell_lef]
  set macro ""
  set pin ""
  foreach line [split [read $input] \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {[regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
      dict set diff_area $macro/$pin $area
    }
  }
  close $input
  set driver_area [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [dict exists $diff_area $key]} {
        dict set driver_area [$bterm getName] [dict get $diff_area $key]
      }
    }
  }
  puts "abstract: [dict size $driver_area] outputs with the diffusion area of their driver"

  # The bloated obstructions cover the whole die on every layer that the tile uses. The tile keeps
  # met1 off its edges (the floorplan's keep-outs), so its met1 obstruction ends that far inside, and
  # the sector can reach the pins there.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set met1_obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu + $tile_edge_keep_out}] [expr {double([$die yMin]) / $dbu + $tile_edge_keep_out}] \
    [expr {double([$die xMax]) / $dbu - $tile_edge_keep_out}] [expr {double([$die yMax]) / $dbu - $tile_edge_keep_out}]]

  write_abstract_lef -bloat_occupied_layers $views_dir/tile_raw.lef
  set input [open $views_dir/tile_raw.lef]
  set output [open $views_dir/tile.lef w]
  set section ""
  set layer ""
  foreach line [split [read $input] \n] {
    regexp {^\s*(OBS|PIN)\M} $line -> section
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$section eq "OBS" && $layer eq "met1" && [string match "*RECT*" $line]} {
      if {$met1_obstruction ne ""} {
        puts $output $met1_obstruction
        set met1_obstruction ""
      }
      continue
    }
    puts $output $line
    regexp {^\s*PIN (\S+)} $line -> pin
    if {[string match "*DIRECTION INPUT ;*" $line]} {
      puts $output "      ANTENNAGATEAREA $antenna_gate_area ;"
    } elseif {[string match "*DIRECTION OUTPUT ;*" $line] && [dict exists $driver_area $pin]} {
      puts $output "      ANTENNADIFFAREA [dict get $driver_area $pin] ;"
    }
  }
  close $input
  close $output
  file delete $views_dir/tile_raw.lef
} elseif {$::env(VIEW) eq "netlist"} {
  # NETLIST
  write_verilog $views_dir/tile.v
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
  # timer cuts no real path to build it.
  write_timing_model -library_name tile_$corner_name($corner) -cell_name tile \
    $views_dir/tile_$corner_name($corner).lib
}
