# SECTOR BACK END
SECTOR_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SECTOR_SRAM_GDS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
SECTOR_TILE_GDS := $(wildcard $(B)/tile/final.gds)
SECTOR_TIMING := $(foreach stage,5_cts 6_route 6_eco,$(foreach mode,func shift,$(B)/sector/reports/$(stage)_$(mode).txt))

.PHONY: sector-cts sector-route sector-eco sector-final sector-gds sector-timing sector-signoff-timing
sector-cts: $(B)/sector/5_cts.odb
sector-route: $(B)/sector/6_route.odb
sector-eco: $(B)/sector/6_eco.odb
sector-final: $(B)/sector/final.odb
sector-gds: $(B)/sector/final.gds
sector-timing: $(SECTOR_TIMING)

$(B)/sector/cts.sig: $(B)/sector/4_place.odb $(TILE_CLOCK_INSERTION) FORCE
	@$(SIGN) $@ $< $(TILE_VIEWS) $(TILE_CLOCK_INSERTION) flow/sector/cts.tcl flow/checks.tcl constraints/sector.sdc $(SECTOR_SETTINGS)
$(B)/sector/5_cts.odb: $(B)/sector/cts.sig
	$(call run,cts,LEVEL=sector SIGNOFF_MODE=flow $(OPENROAD) flow/sector/cts.tcl)

$(B)/sector/route.sig: $(B)/sector/5_cts.odb FORCE
	@$(SIGN) $@ $< flow/sector/route.tcl flow/checks.tcl flow/reroute.tcl constraints/sector.sdc $(SECTOR_SETTINGS)
$(B)/sector/6_1_global.odb $(B)/sector/6_route.odb &: $(B)/sector/route.sig
	$(call run,route,LEVEL=sector SIGNOFF_MODE=flow $(OPENROAD) flow/sector/route.tcl)

# The ECO reads the parasitics that the routed database's timing run extracts.
$(B)/sector/eco.sig: $(B)/sector/6_route.odb $(B)/sector/reports/6_route_func.txt FORCE
	@$(SIGN) $@ $< flow/sector/eco.tcl flow/checks.tcl flow/reroute.tcl constraints/sector.sdc $(SECTOR_SETTINGS)
$(B)/sector/6_eco.odb: $(B)/sector/eco.sig
	$(call run,eco,LEVEL=sector SIGNOFF_MODE=flow $(OPENROAD) flow/sector/eco.tcl)

# Finishing takes the routed database. The ECO stage stays beside it, since its rerouted nets still
# come out slower than the routed ones.
$(B)/sector/final.sig: $(B)/sector/6_route.odb FORCE
	@$(SIGN) $@ $< flow/sector/finish.tcl flow/checks.tcl $(SECTOR_SETTINGS)
$(B)/sector/final.odb $(B)/sector/final.def $(B)/sector/final.v &: $(B)/sector/final.sig
	$(call run,finish,LEVEL=sector $(OPENROAD) flow/sector/finish.tcl)

# The technology file names its LEFs relative to the DEF's folder, so it is written beside the DEF.
$(B)/sector/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(SRAM_LEFS) $(B)/tile/views/tile.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_LEF) $(SRAM_LEFS) $(B)/tile/views/tile.lef --reference-dir $(B)/sector

# Until the tile has a GDS of its own, the sector streams with the tile as an empty cell.
$(B)/sector/final.gds: $(B)/sector/final.def $(B)/sector/klayout.lyt $(SECTOR_TILE_GDS)
	$(call run,gds,GDS_ALLOW_EMPTY=$(if $(SECTOR_TILE_GDS),,tile) klayout -zz -rd design_name=sector \
	  -rd in_def=$< -rd in_files="$(SECTOR_CELL_GDS) $(SECTOR_SRAM_GDS) $(SECTOR_TILE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(B)/sector/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py)

$(B)/sector/reports/5_cts_%.txt: $(B)/sector/5_cts.odb flow/sector/timing.tcl constraints/sector.sdc
	$(call run,timing_5_cts_$*,LEVEL=sector STAGE=5_cts SIGNOFF_MODE=$* $(OPENROAD) flow/sector/timing.tcl)
$(B)/sector/reports/6_route_%.txt: $(B)/sector/6_route.odb flow/sector/timing.tcl constraints/sector.sdc
	$(call run,timing_6_route_$*,LEVEL=sector STAGE=6_route SIGNOFF_MODE=$* $(OPENROAD) flow/sector/timing.tcl)
$(B)/sector/reports/6_eco_%.txt: $(B)/sector/6_eco.odb flow/sector/timing.tcl constraints/sector.sdc
	$(call run,timing_6_eco_$*,LEVEL=sector STAGE=6_eco SIGNOFF_MODE=$* $(OPENROAD) flow/sector/timing.tcl)

sector-signoff-timing: $(B)/sector/final.odb $(B)/sector/final.gds
	signoff run signoff/sector.toml --only timing -j 4 --out $(B)/sector_signoff/timing
