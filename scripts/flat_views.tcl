source [file join [file dirname [info script]] .. flow settings.tcl]
source $root_dir/flow/loops.tcl
set_thread_count 2

set database $::env(FLAT_ODB)
set flat_dir $::env(FLAT_DIR)
if {[catch {read_db $database} message]} {
  puts "flat views: cannot read $database: $message"
  puts "FAIL flat views: the check could not run"
  exit 1
}
file mkdir $flat_dir

define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $cell_lib($corner)
  if {$level eq "sector"} {
    read_liberty -corner $corner $views_dir/tile_$corner_name($corner).lib
    foreach cell $sram_cells {
      read_liberty -corner $corner $build_dir/sram/$cell.lib
    }
  }
}
source $platform_dir/setRC.tcl

# PARASITICS
# Wires are estimated from placement with every cut cell still attached, so the cut nets keep their
# length. A routed level brings its extracted SPEF instead, and the timing script prefers that.
estimate_parasitics -placement -spef_file $flat_dir/${level}_estimated.spef

# NETLIST
# OpenSTA ignores set_disable_timing where it breaks a loop, so the tile's netlist is written with the
# cut cells' outputs open. Each instance of the tile then has its loops cut where the constraints cut
# them, and nothing else.
if {$level eq "tile"} {
  detach_loop_cuts
}
write_verilog $flat_dir/$level.v
puts "flat views: $flat_dir/$level.v and ${level}_estimated_ss.spef, ${level}_estimated_ff.spef from $database"
