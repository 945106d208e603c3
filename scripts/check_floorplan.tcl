source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/$::env(STAGE).odb"}]
if {[catch {read_db $database} message]} {
  puts "FAIL cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc result {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc dbu_of {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc on_grid {value pitch {offset 0}} {
  set steps [expr {($value - $offset) / $pitch}]
  expr {abs($steps - round($steps)) < 1e-6}
}

# Pin shape of a port: side, layer and centre, from the die outline.
proc pin_of {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    return {}
  }
  set box [lindex $boxes 0]
  set die [$block getDieArea]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side inside
  if {[$box yMin] == [$die yMin]} { set side S }
  if {[$box yMax] == [$die yMax]} { set side N }
  if {[$box xMin] == [$die xMin]} { set side W }
  if {[$box xMax] == [$die xMax]} { set side E }
  return [list $side [[$box getTechLayer] getName] $x $y]
}

proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Every pin of the pattern on its side and layer, on a routing track.
proc check_side {pattern side layer} {
  global pin_pitch_vertical pin_pitch_horizontal
  set names [ports $pattern]
  set wrong {}
  foreach name $names {
    lassign [pin_of $name] pin_side pin_layer x y
    set track [expr {$side in {N S} ? [on_grid $x $pin_pitch_vertical [expr {$pin_pitch_vertical / 2}]]
                                     : [on_grid $y $pin_pitch_horizontal [expr {$pin_pitch_horizontal / 2}]]}]
    if {$pin_side ne $side || $pin_layer ne $layer || !$track} {
      lappend wrong $name
    }
  }
  result [expr {[llength $names] > 0 && ![llength $wrong]}] \
    "[llength $names] pins $pattern on $side, $layer, on track [lrange $wrong 0 3]"
}

# Facing pins sit at the same offset on the same layer, so each pair must match exactly.
proc check_facing {first_pattern map} {
  set names [ports $first_pattern]
  set wrong {}
  foreach name $names {
    set partner [string map $map $name]
    lassign [pin_of $name] side layer x y
    lassign [pin_of $partner] partner_side partner_layer partner_x partner_y
    set offset [expr {$side in {N S} ? abs($x - $partner_x) : abs($y - $partner_y)}]
    if {$partner_layer ne $layer || $offset > 1e-6} {
      lappend wrong "$name/$partner"
    }
  }
  result [expr {[llength $names] > 0 && ![llength $wrong]}] \
    "[llength $names] pins $first_pattern face $map at zero offset [lrange $wrong 0 3]"
}

# UTILIZATION
proc utilization {} {
  global block
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match *fill* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros $core_area]
}

# SCAN CHAINS
# A chain is followed from its scan input to its scan output. From each net the next stop is found
# through any buffers that repair put on it: an SCD pin, a tile's scan input or the scan output port.
proc next_stop {net scan_out} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        return [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {$pin eq "scan_in" && [[$inst getMaster] isBlock]} {
        return [list block $inst]
      }
      if {$pin eq "A" && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        lappend waiting [[$inst findITerm X] getNet]
      }
    }
  }
  return {none {}}
}

proc follow_chain {scan_in scan_out} {
  global block
  set net [[$block findBTerm $scan_in] getNet]
  set flops 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_stop $net $scan_out] kind inst
    switch $kind {
      end { return [list $flops 1] }
      none { return [list $flops 0] }
      flop {
        incr flops
        set net [[$inst findITerm Q] getNet]
      }
      block { set net [[$inst findITerm scan_out] getNet] }
    }
  }
  return [list $flops 0]
}

