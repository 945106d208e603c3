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
# directions, so that each scan hop is short. The walk starts in the band farthest from the scan
# output pin and ends beside it, so the chain's last flop drives a short wire to the pin.
proc stitch_scan_chain {flops scan_in_net scan_out_net band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [scan_pin_location $scan_out_net] pin_x pin_y
  set pin_band [expr {int($pin_y / ($band_height * $dbu))}]

  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    lappend keyed [list [expr {abs($band - $pin_band)}] $band $x $inst]
  }

  # The last band runs toward the pin, and each band before it in the other direction.
  set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 1}]]
  set order [lsort -integer -decreasing -index 0 [lmap band $bands {list [expr {abs($band - $pin_band)}] $band}]]
  set mean_x 0.0
  foreach entry $keyed {
    set mean_x [expr {$mean_x + [lindex $entry 2]}]
  }
  set mean_x [expr {$mean_x / max(1, [llength $keyed])}]
  set toward_low [expr {$pin_x < $mean_x}]
  set direction [dict create]
  set count [llength $order]
  set rank 0
  foreach entry $order {
    set from_end [expr {$count - 1 - $rank}]
    dict set direction [lindex $entry 1] [expr {($from_end % 2 == 0) == $toward_low ? -1 : 1}]
    incr rank
  }

  set ordered {}
  set bands_walked [lmap entry $order {lindex $entry 1}]
  foreach band $bands_walked {
    set members {}
    foreach entry $keyed {
      if {[lindex $entry 1] == $band} {
        lappend members [list [expr {[dict get $direction $band] * [lindex $entry 2]}] [lindex $entry 3]]
      }
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend ordered [lindex $member 1]
    }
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

# Location of the port on a scan output net, in database units
proc scan_pin_location {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "scan output net [$net getName] has no port"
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
