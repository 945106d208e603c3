# LEGALIZING AN EDIT
# Shared by the sector's stages that add or resize cells on a routed database: the ECO and the clean
# stage.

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
