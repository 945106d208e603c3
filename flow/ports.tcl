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

# After global placement the buffer of every port that does not face a tile moves to its port, inside
# the core, and legalization places it on the ring. Timing-driven placement had pulled such buffers
# towards their logic, up to 650 um from the port: the port's own net then crossed the control strip
# on met4 into one buffer's gate, with an antenna ratio of 758 that no diode mended (ahb_hwdata[7],
# R43), and the port budgets count on a buffer at the port. Ports that face a tile keep the placer's
# place, beside the port (R43); the clock port keeps the root of its tree.
proc move_port_buffers {tiles} {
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
    set faces_tile 0
    foreach iterm [$buffer getITerms] {
      set other [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $other eq "NULL" || $other eq $net} continue
      foreach pin [$other getITerms] {
        if {[[$pin getInst] getName] in $tiles} {
          set faces_tile 1
        }
      }
    }
    if {$faces_tile} continue
    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    incr count
  }
  puts "port buffers moved to their ports: $count"
}
