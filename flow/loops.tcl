# LOOP CUTS
# OpenSTA breaks combinational loops at gates of its own choosing and ignores set_disable_timing when
# it does, so the fabric's loops would be cut inside crossbars and LUTs, hiding real paths, and every
# repair move would relevel the whole tile. While the flow times and repairs, the cut cells' outputs
# are detached. The timer then sees the loops cut exactly where the constraints cut them.
# The resizer keeps its list of drivers from before the cut cells were detached or attached, and
# repair_design then stopped on a pin that had left its net (ORD-2018). Removing a buffer always
# drops that list, so a buffer goes in front of one load of the first cut cell and is removed again,
# which leaves the netlist as it was. The resizer refuses parasitics of nets that changed outside it
# (EST-0104), so they are estimated afresh first.
proc refresh_resizer {} {
  global loop_cut_probe
  estimate_parasitics -placement
  set inst [lindex [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] *g_cut_*.u_cut] 0]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [string map {\\ {}} $inst]/A]] -filter "direction==input"]
  set probe [insert_buffer -load_pins [lindex $loads 0] -buffer_cell sky130_fd_sc_hd__buf_1 -buffer_name loop_cut_probe]
  remove_buffers $probe
}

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
