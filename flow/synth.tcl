source [file join [file dirname [info script]] settings.tcl]

file mkdir $build_dir

# SOURCES
set folders(tile) {common tile}
set folders(sector) {common tile sector}
set rtl_files {}
foreach folder $folders($level) {
  lappend rtl_files {*}[lsort [glob -nocomplain $root_dir/rtl/$folder/*.sv]]
}

set slang_options [list --top $level]
if {$level eq "sector"} {
  # The tile is a hardened block here. Its ports come from its RTL, its views from its own flow.
  lappend slang_options --blackboxed-module tile
}

# Kit cells instantiated in the RTL stay black boxes and keep their instance names.
yosys read_liberty -lib $cell_lib(ss)
if {$level eq "sector"} {
  foreach cell $sram_cells {
    yosys read_liberty -lib $sram_dir/lib/${cell}_TT_1p8V_25C.lib
  }
}
yosys read_slang {*}$slang_options {*}$rtl_files
yosys hierarchy -check -top $level
yosys proc

# The tile is linked by name as a hardened block, so its instances must not carry the parameters
# that the front end copies onto a black box.
if {$level eq "sector"} {
  yosys tee -q -o $build_dir/tile_cells.il dump t:tile
  set input [open $build_dir/tile_cells.il]
  set parameters {}
  foreach {match parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $input]] {
    dict set parameters $parameter 1
  }
  close $input
  file delete $build_dir/tile_cells.il
  foreach parameter [dict keys $parameters] {
    yosys setparam -unset $parameter t:tile
  }
}

# VOTED REGISTERS
# Every register copy marked keep in the RTL stays a flop of its own, or the three copies of a vote merge.
yosys setattr -set keep 1 w:* a:keep %i %ci1 t:*dff* %i

# GENERIC SYNTHESIS
# Adders stay with the default lookahead map, never the kit's full adders.
yosys synth -top $level -flatten -noabc
yosys delete t:\$scopeinfo
yosys opt_clean -purge

# FLOPS
# Only the plain flop has a scan twin in the kit, so enables and resets become logic ahead of it.
yosys dfflegalize -cell {$_DFF_P_} 01
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*
yosys dfflibmap -liberty $cell_lib(ss)
yosys opt

# MAPPING
set abc_options [list -liberty $cell_lib(ss) -D $synth_delay_target_ps]
foreach pattern $dont_use_cells {
  lappend abc_options -dont_use $pattern
}
yosys abc {*}$abc_options
yosys opt_clean -purge

# TIES AND FEEDTHROUGHS
yosys hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
yosys setundef -zero
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X
yosys opt_clean -purge
yosys check -assert
foreach pattern $dont_use_cells {
  yosys select -assert-none t:$pattern
}

# NETLIST
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
yosys write_json $build_dir/1_synth.json

# CELL COUNTS
proc selected {args} {
  global build_dir
  set list_file $build_dir/select.txt
  yosys tee -q -o $list_file select -list {*}$args
  set input [open $list_file]
  set names {}
  foreach line [split [read $input] \n] {
    if {[regexp {^[^/]+/(.+)$} $line -> name]} {
      lappend names $name
    }
  }
  close $input
  file delete $list_file
  return $names
}

yosys tee -q -o $build_dir/synth_stat.txt stat -liberty $cell_lib(ss)
set all_cells [llength [selected t:sky130_fd_sc_hd__*]]
set buffers [llength [selected t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_*]]
set flops [llength [selected t:sky130_fd_sc_hd__dfxtp_*]]

# VOTED COPIES
# The copies carry the names copy_a, copy_b and copy_c, and each needs its two partners.
foreach suffix {a b c} {
  set copies($suffix) {}
  foreach cell [selected t:sky130_fd_sc_hd__dfxtp_* c:*.copy_${suffix}* %i] {
    lappend copies($suffix) [string map [list .copy_$suffix .copy_?] $cell]
  }
}
set missing {}
foreach name [lsort -unique [concat $copies(a) $copies(b) $copies(c)]] {
  foreach suffix {a b c} {
    if {$name ni $copies($suffix)} {
      lappend missing [string map [list .copy_? .copy_$suffix] $name]
    }
  }
}

set output [open $build_dir/synth_stat.txt a]
puts $output "kit cells: $all_cells"
puts $output "kit cells without buffers: [expr {$all_cells - $buffers}]"
puts $output "flops: $flops"
puts $output "voted register bits: [llength $copies(a)], flops in them: [expr {[llength $copies(a)] + [llength $copies(b)] + [llength $copies(c)]}]"
puts $output "voted register copies missing: [llength $missing] $missing"
close $output
if {[llength $missing]} {
  error "voted register copies missing: $missing"
}