proc check_scan {chains} {
  global block
  set plain {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__dfxtp_* $master] || [string match sky130_fd_sc_hd__dfrtp_* $master]} {
      lappend plain [$inst getName]
    }
    if {[string match sky130_fd_sc_hd__sdfxtp_* $master]} {
      incr scan_flops
    }
  }
  result [expr {![llength $plain]}] "every flop is a scan flop ($scan_flops scan flops, [llength $plain] others [lrange $plain 0 2])"
  set stitched 0
  foreach {scan_in scan_out} $chains {
    lassign [follow_chain $scan_in $scan_out] flops closed
    result $closed "chain $scan_in to $scan_out is closed through $flops flops"
    incr stitched $flops
  }
  result [expr {$stitched == $scan_flops}] "chains hold all $scan_flops scan flops ($stitched stitched)"
}

# ROUTING LAYERS
proc check_layers {top_layer routing_layers expected_routing} {
  global block
  result [expr {$routing_layers eq $expected_routing}] "routing layers in the settings are $routing_layers ($expected_routing)"
  set top_level [[[ord::get_db] getTech] findLayer $top_layer]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
          lappend above [$net getName]
        }
      }
    }
  }
  result [expr {![llength $above]}] "no pin or supply wire above $top_layer [lrange [lsort -unique $above] 0 3]"
}

puts "checking $database against the floorplan and scan targets"

# TILE
if {$level eq "tile"} {
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  result [expr {[on_grid $width $tile_grid_x] && [on_grid $height $tile_grid_y]}] \
    [format "tile %.2f x %.2f um on the %.2f x %.2f um grid" $width $height $tile_grid_x $tile_grid_y]
  result [expr {[on_grid $tile_channel_x $tile_grid_x] && [on_grid $tile_channel_y $tile_grid_y]
                && $tile_channel_x <= 20.0 && $tile_channel_y <= 20.0}] \
    "channels $tile_channel_x and $tile_channel_y um keep the pitch on the grid and stay within 20 um"
  result [expr {abs($width / $height - 1) < 0.05}] [format "aspect ratio %.3f is near square" [expr {$width / $height}]]

  lassign [utilization] cells macros core_area
  set used [expr {$cells / $core_area}]
  result [expr {$used >= $tile_start_utilization - 0.02 && $used <= $tile_final_utilization}] \
    [format "utilization %.3f between the start %.2f and the final target %.2f" $used $tile_start_utilization $tile_final_utilization]
  result [expr {$macros == 0}] "no macros, so no keep-outs are needed"

  foreach {pattern side} {trk_n_* N trk_s_* S fb_in_* S cfg_in_* S rdbk_own_* S rdbk_pass_* S
                          clk S rst_n S scan_* S fb_out_* N cfg_out_* N rdbk_in_* N} {
    check_side $pattern $side $pin_layer_vertical
  }
  foreach {pattern side} {trk_e_* E trk_w_* W} {
    check_side $pattern $side $pin_layer_horizontal
  }
  check_facing trk_n_o* {trk_n_o trk_s_i}
  check_facing trk_n_i* {trk_n_i trk_s_o}
  check_facing trk_e_o* {trk_e_o trk_w_i}
  check_facing trk_e_i* {trk_e_i trk_w_o}
  check_facing cfg_out_* {cfg_out cfg_in}
  check_facing fb_out_* {fb_out fb_in}
  check_facing rdbk_in_* {rdbk_in rdbk_own}

  set band {}
  foreach name [ports *] {
    lassign [pin_of $name] side layer x y
    if {$side in {N S}} {
      lappend band $x
    }
  }
  set band_width [expr {[tcl::mathfunc::max {*}$band] - [tcl::mathfunc::min {*}$band]}]
  result [expr {$band_width + 2 * $sector_corridor_margin <= 120.0}] \
    [format "S-N pin band %.2f um wide, its corridor %.2f um within 120 um" $band_width [expr {$band_width + 2 * $sector_corridor_margin}]]

  # Met1 keep-outs along the die edges, so that the abstract can leave them open
  set die [$block getDieArea]
  set band [dbu_of $tile_edge_keep_out]
  set edges 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "met1"} continue
    if {[$box getDX] == [$die dx] && [$box getDY] >= $band && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
      incr edges
    } elseif {[$box getDY] == [$die dy] && [$box getDX] >= $band && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
      incr edges
    }
  }
  result [expr {$edges == 4}] "met1 keep-outs of $tile_edge_keep_out um along $edges of 4 die edges"

  check_layers $tile_top_layer $tile_routing_layers met1-met4
  check_scan {scan_in scan_out}
}

