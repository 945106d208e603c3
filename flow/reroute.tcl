# REROUTING HELPERS
# Shared by the stages that edit a routed database and route again: the ECO stages of both levels
# and the sector's antenna rounds.

# A net's pins as instance and terminal names, sorted.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Each cell's master and place, and each signal and clock net's pins, before an edit.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  list $cells $pins
}

# Takes the wires off every net whose pins changed since the snapshot, or whose cells moved, were
# resized or are new, and returns how many lost their wires.
proc unwire_changed {state} {
  lassign $state before pins_before
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]]} {
          set changed 1
          break
        }
        set old [dict get $before [$inst getName]]
        if {[lindex $old 0] ne [[$inst getMaster] getName] || [lindex $old 1] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  return $touched
}

# The markers in a detailed router's report; none when it wrote no report.
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set input [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
  return $markers
}

# Signal and clock nets with two or more pins and no wire.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
