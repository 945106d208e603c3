# Every input that drives logic gets one port buffer. buffer_ports passes over inputs that feed only
# macro pins, and scan inputs have no load until their chain is stitched, so those are found here.
proc buffer_bare_inputs {buffer_cell} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set first_load [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sky130_fd_sc_hd__buf_* [$first_load getName]]} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
      -buffer_name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
  }
}

# After global placement each port buffer gets its place by the side that its port is on. A buffer
# of a port that faces no tile moves to its port, inside the core, and legalization places it on the
# ring. Timing-driven placement had pulled such buffers towards their logic, up to 650 um from the
# port: the port's own net then crossed the control strip on met4 into one buffer's gate, with an
# antenna ratio of 758 that no diode mended (ahb_hwdata[7], R43), and the port budgets count on a
# buffer at the port. The clock port keeps the root of its tree.
#
# A buffer between a port and a tile pin on the north edge goes into the north ring exactly on its
# pin's column, in a staircase that puts consecutive pins in consecutive rows. The tile's north pins
# stand 0.55 um apart in a 97 um band, so each of the ten rows gets every tenth pin and the buffers
# do not overlap, and each net runs straight down through the ring. Piled at their ports instead, 94 of
# them filled the first rows above u_tile_nw's band and global routing sent the north nets around
# the tile (R45). On the east and west edges the pins stand 5.44 um apart, and those buffers move to
# their ports. On the south edge a tile-facing port is the end of a corridor, and its buffer keeps
# the placer's place.
proc move_port_buffers {tiles} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  set north {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || $net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} continue
    set tile ""
    foreach iterm [$buffer getITerms] {
      set other [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $other eq "NULL" || $other eq $net} continue
      foreach pin [$other getITerms] {
        if {[[$pin getInst] getName] in $tiles} {
          set tile [$pin getInst]
        }
      }
    }
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$tile ne "" && [$box yMax] == [$die yMax]} {
      lappend north [list $port_x $buffer $tile]
      continue
    }
    if {$tile ne "" && [$box yMin] == [$die yMin]} continue
    set master [$buffer getMaster]
    set x [expr {min(max($port_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    incr moved
  }

  # NORTH STAIRCASE
  # The row next to the tile stays free (floorplan), so the staircase starts one row above it.
  if {[llength $north]} {
    set tile_top [[[lindex [lindex $north 0] 2] getBBox] yMax]
    set first_row [expr {$tile_top + $row_height}]
    set rows [expr {([$core yMax] - $first_row) / $row_height}]
    set step 0
    foreach entry [lsort -integer -index 0 $north] {
      lassign $entry port_x buffer
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr {$port_x - $width / 2}] [expr {$first_row + ($step % $rows) * $row_height}]
      incr step
    }
    puts "north ring: [llength $north] port buffers in a staircase of $rows rows"
  }
  puts "port buffers moved to their ports: $moved"
}
