# Usage: LEVEL=tile|sector ODB=build/LEVEL/final.odb openroad -no_init -exit scripts/check_scan_inputs.tcl
#
# Proof for the functional mode's false path from the scan inputs (sector constraints, SCAN DATA IN
# FUNCTIONAL MODE): with scan_en held at 0, every endpoint that a scan input reaches is the scan-data
# pin of a scan flop whose scan enable is then 0, or the scan_in pin of a tile whose scan_en is then 0.
# The tile's run of this check covers what lies behind that pin. Any other endpoint fails the check.
source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "check_scan_inputs: FAIL $message"
  exit 1
}

# INPUTS
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "no readable database in ODB"
}
read_db $::env(ODB)
read_liberty $cell_lib(ss)
if {$level eq "sector"} {
  read_liberty $views_dir/tile_$corner_name(ss).lib
  foreach cell $sram_cells {
    read_liberty $build_dir/sram/$cell.lib
  }
}
set block [ord::get_db_block]
set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs] == 0} {
  fail "no scan input port"
}
if {[get_ports -quiet scan_en] eq ""} {
  fail "no scan_en port"
}

# The mode under test: the functional mode holds the scan enable at 0. HOLD_SCAN_EN=1 shows the
# check failing on the shift mode, where it is free.
if {![info exists ::env(HOLD_SCAN_EN)] || $::env(HOLD_SCAN_EN) ne "0"} {
  set_case_analysis 0 [get_ports scan_en]
}

proc held_low {inst pin} {
  set sta_pin [get_pins -quiet $inst/$pin]
  if {$sta_pin eq ""} {
    return 0
  }
  expr {[sta::pin_sim_logic_value $sta_pin] eq "0"}
}

# ENDPOINTS
# The walk follows each scan input's net through buffers and inverters only. Every other pin that it
# reaches is an endpoint, and must be a scan-data pin deselected by the held scan enable.
proc passes {master} {
  set lib_cell [get_lib_cells -quiet */$master]
  expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}
}
set endpoints 0
set bad {}
foreach port $scan_inputs {
  set start [get_full_name $port]
  set nets [list [[$block findBTerm $start] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend bad "$start reaches the port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      # An antenna diode has no output and takes part in no logic.
      set outputs [lmap mterm [[[$iterm getInst] getMaster] getMTerms] {
        expr {[$mterm getIoType] eq "OUTPUT" ? 1 : [continue]}
      }]
      if {[llength $outputs] == 0 && $master ne "tile"} continue
      if {[passes $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      incr endpoints
      if {$master eq "tile" && $pin_name eq "scan_in"} {
        if {![held_low $inst scan_en]} {
          lappend bad "$start reaches $inst/$pin_name, whose scan_en is not held at 0"
        }
      } elseif {$pin_name eq "SCD"} {
        if {![held_low $inst SCE]} {
          lappend bad "$start reaches $inst/$pin_name, whose SCE is not held at 0"
        }
      } else {
        lappend bad "$start reaches $inst/$pin_name ($master), not a scan-data pin"
      }
    }
  }
}
if {$endpoints == 0} {
  fail "the scan inputs reach no endpoint"
}
if {[llength $bad]} {
  foreach line [lrange $bad 0 4] {
    puts "  $line"
  }
  fail "[llength $bad] of $endpoints endpoints of the scan inputs are not deselected scan-data pins"
}
puts "check_scan_inputs: $level, [llength $scan_inputs] scan inputs, $endpoints endpoints, each a scan-data pin deselected by scan_en at 0"
puts "check_scan_inputs: PASS"
