# TILE BACK END
TILE_PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TILE_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
TILE_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

.PHONY: tile-cts tile-global tile-route tile-eco tile-final tile-gds tile-handoff
tile-cts: $(B)/tile/5_cts.odb
tile-global: $(B)/tile/6_1_global.odb
tile-route: $(B)/tile/6_route.odb
tile-eco: $(B)/tile/6_eco.odb
tile-final: $(B)/tile/final.odb
tile-gds: $(B)/tile/final.gds
tile-handoff: $(B)/tile/final.gds $(TILE_VIEWS) $(B)/tile/views/tile.v \
              $(foreach corner,$(TILE_CORNERS),$(B)/tile/views/tile_$(corner).spef)

$(B)/tile/cts.sig: $(B)/tile/4_place.odb FORCE
	@$(SIGN) $@ $< flow/tile/cts.tcl flow/checks.tcl flow/loops.tcl constraints/tile.sdc $(SETTINGS)
$(B)/tile/5_cts.odb: $(B)/tile/cts.sig
	$(call run,cts,LEVEL=tile SIGNOFF_MODE=flow $(OPENROAD) flow/tile/cts.tcl)

$(B)/tile/global.sig: $(B)/tile/5_cts.odb FORCE
	@$(SIGN) $@ $< flow/tile/global_route.tcl flow/checks.tcl flow/loops.tcl constraints/tile.sdc $(SETTINGS)
$(B)/tile/6_1_global.odb: $(B)/tile/global.sig
	$(call run,global_route,LEVEL=tile SIGNOFF_MODE=flow $(OPENROAD) flow/tile/global_route.tcl)

$(B)/tile/route.sig: $(B)/tile/6_1_global.odb FORCE
	@$(SIGN) $@ $< flow/tile/route.tcl flow/checks.tcl $(SETTINGS)
$(B)/tile/6_route.odb: $(B)/tile/route.sig
	$(call run,route,LEVEL=tile $(OPENROAD) flow/tile/route.tcl)

# The ECO adds antenna diodes on the routed wires, then routes the changed nets again. It stands
# beside the chain until one of its runs has routed clean: its detailed route redoes the whole tile
# (run records R29), and finishing still reads 6_route.odb.
$(B)/tile/eco.sig: $(B)/tile/6_route.odb FORCE
	@$(SIGN) $@ $< flow/tile/eco.tcl flow/checks.tcl flow/reroute.tcl $(SETTINGS)
$(B)/tile/6_eco.odb: $(B)/tile/eco.sig
	$(call run,eco,LEVEL=tile $(OPENROAD) flow/tile/eco.tcl)

$(B)/tile/final.sig: $(B)/tile/6_route.odb FORCE
	@$(SIGN) $@ $< flow/tile/finish.tcl flow/checks.tcl $(SETTINGS)
$(B)/tile/final.odb $(B)/tile/final.def $(B)/tile/final.v &: $(B)/tile/final.sig
	$(call run,finish,LEVEL=tile $(OPENROAD) flow/tile/finish.tcl)

$(B)/tile/final.gds: $(B)/tile/final.def flow/stream_gds.py
	$(call run,gds,$(PYTHON_EXE) flow/stream_gds.py $(TILE_PLATFORM_DIR)/sky130hd.lyt $< \
	  $(TILE_CELL_GDS) $@ $(PLATFORM_LEF))

# The timing views write the extracted parasitics of their corner on the way.
$(B)/tile/views/tile.v: $(B)/tile/views.sig
	$(call run,views_netlist,LEVEL=tile VIEW=netlist $(OPENROAD) flow/tile/views.tcl)
$(foreach corner,$(TILE_CORNERS),$(B)/tile/views/tile_$(corner).spef): $(B)/tile/views/tile_%.spef: $(B)/tile/views/tile_%.lib ;

