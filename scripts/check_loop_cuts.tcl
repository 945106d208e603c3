# Usage: ODB=build/tile/4_place.odb openroad -no_init -exit scripts/check_loop_cuts.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
source $root_dir/flow/loops.tcl

proc fail {message} {
  puts "check_loop_cuts: FAIL $message"
  exit 1
}

# INPUTS
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "no readable database in ODB"
}
read_db $::env(ODB)
read_liberty $cell_lib(ss)

# One clock gate per cluster, so the cluster count comes from the design itself.
set clusters 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "g_cluster*u_clock_gate*" [$inst getName]] && [string match "*sdlclkp*" [[$inst getMaster] getName]]} {
    incr clusters
  }
}
if {$clusters == 0} {
  fail "no cluster clock gate found"
}
set expected [expr {96 + 9 * $clusters}]

# CUT CELLS
# Every incoming track, every LUT output and every cluster carry-out enters the switch box through one.
detach_loop_cuts
if {[llength $loop_cut_links] != $expected} {
  fail "[llength $loop_cut_links] cut cells, expected $expected"
}

# LOOPS
# With the cut cells' outputs detached, the timer must find no loop at all: every combinational loop
# of the fabric then passes a cut cell.
set report [file join [file dirname $::env(ODB)] loop_cuts.txt]
report_disabled_edges > $report
set input [open $report]
set loops 0
foreach line [split [read $input] \n] {
  if {[regexp {\sloop$} $line]} {
    incr loops
    if {$loops <= 5} {
      puts "  loop arc outside the cut cells: $line"
    }
  }
}
close $input
if {$loops} {
  fail "$loops loop arcs remain with the cut cells detached"
}
puts "check_loop_cuts: $expected cut cells, no loop without them"
puts "check_loop_cuts: PASS"
