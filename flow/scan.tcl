# SWAP
# Every plain flop becomes its scan twin under the same name. D, CLK and Q keep their nets, SCE joins
# the scan enable, and SCD stays open until the chain is stitched after global placement.
proc swap_scan_flops {flop_map scan_enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $flop_map [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set scan_master [$db findMaster [dict get $flop_map [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK Q} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
  }
  return [llength $flops]
}

# STITCH
# The flops of one chain are ordered by location, in horizontal bands that are walked in alternate
# directions, so that each scan hop is short.
proc stitch_scan_chain {flops scan_in_net scan_out_net band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  set previous $scan_in_net
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output keeps its buffer, which now takes the last flop. Whatever drove the buffer before
  # (a tie for the unstitched chain) is removed once nothing reads it.
  set driver ""
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input connect $previous
    remove_unread_drivers $old_net
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "[$scan_out_net getName]_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out_net
    $buffer setLocation {*}[[lindex $ordered end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  return $ordered
}

proc remove_unread_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getSigType] eq "SIGNAL"} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {__(buf_\d+|conb_1)$} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [llength [$other getITerms]] > 1} {
        return
      }
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
