# PATH GROUPS
# The worst slack of each group, for flat timing and for timing on the tile's views alike. Sector
# ports count by group, a tile pin group takes every path through that group's pins on all four
# tiles, and the control group holds the register paths that stay outside the tiles. A tile's input
# pin is the endpoint of its paths on the views, which -through still matches.
set timing_groups {
  "sector in fb_in"        -from    {get_ports fb_in_*}
  "sector in trk_s_i"      -from    {get_ports trk_s_i*}
  "sector in trk_n_i"      -from    {get_ports trk_n_i*}
  "sector in trk_e_i"      -from    {get_ports trk_e_i*}
  "sector in trk_w_i"      -from    {get_ports trk_w_i*}
  "sector in ahb"          -from    {get_ports -filter "direction == input" ahb_h*}
  "sector in rst_n"        -from    {get_ports rst_n}
  "sector in scan_en"      -from    {get_ports scan_en}
  "sector in scan_in"      -from    {get_ports scan_in*}
  "sector out fb_out"      -to      {get_ports fb_out_*}
  "sector out trk_s_o"     -to      {get_ports trk_s_o*}
  "sector out trk_n_o"     -to      {get_ports trk_n_o*}
  "sector out trk_e_o"     -to      {get_ports trk_e_o*}
  "sector out trk_w_o"     -to      {get_ports trk_w_o*}
  "sector out ahb"         -to      {get_ports -filter "direction == output" ahb_h*}
  "sector out scan_out"    -to      {get_ports scan_out*}
  "tile in trk_s_i"        -through {get_pins u_tile_*/trk_s_i*}
  "tile in trk_n_i"        -through {get_pins u_tile_*/trk_n_i*}
  "tile in trk_e_i"        -through {get_pins u_tile_*/trk_e_i*}
  "tile in trk_w_i"        -through {get_pins u_tile_*/trk_w_i*}
  "tile in fb_in"          -through {get_pins u_tile_*/fb_in_*}
  "tile in cfg_in"         -through {get_pins u_tile_*/cfg_in_*}
  "tile in rdbk_in"        -through {get_pins u_tile_*/rdbk_in_*}
  "tile in rst_n"          -through {get_pins u_tile_*/rst_n}
  "tile in scan_en"        -through {get_pins u_tile_*/scan_en}
  "tile in scan_in"        -through {get_pins u_tile_*/scan_in}
  "tile out trk_s_o"       -through {get_pins u_tile_*/trk_s_o*}
  "tile out trk_n_o"       -through {get_pins u_tile_*/trk_n_o*}
  "tile out trk_e_o"       -through {get_pins u_tile_*/trk_e_o*}
  "tile out trk_w_o"       -through {get_pins u_tile_*/trk_w_o*}
  "tile out fb_out"        -through {get_pins u_tile_*/fb_out_*}
  "tile out cfg_out"       -through {get_pins u_tile_*/cfg_out_*}
  "tile out rdbk_own"      -through {get_pins u_tile_*/rdbk_own_*}
  "tile out rdbk_pass"     -through {get_pins u_tile_*/rdbk_pass_*}
  "tile out scan_out"      -through {get_pins u_tile_*/scan_out}
}
proc control_registers {kind} {
  set pins {}
  foreach pin [all_registers -$kind] {
    if {![string match "u_tile_*" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# One line a group and check, tab-separated: the slack, and the start and end of the worst path,
# or none. One search a corner gives the longest and the shortest paths together.
proc group_slacks {} {
  global timing_groups
  set lines {}
  set groups $timing_groups
  lappend groups "control registers" -control {}
  foreach {label option query} $groups {
    if {$option eq "-control"} {
      set selection [list -from [control_registers clock_pins] -to [control_registers data_pins]]
    } else {
      set objects [eval $query]
      if {[llength $objects] == 0} {
        error "no object matches the group $label ($query)"
      }
      set selection [list $option $objects]
    }
    foreach corner {ss ff} {
      set worst [dict create]
      foreach path [find_timing_paths {*}$selection -path_delay min_max -corner $corner -group_path_count 1] {
        set check [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
        if {![dict exists $worst $check] || [get_property $path slack] < [get_property [dict get $worst $check] slack]} {
          dict set worst $check $path
        }
      }
      foreach check {setup hold} {
        if {![dict exists $worst $check]} {
          lappend lines [join [list $label "$check $corner" none - -] \t]
          continue
        }
        set path [dict get $worst $check]
        lappend lines [join [list $label "$check $corner" [format %.3f [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
      }
    }
  }
  return $lines
}

# The header gives the mean clock arrival that the port budgets count from at each corner.
proc write_group_slacks {file header} {
  set output [open $file w]
  puts $output "# $header"
  puts $output [format "# mean clock arrival: ss %.3f ff %.3f" [mean_clock_arrival clk ss] [mean_clock_arrival clk ff]]
  foreach line [group_slacks] {
    puts $output $line
  }
  close $output
}
