# BLOCK ABSTRACT
# OpenROAD writes no antenna values into an abstract. Every input gets a gate area, so that the next
# level's antenna repair protects the nets that reach the block, and every output the diffusion area
# of the cell that drives it inside the block, so that a wire between facing pins counts the driver's
# protection as it does in the merged layout. Supply pins keep their shapes on supply_layers only.
# The bloated obstructions cover the whole die on every layer that the block uses. A block that keeps
# met1 off its edges (edge_keep_out, in um) gets a met1 obstruction that ends that far inside, so the
# next level can route beside it.
proc write_block_abstract {lef_file driver_lefs supply_layers {edge_keep_out 0}} {
  global antenna_gate_area

  set diff_area [dict create]
  foreach driver_lef $driver_lefs {
    set input [open $driver_lef]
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
  }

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

  set met1_obstruction ""
  if {$edge_keep_out > 0} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set met1_obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double([$die xMin]) / $dbu + $edge_keep_out}] [expr {double([$die yMin]) / $dbu + $edge_keep_out}] \
      [expr {double([$die xMax]) / $dbu - $edge_keep_out}] [expr {double([$die yMax]) / $dbu - $edge_keep_out}]]
  }

  set raw_file [file rootname $lef_file]_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_file
  set input [open $raw_file]
  set output [open $lef_file w]
  set pin ""
  set supply 0
  set keep 1
  set section ""
  set layer ""
  foreach line [split [read $input] \n] {
    regexp {^\s*(OBS|PIN)\M} $line -> section
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$edge_keep_out > 0 && $section eq "OBS" && $layer eq "met1" && [string match "*RECT*" $line]} {
      if {$met1_obstruction ne ""} {
        puts $output $met1_obstruction
        set met1_obstruction ""
      }
      continue
    }
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set supply 0
    } elseif {[regexp {^\s*USE (POWER|GROUND) ;} $line]} {
      set supply 1
    } elseif {[regexp {^\s*(OBS|END \S+)} $line]} {
      set supply 0
      set keep 1
    } elseif {[regexp {^\s*END\M} $line]} {
      set keep 1
    } elseif {$supply && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer in $supply_layers}]
    }
    if {!$keep} continue
    puts $output $line
    if {[string match "*DIRECTION INPUT ;*" $line]} {
      puts $output "      ANTENNAGATEAREA $antenna_gate_area ;"
    } elseif {[string match "*DIRECTION OUTPUT ;*" $line] && [dict exists $driver_area $pin]} {
      puts $output "      ANTENNADIFFAREA [dict get $driver_area $pin] ;"
    }
  }
  close $input
  close $output
  file delete $raw_file
}
