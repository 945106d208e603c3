# LOOP CUTS
# OpenSTA breaks combinational loops at gates of its own choosing and ignores set_disable_timing when
# it does, so the fabric's loops would be cut inside crossbars and LUTs, hiding real paths, and every
# repair move would relevel the whole tile. While the flow times and repairs timing, the cut cells'
# outputs are detached. The timer then sees the loops cut exactly where the constraints cut them.
# Slew and capacitance need no loop-free graph, so electrical repair runs with the cut cells attached
# and reaches the nets that they drive.
proc detach_loop_cuts {} {
  global loop_cut_links
  set loop_cut_links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*g_cut_*.u_cut" [$inst getName]]} continue
    set output [$inst findITerm X]
    lappend loop_cut_links [list $output [$output getNet]]
    $output disconnect
  }
  puts "loop cuts detached: [llength $loop_cut_links]"
}

proc attach_loop_cuts {} {
  global loop_cut_links
  foreach link $loop_cut_links {
    lassign $link output net
    $output connect $net
  }

  # The timer relevels only around the reconnected pins and misses the loops that they close, and the
  # next repair_design stopped on an assertion in BfsIterator::enqueue. The graph is built afresh, and
  # the constraints stay.
  sta::network_changed_non_sdc

  # The resizer keeps its list of drivers from the old graph, and repair_design then failed on it
  # (ORD-2018). Removing a buffer always drops the list, so a buffer goes in front of one load of a cut
  # cell and is removed again, which leaves the netlist and the cut cell's net as they were (the
  # message counts every buffer removed in the session). The resizer refuses parasitics of nets that
  # changed outside it (EST-0104), so they are estimated afresh first.
  estimate_parasitics -placement
  set output [get_pins [string map {\\ {}} [[[lindex $loop_cut_links 0 0] getInst] getName]]/X]
  set load [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] 0]
  set probe [insert_buffer -load_pins $load -buffer_cell sky130_fd_sc_hd__buf_1 -buffer_name loop_cut_probe]
  remove_buffers $probe
  puts "loop cuts attached: [llength $loop_cut_links]"
  set loop_cut_links {}
}
