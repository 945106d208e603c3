# FLOORPLAN
set south_pin_gap 5.0                  ;# um; pins closer than this form one group
set south_pin_margin 2.0               ;# um beyond a group's outer pins

# PLACEMENT
set place_density(sector) 0.40
set global_placement_options(sector) {-timing_driven}

# SECTOR BACK END
set sector_clock_layers met3-met5
set sector_clock_buffer sky130_fd_sc_hd__clkbuf_16
set sector_clock_tap sky130_fd_sc_hd__buf_16
set sector_clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set sector_clock_pads {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set sector_clock_spacing 700.0          ;# um between trunk and branch buffers
set sector_clock_pad_delay 0.2          ;# ns, about one clkbuf_1 at ss
set sector_clock_tolerance 0.025        ;# ns
set tile_flow_views_dir $root_dir/build/tile/flow_views  ;# the tile's views from its routed database
set tile_clock_insertion_file(ss) $tile_flow_views_dir/tile_clock_insertion_ss_100C_1v60.txt
set tile_clock_insertion_file(ff) $tile_flow_views_dir/tile_clock_insertion_ff_n40C_1v95.txt
set sector_hold_margin 0.05             ;# ns; 0.02 left fb_in_addr[1] at -0.013 ns at ff once routed and extracted (R32)
set sector_repair_utilization 95        ;# the macros alone cover 73% of the sector
set sector_slew_margin 50               ;# percent, so that the diodes added after repair break no limit
set sector_cap_margin 20                ;# percent
set sector_max_wire_length 800          ;# um, so that no net gathers many diodes and their load
set sector_layer_adjustments {met1 0.3 met2 0.25 met3 0.1 met4 0.1 met5 0.0}  ;# held back for pin access and the detailed router
set sector_diode_cell sky130_fd_sc_hd__diode_2
set sector_antenna_ratio_margin 30
set sector_antenna_route_rounds 0       ;# rounds on routed wires left router shorts at the tiles (R39)
set sector_detail_route_iterations 64
set sector_clean_antenna_rounds 2       ;# 121 antenna nets to 20 and 8 on a trial sector, about 22 minutes; a third round reached 7
set sector_eco_antenna_rounds 3
set sector_filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set sector_extraction_rules(ss) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set sector_extraction_rules(ff) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
