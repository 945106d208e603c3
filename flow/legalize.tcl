# LEGALIZING AN EDIT
# Shared by the sector's stages that add or resize cells on a routed database: the clean stage, the
# ECO and the antenna stage.

# Legalizes the cells that an edit added or resized while every other cell stays where it is: the
# cells of the snapshot with their old master are locked around the detailed placer, and placed
# again after it. The tie cell keeps its padding through the placer (DPL-0033, npc.2).
proc legalize_changed {state} {
  global tie_cell tie_padding_sites
  set before [lindex $state 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters $tie_cell -left 0 -right 0
  check_placement -verbose
}

# DIODE NAMES
# repair_antennas names its diodes ANTENNA_<n> from the first free number up, and crashes (signal 11
# in setDiodeLoc) when a later number is taken, as after the clean stage has removed diodes. The
# diodes are numbered from 1 without gaps before each repair.
proc renumber_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend diodes [list $number $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  foreach pass {ANTENNA_RENUMBERED_ ANTENNA_} {
    set index 0
    foreach diode $diodes {
      [lindex $diode 1] rename $pass[incr index]
    }
  }
}
