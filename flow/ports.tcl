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
