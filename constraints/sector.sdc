# The flow places and repairs in its own mode, at the functional period with the scan enable free,
# so that the enable net and the shift paths are repaired too.
set mode $::env(SIGNOFF_MODE)
set period [dict get {func 13.333 shift 50.0 flow 13.333} $mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
if {$mode eq "func"} {
  # Functional mode holds the scan enable low. Shift mode leaves it free, so both values are timed.
  set_case_analysis 0 [get_ports scan_en]
}

# LANE STROBES
# A tile passes only the strobes of the tile above it, so bit 1 of its outgoing strobes and run level
# is a constant 0 inside the tile. The timing view has no arc for a constant, so the case is stated
# here, and the north tiles' bit-1 inputs need no check.
set_case_analysis 0 [get_pins {u_tile_sw/cfg_out_wr[1] u_tile_sw/cfg_out_rd[1] u_tile_sw/cfg_out_run[1]}]
set_case_analysis 0 [get_pins {u_tile_se/cfg_out_wr[1] u_tile_se/cfg_out_rd[1] u_tile_se/cfg_out_run[1]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have only a typical view, so their own delays carry 10% in both directions.
set srams [get_cells -filter "ref_name =~ sky130_sram_1kbyte_1rw1r_*" *]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# DRIVE, LOAD AND SLEW
# The timing views are written without a driving cell, since write_timing_model would fold the clock
# port's driver into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# The SRAM views limit the address and mask pins to 0.04 ns, which no driver meets at ss. The flow
# reads copies without that limit, so these pins are held to this design limit instead.
set_max_transition 1.5 [current_design]

# PORT BUDGETS
# Counted from the mean clock arrival at the sector's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Frame bus to and from the adjacent sectors, and the routing tracks: 40% each side.
set neighbour_inputs [get_ports {fb_in_* trk_*_i*}]
set neighbour_outputs [get_ports {fb_out_* trk_*_o*}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $neighbour_inputs
set_input_delay {*}$outside -min 0 $neighbour_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $neighbour_outputs
set_output_delay {*}$outside -min 0 $neighbour_outputs

# AHB-Lite from the controller at the foot of the column: 50% each side. The reset and the scan
# ports come from the same controller and are timed alike.
set controller_inputs [get_ports -filter "direction == input" {ahb_h* rst_n scan_en scan_in*}]
set controller_outputs [get_ports -filter "direction == output" {ahb_h* scan_out*}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $controller_inputs
set_input_delay {*}$outside -min 0 $controller_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $controller_outputs
set_output_delay {*}$outside -min 0 $controller_outputs

# In shift mode the scan enable also forces every track output low, a path from pin to pin through
# the tiles, so the enable takes 20% of the period there.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports scan_en]
}

# The flow's own mode times both modes at the functional period. The enable only changes in shift
# mode, so its latest arrival there is 20% of the shift period counted back from the end of that
# period (-26.667 ns), and repair spends no effort on paths that only the short period makes long.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max [expr {0.2 * 50.0 - (50.0 - $period)}] [get_ports scan_en]
}

# SCAN DATA IN FUNCTIONAL MODE
# With the scan enable held at 0, every scan flop takes its functional input, so no value on a scan
# input is ever captured. The tile views carry their scan_in arc whatever the enable, since they are
# written in shift mode, which would otherwise time each chain's wire from the south edge to the
# farthest tile within the functional period. scripts/check_scan_inputs.tcl proves the path false on
# the final databases of both levels (make check-scan-inputs): each scan input reaches, through
# buffers and inverters only, scan-data pins and tile scan inputs whose enables are then 0.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
}