# SECTOR
proc box_of {name} {
  global block
  set box [[$block findInst $name] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc gap {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}
}

# A sector pin continues its tile pin across the ring, so both sit at the same offset.
proc check_through {edge first second} {
  global block
  set side [string tolower $edge]
  set wrong {}
  set count 0
  foreach name [ports "trk_${side}_*"] {
    regexp {^(trk_\w_\w)\[(\d+)\]$} $name -> bus bit
    set instance [expr {$bit < 24 ? $first : $second}]
    set box [[[$block findInst $instance] findITerm "$bus\[[expr {$bit % 24}]\]"] getBBox]
    lassign [pin_of $name] pin_side layer x y
    set offset [expr {$edge in {N S} ? abs($x - [um [expr {([$box xMin] + [$box xMax]) / 2}]])
                                     : abs($y - [um [expr {([$box yMin] + [$box yMax]) / 2}]])}]
    if {$offset > 1e-6} {
      lappend wrong $name
    }
    incr count
  }
  result [expr {$count == 96 && ![llength $wrong]}] "$count $edge track pins continue the pins of $first and $second [lrange $wrong 0 3]"
}

if {$level eq "sector"} {
  set tiles {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
  set placed {}
  foreach name $tiles {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result 0 "tile $name is missing"
      continue
    }
    lassign [box_of $name] x y
    result [expr {[$inst getOrient] eq "R0" && [on_grid $x $tile_grid_x] && [on_grid $y $tile_grid_y]
                  && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      [format "%s in %s at %.2f, %.2f on the %.2f x %.2f um grid" $name [$inst getOrient] $x $y $tile_grid_x $tile_grid_y]
  }
  set channel_x [gap [box_of u_tile_sw] [box_of u_tile_se]]
  set channel_y [gap [box_of u_tile_sw] [box_of u_tile_nw]]
  result [expr {$channel_x <= 20.0 && $channel_y <= 20.0 && abs($channel_x - $tile_channel_x) < 1e-6
                && abs($channel_y - $tile_channel_y) < 1e-6}] \
    [format "channels %.2f um between the columns and %.2f um between the rows, within 20 um" $channel_x $channel_y]

  # Corridors under the south tiles' pin bands, as the floorplan derives them
  set tile_master [[ord::get_db] findMaster tile]
  set band {}
  foreach mterm [$tile_master getMTerms] {
    set box [$mterm getBBox]
    if {[$mterm getSigType] eq "SIGNAL" && [$box yMin] <= 0} {
      lappend band [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set band_min [tcl::mathfunc::min {*}$band]
  set band_max [tcl::mathfunc::max {*}$band]
  set corridors {}
  foreach name {u_tile_sw u_tile_se} {
    set x [lindex [box_of $name] 0]
    set left [expr {$x + $band_min - $sector_corridor_margin}]
    set right [expr {$x + $band_max + $sector_corridor_margin}]
    lappend corridors [list $left 0 $right [lindex [box_of $name] 1]]
    result [expr {$right - $left <= 120.0}] [format "corridor under %s from %.2f to %.2f um, within 120 um" $name $left $right]
  }

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_cells} {
      lappend srams [$inst getName]
    }
  }
  result [expr {[llength $srams] == 5}] "[llength $srams] SRAMs placed"
  foreach name $srams {
    set inst [$block findInst $name]
    foreach corridor $corridors {
      result [expr {[gap [box_of $name] $corridor] > 0}] "$name keeps out of the corridor at x [format %.2f [lindex $corridor 0]]"
    }
    foreach other $srams {
      if {$other ne $name && [string compare $name $other] < 0} {
        set apart [gap [box_of $name] [box_of $other]]
        result [expr {$apart >= $sram_spacing - 1e-6}] [format "%s and %s are %.2f um apart" $name $other $apart]
      }
    }
    set halo [$inst getHalo]
    set kept [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= [dbu_of $sram_halo]}]
    result $kept "$name has a keep-out of $sram_halo um"
  }

  # Port 0 of every SRAM faces the logic band: its din0[0] pin is nearer the band than its dout1[0].
  set check_box [box_of u_control.u_check.u_sram]
  set band_centre [expr {([lindex $check_box 1] + [lindex $check_box 3]) / 2}]
  foreach name $srams {
    if {[string match *u_check* $name]} {
      set inst [$block findInst $name]
      result [expr {[$inst getOrient] eq "R0"}] "$name in [$inst getOrient]"
      continue
    }
    set inst [$block findInst $name]
    set port0 [[$inst findITerm {din0[0]}] getBBox]
    set port1 [[$inst findITerm {dout1[0]}] getBBox]
    set near0 [expr {abs([um [$port0 yMin]] - $band_centre)}]
    set near1 [expr {abs([um [$port1 yMin]] - $band_centre)}]
    result [expr {$near0 < $near1}] "$name in [$inst getOrient] turns port 0 to the logic band"
  }

  # Far faces keep a clear band of about 20 um for the port-1 ties.
  set die [$block getDieArea]
  set die_box [list 0 0 [um [$die xMax]] [um [$die yMax]]]
  foreach name $srams {
    if {[string match *u_check* $name]} continue
    lassign [box_of $name] x1 y1 x2 y2
    set inst [$block findInst $name]
    set far_y [expr {[$inst getOrient] eq "R0" ? $y2 : $y1}]
    set limit_y [expr {[$inst getOrient] eq "R0" ? [lindex [box_of u_tile_sw] 1] : 0}]
    set far_x [expr {[lindex $die_box 2] - $x2}]
    foreach other [concat $srams $tiles] {
      if {$other eq $name} continue
      lassign [box_of $other] ox1 oy1 ox2 oy2
      if {$ox1 > $x2 && $oy2 > $y1 && $oy1 < $y2} {
        set far_x [expr {min($far_x, $ox1 - $x2)}]
      }
    }
    set clear_y [expr {abs($limit_y - $far_y)}]
    set clear [expr {min($clear_y, $far_x)}]
    result [expr {$clear >= $sram_clear_band - 0.5}] [format "%s keeps %.2f um clear on its far faces" $name $clear]
  }

  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  result [expr {$soft >= 2}] "$soft soft blockages keep the control logic out of the channels"

  lassign [utilization] cells macros core_area
  set used [expr {$cells / ($core_area - $macros)}]
  result [expr {$used <= $place_density(sector)}] [format "cells fill %.3f of the area left by the macros" $used]

  foreach {pattern side} {trk_n_* N trk_s_* S fb_in_* S fb_out_* N ahb_* S clk S rst_n S scan_* S} {
    check_side $pattern $side $pin_layer_vertical
  }
  foreach {pattern side} {trk_e_* E trk_w_* W} {
    check_side $pattern $side $pin_layer_horizontal
  }
  check_facing trk_n_o* {trk_n_o trk_s_i}
  check_facing trk_n_i* {trk_n_i trk_s_o}
  check_facing trk_e_o* {trk_e_o trk_w_i}
  check_facing trk_e_i* {trk_e_i trk_w_o}
  check_facing fb_out_* {fb_out fb_in}
  check_through N u_tile_nw u_tile_ne
  check_through S u_tile_sw u_tile_se
  check_through E u_tile_se u_tile_ne
  check_through W u_tile_sw u_tile_nw

  check_layers $sector_top_layer $sector_routing_layers met1-met5
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  check_scan $chains
}

if {$failures} {
  puts "$failures of $checks checks failed"
  exit 1
}
puts "all $checks checks passed"
