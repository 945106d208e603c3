# Usage: sta -no_init -exit scripts/sta_loop_ring.tcl (RING_NETLIST=FILE reads another ring)
set root_dir [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "sta_loop_ring: FAIL $message"
  exit 1
}

# INPUTS
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {![file readable $liberty]} {
  fail "no Liberty at $liberty"
}

set case_dir $root_dir/build/sta_loop_ring
file mkdir $case_dir
if {[info exists ::env(RING_NETLIST)]} {
  set netlist $::env(RING_NETLIST)
} else {
  set netlist $case_dir/ring.v
  set output [open $netlist w]
  puts $output {module ring (input start, output tap);
  wire nand_out, cut_out, inv_out;
  sky130_fd_sc_hd__nand2_1 u_nand (.A(start), .B(inv_out), .Y(nand_out));
  sky130_fd_sc_hd__buf_2 u_cut (.A(nand_out), .X(cut_out));
  sky130_fd_sc_hd__inv_1 u_inv (.A(cut_out), .Y(inv_out));
  assign tap = inv_out;
endmodule}
  close $output
}
if {![file readable $netlist]} {
  fail "no readable netlist at $netlist"
}

# RING
if {[catch {
  read_liberty $liberty
  read_verilog $netlist
  link_design ring
} message]} {
  fail "cannot read the ring: $message"
}
puts "sta_loop_ring: OpenSTA [sta::version], $netlist"

proc timer_view {label} {
  sta::redirect_string_begin
  report_disabled_edges
  set edges [sta::redirect_string_end]
  sta::redirect_string_begin
  check_setup -verbose -loops
  set loops [sta::redirect_string_end]
  puts "sta_loop_ring: $label"
  foreach line [split "$edges\n$loops" \n] {
    if {[string trim $line] ne ""} {
      puts "  $line"
    }
  }
  return [list [lsort [split [string trim $edges] \n]] [string match "*There is 1 combinational loop*" $loops]]
}

# EXPECTED OUTCOME
# The check passes while the timer ignores the disabled arcs, which is the cause given in the pending
# row tile:constrained:loops/*. Any other outcome fails, so that a release of OpenSTA that honours
# them shows up here and the row can be revisited.

# The buffer's arc is the one that the tile's constraints disable at every switch-box cut.
set_disable_timing -from A -to X [get_cells u_cut]
lassign [timer_view "cut buffer u_cut A to X disabled"] edges loop
if {$edges ne [list "u_cut A X constraint" "u_nand B Y loop"]} {
  fail "disabled edges changed: expected the constraint on u_cut A X and the timer's own loop arc u_nand B Y"
}
if {!$loop} {
  fail "check_setup no longer reports the loop with u_cut A to X disabled"
}

# Naming the timer's own arc instead does not clear the loop either.
unset_disable_timing -from A -to X [get_cells u_cut]
set_disable_timing -from B -to Y [get_cells u_nand]
lassign [timer_view "timer's own arc u_nand B to Y disabled"] edges loop
if {$edges ne [list "u_nand B Y constraint, loop"]} {
  fail "disabled edges changed: expected u_nand B Y as both constraint and loop arc"
}
if {!$loop} {
  fail "check_setup no longer reports the loop with u_nand B to Y disabled"
}

puts "sta_loop_ring: the timer still cuts the ring at u_nand B to Y, and check_setup reports the loop either way"
puts "sta_loop_ring: PASS"
