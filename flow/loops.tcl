# LOOP CUTS
# OpenSTA breaks combinational loops at gates of its own choosing and ignores set_disable_timing when
# it does, so the fabric's loops would be cut inside crossbars and LUTs, hiding real paths, and every
# repair move would relevel the whole tile. While the flow times and repairs, the cut cells' outputs
# are detached. The timer then sees the loops cut exactly where the constraints cut them.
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
  puts "loop cuts attached: [llength $loop_cut_links]"
  set loop_cut_links {}
}
