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

# Every output that a tile pin drives straight gets its port buffer once the placer has run, placed
# at the port, where legalization keeps it on the ring. Sign-off wants a buffer at every port that
# switches; a buffer placed by the global placer was pushed off the crowded ring above u_tile_nw
# (R41, R42), and without one 193 outputs failed the check (R43).
proc buffer_tile_outputs {buffer_cell tiles} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set drivers [$net getITerms]
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getName] ni $tiles} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
    incr count
  }
  puts "outputs buffered at the port: $count"
}

# After global placement every port buffer moves to its port, inside the core, and legalization
# places it on the ring. Timing-driven placement had pulled port buffers towards their logic, up to
# 650 um from the port: the port's own net then crossed the sector on met4 into one buffer's gate,
# with an antenna ratio of 758 that no diode mended (ahb_hwdata[7], R43), and the port budgets count
# on a buffer at the port. The clock port keeps the root of its tree.
proc move_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || $net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} continue
    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    incr count
  }
  puts "port buffers moved to their ports: $count"
}
