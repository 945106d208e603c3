SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR ?= /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -exit
SIGN := python3 flow/signature.py
B := build

SETTINGS := flow/settings.tcl
SECTOR_SETTINGS := $(SETTINGS) flow/sector/settings.tcl
RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_TILE := $(wildcard rtl/tile/*.sv)
RTL_SECTOR := $(wildcard rtl/sector/*.sv)

# Run one stage into its log and show the end of the log when it fails.
log_dir = $(B)/$(word 2,$(subst /, ,$@))/logs
define run
	@mkdir -p $(log_dir)
	@echo "$(1): $(notdir $@)"
	@$(2) > $(log_dir)/$(1).log 2>&1 || (tail -40 $(log_dir)/$(1).log; exit 1)
endef

.PHONY: all synth tile sector ci-flow clean FORCE
.PHONY: tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-reports tile-views tile-check
.PHONY: sector-synth sector-floorplan sector-pdn sector-place sector-reports sector-check

all: tile sector
synth: tile-synth sector-synth
tile: tile-place tile-reports tile-views tile-check
sector: sector-place sector-reports sector-check

# CI: the tile through global placement, with its floorplan and scan targets
ci-flow: tile-gpl
	LEVEL=tile STAGE=4_1_gpl $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(B)/tile $(B)/sector

FORCE:

# TILE
TILE_VIEWS := $(B)/tile/views/tile.lef $(B)/tile/views/tile_ss_100C_1v60.lib \
              $(B)/tile/views/tile_ff_n40C_1v95.lib $(B)/tile/views/tile_tt_025C_1v80.lib
tile-synth: $(B)/tile/1_synth.v
tile-floorplan: $(B)/tile/2_floorplan.odb
tile-pdn: $(B)/tile/3_pdn.odb
tile-gpl: $(B)/tile/4_1_gpl.odb
tile-place: $(B)/tile/4_place.odb
tile-reports: $(B)/tile/reports/4_place_func_ss.txt $(B)/tile/reports/4_place_shift_ss.txt \
              $(B)/tile/reports/4_place_func_ff.txt $(B)/tile/reports/4_place_shift_ff.txt
tile-views: $(TILE_VIEWS)
tile-check: $(B)/tile/4_place.odb
	LEVEL=tile STAGE=4_place $(OPENROAD) scripts/check_floorplan.tcl

$(B)/tile/synth.sig: FORCE
	@$(SIGN) $@ $(RTL_COMMON) $(RTL_TILE) flow/synth.tcl $(SETTINGS)
$(B)/tile/1_synth.v: $(B)/tile/synth.sig
	$(call run,synth,LEVEL=tile $(YOSYS) -c flow/synth.tcl)

$(B)/tile/floorplan.sig: $(B)/tile/1_synth.v FORCE
	@$(SIGN) $@ $< flow/tile/floorplan.tcl flow/scan.tcl $(SETTINGS)
$(B)/tile/2_floorplan.odb: $(B)/tile/floorplan.sig
	$(call run,floorplan,LEVEL=tile $(OPENROAD) flow/tile/floorplan.tcl)

$(B)/tile/pdn.sig: $(B)/tile/2_floorplan.odb FORCE
	@$(SIGN) $@ $< flow/tile/pdn.tcl $(SETTINGS)
$(B)/tile/3_pdn.odb: $(B)/tile/pdn.sig
	$(call run,pdn,LEVEL=tile $(OPENROAD) flow/tile/pdn.tcl)

$(B)/tile/place.sig: $(B)/tile/3_pdn.odb FORCE
	@$(SIGN) $@ $< flow/tile/place.tcl flow/scan.tcl flow/checks.tcl flow/loops.tcl constraints/tile.sdc $(SETTINGS)
$(B)/tile/4_1_gpl.odb $(B)/tile/4_place.odb &: $(B)/tile/place.sig
	$(call run,place,LEVEL=tile SIGNOFF_MODE=flow $(OPENROAD) flow/tile/place.tcl)

$(B)/tile/report.sig: $(B)/tile/4_place.odb FORCE
	@$(SIGN) $@ $< flow/report.tcl flow/loops.tcl constraints/tile.sdc $(SETTINGS)
$(B)/tile/reports/4_place_%.txt: $(B)/tile/report.sig
	$(call run,report_$*,LEVEL=tile STAGE=4_place SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/report.tcl)

# One corner per session, so that no view takes another corner's delays.
$(B)/tile/views.sig: $(B)/tile/final.odb FORCE
	@$(SIGN) $@ $< flow/tile/views.tcl flow/abstract.tcl flow/loops.tcl constraints/tile.sdc $(SETTINGS)
$(B)/tile/views/tile.lef: $(B)/tile/views.sig
	$(call run,views_abstract,LEVEL=tile VIEW=abstract $(OPENROAD) flow/tile/views.tcl)
TILE_CLOCK_INSERTION := $(B)/tile/views/tile_clock_insertion_ss_100C_1v60.txt $(B)/tile/views/tile_clock_insertion_ff_n40C_1v95.txt
$(B)/tile/views/tile_ss_100C_1v60.lib $(B)/tile/views/tile_clock_insertion_ss_100C_1v60.txt &: $(B)/tile/views.sig
	$(call run,views_ss,LEVEL=tile VIEW=timing CORNER=ss SIGNOFF_MODE=shift TIMING_VIEW=1 $(OPENROAD) flow/tile/views.tcl)
$(B)/tile/views/tile_ff_n40C_1v95.lib $(B)/tile/views/tile_clock_insertion_ff_n40C_1v95.txt &: $(B)/tile/views.sig
	$(call run,views_ff,LEVEL=tile VIEW=timing CORNER=ff SIGNOFF_MODE=shift TIMING_VIEW=1 $(OPENROAD) flow/tile/views.tcl)
$(B)/tile/views/tile_tt_025C_1v80.lib: $(B)/tile/views.sig
	$(call run,views_tt,LEVEL=tile VIEW=timing CORNER=tt SIGNOFF_MODE=shift TIMING_VIEW=1 $(OPENROAD) flow/tile/views.tcl)

# The sector's own stages read views of the routed tile, written as the hand-off views are.
TILE_FLOW_VIEWS := $(B)/tile/flow_views/tile.lef $(B)/tile/flow_views/tile_ss_100C_1v60.lib \
                   $(B)/tile/flow_views/tile_ff_n40C_1v95.lib
TILE_FLOW_CLOCK_INSERTION := $(B)/tile/flow_views/tile_clock_insertion_ss_100C_1v60.txt \
                             $(B)/tile/flow_views/tile_clock_insertion_ff_n40C_1v95.txt
.PHONY: tile-flow-views
tile-flow-views: $(TILE_FLOW_VIEWS)
$(B)/tile/flow_views.sig: $(B)/tile/6_route.odb FORCE
	@$(SIGN) $@ $< flow/tile/views.tcl flow/abstract.tcl flow/loops.tcl constraints/tile.sdc $(SETTINGS)
$(B)/tile/flow_views/tile.lef: $(B)/tile/flow_views.sig
	$(call run,flow_views_abstract,LEVEL=tile VIEW=abstract FLOW_VIEWS=1 $(OPENROAD) flow/tile/views.tcl)
$(B)/tile/flow_views/tile_%.lib $(B)/tile/flow_views/tile_clock_insertion_%.txt &: $(B)/tile/flow_views.sig
	$(call run,flow_views_$(word 1,$(subst _, ,$*)),LEVEL=tile VIEW=timing CORNER=$(word 1,$(subst _, ,$*)) SIGNOFF_MODE=shift \
	  TIMING_VIEW=1 FLOW_VIEWS=1 $(OPENROAD) flow/tile/views.tcl)

# SECTOR
sector-synth: $(B)/sector/1_synth.v
sector-floorplan: $(B)/sector/2_floorplan.odb
sector-pdn: $(B)/sector/3_pdn.odb
sector-place: $(B)/sector/4_place.odb
sector-reports: $(B)/sector/reports/4_place_func_ss.txt $(B)/sector/reports/4_place_shift_ss.txt \
                $(B)/sector/reports/4_place_func_ff.txt $(B)/sector/reports/4_place_shift_ff.txt
sector-check: $(B)/sector/4_place.odb
	LEVEL=sector STAGE=4_place $(OPENROAD) scripts/check_floorplan.tcl

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(B)/sector/sram/$(sram).lib $(B)/sector/sram/$(sram).lef)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(B)/sector/sram/$(sram).lef)

$(B)/sector/synth.sig: FORCE
	@$(SIGN) $@ $(RTL_COMMON) $(RTL_TILE) $(RTL_SECTOR) flow/synth.tcl $(SECTOR_SETTINGS)
$(B)/sector/1_synth.v: $(B)/sector/synth.sig
	$(call run,synth,LEVEL=sector $(YOSYS) -c flow/synth.tcl)

$(SRAM_VIEWS) &: flow/sector/sram_views.py
	python3 flow/sector/sram_views.py $(B)/sector/sram

$(B)/sector/floorplan.sig: $(B)/sector/1_synth.v $(TILE_FLOW_VIEWS) $(SRAM_VIEWS) FORCE
	@$(SIGN) $@ $(B)/sector/1_synth.v $(TILE_FLOW_VIEWS) $(SRAM_VIEWS) flow/sector/floorplan.tcl flow/scan.tcl $(SECTOR_SETTINGS)
$(B)/sector/2_floorplan.odb: $(B)/sector/floorplan.sig
	$(call run,floorplan,LEVEL=sector $(OPENROAD) flow/sector/floorplan.tcl)

$(B)/sector/pdn.sig: $(B)/sector/2_floorplan.odb FORCE
	@$(SIGN) $@ $< flow/sector/pdn.tcl $(SECTOR_SETTINGS)
$(B)/sector/3_pdn.odb: $(B)/sector/pdn.sig
	$(call run,pdn,LEVEL=sector $(OPENROAD) flow/sector/pdn.tcl)

$(B)/sector/place.sig: $(B)/sector/3_pdn.odb FORCE
	@$(SIGN) $@ $< flow/sector/place.tcl flow/scan.tcl flow/ports.tcl flow/checks.tcl constraints/sector.sdc $(SECTOR_SETTINGS)
$(B)/sector/4_1_gpl.odb $(B)/sector/4_place.odb &: $(B)/sector/place.sig
	$(call run,place,LEVEL=sector SIGNOFF_MODE=flow $(OPENROAD) flow/sector/place.tcl)

$(B)/sector/report.sig: $(B)/sector/4_place.odb FORCE
	@$(SIGN) $@ $< flow/report.tcl flow/loops.tcl constraints/sector.sdc $(SECTOR_SETTINGS)
$(B)/sector/reports/4_place_%.txt: $(B)/sector/report.sig
	$(call run,report_$*,LEVEL=sector STAGE=4_place SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/report.tcl)

# MODEL AND CASES
.PHONY: cases model-test cases-check
cases:
	python3 -m model.make_cases

model-test:
	python3 -m pytest -q tests

# The committed cases must equal what the generator writes.
cases-check:
	rm -rf $(B)/cases && mkdir -p $(B)/cases
	python3 -m model.make_cases --output $(B)/cases
	diff -r -x README.txt tests/cases $(B)/cases

# OWN CHECKS
.PHONY: check-triplicated check-triplicated-final check-four-state
check-triplicated: $(B)/tile/1_synth.v $(B)/sector/1_synth.v
	python3 scripts/count_triplicated.py tile $(B)/tile/1_synth.v
	python3 scripts/count_triplicated.py sector $(B)/sector/1_synth.v

# The same count on the final netlists, after scan, repair and the clock tree.
check-triplicated-final: $(B)/tile/final.v $(B)/sector/final.v
	python3 scripts/count_triplicated.py tile $(B)/tile/final.v
	python3 scripts/count_triplicated.py sector $(B)/sector/final.v

check-four-state:
	scripts/four_state_reset.sh

# SIGN-OFF, WHOLE RUNS
# Each level's whole run, in both modes, with its figures written to runs/signoff.csv. The sector's
# run reads the tile's report under build/signoff/tile as its level, so the tile goes first: run
# 'make -k signoff' without -j, and the rest still runs where one fails.
.PHONY: signoff tile-signoff sector-signoff checks
signoff: tile-signoff sector-signoff checks
tile-signoff: tile-handoff
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --record --out $(B)/signoff/tile
sector-signoff: sector-gds tile-handoff
	signoff run signoff/sector.toml -j $(SIGNOFF_JOBS) --record --out $(B)/signoff/sector

# The project's own measurements on the final databases of both levels.
checks: check-alignment check-outline check-scan check-scan-inputs check-flat-timing check-loop-cuts check-triplicated-final check-four-state

# SIGN-OFF, PARTIAL RUNS
SIGNOFF_JOBS ?= 4
.PHONY: signoff-function signoff-function-tile signoff-function-sector signoff-early
signoff-function: signoff-function-tile signoff-function-sector
signoff-function-tile:
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(B)/signoff-function/tile
signoff-function-sector:
	signoff run signoff/sector.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(B)/signoff-function/sector

signoff-early: $(B)/tile/4_1_gpl.odb $(B)/sector/1_synth.v
	signoff run signoff/tile.toml --early $(B)/tile/4_1_gpl.odb --out $(B)/signoff-early/tile
	signoff run signoff/sector.toml --early $(B)/sector/1_synth.v --out $(B)/signoff-early/sector

# CI
.PHONY: ci
ci: model-test cases-check signoff-function ci-flow signoff-early check-triplicated check-four-state ci-loop-cuts ci-loop-ring

# The timer's own loop arcs are a tool item of sign-off, and this check stands in for it.
.PHONY: ci-loop-cuts
ci-loop-cuts: $(B)/tile/4_1_gpl.odb
	ODB=$(B)/tile/4_1_gpl.odb LEVEL=tile $(OPENROAD) scripts/check_loop_cuts.tcl

# The cause of that tool item on a ring of three cells. It passes while OpenSTA keeps its own loop
# arc beside the disabled one, and fails once a release behaves otherwise.
.PHONY: ci-loop-ring
ci-loop-ring:
	sta -no_init -exit scripts/sta_loop_ring.tcl

# PICTURES
# Layout pictures for the run records, from a DEF of each level's database: placement by default,
# routing with PICTURE_STAGE=final.
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
PICTURE_STAGE ?= 4_place
PICTURE_NAME := $(if $(filter final,$(PICTURE_STAGE)),route,place)
.PHONY: pictures
pictures: $(B)/tile/$(PICTURE_STAGE).odb $(B)/sector/$(PICTURE_STAGE).odb
	mkdir -p runs/pictures $(B)/pictures
	ODB=$(B)/tile/$(PICTURE_STAGE).odb DEF=$(B)/pictures/tile_$(PICTURE_STAGE).def $(OPENROAD) flow/write_def.tcl
	ODB=$(B)/sector/$(PICTURE_STAGE).odb DEF=$(B)/pictures/sector_$(PICTURE_STAGE).def $(OPENROAD) flow/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(B)/pictures/tile_$(PICTURE_STAGE).def -rd size=600 \
	  -rd lefs="$(PLATFORM_LEF)" -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
	  -rd out=runs/pictures/tile_$(PICTURE_NAME).png
	klayout -zz -r scripts/layout_picture.py -rd def=$(B)/pictures/sector_$(PICTURE_STAGE).def -rd size=500 \
	  -rd lefs="$(PLATFORM_LEF) $(abspath $(SRAM_LEFS)) $(abspath $(B)/tile/views/tile.lef)" \
	  -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd out=runs/pictures/sector_$(PICTURE_NAME).png

# BACK END
# Clock tree, routing, GDS and hand-off views of each level.
-include flow/tile/backend.mk
-include flow/sector/backend.mk

# HAND-OFF
# Layout, abstract, Liberty, SPEF and constraints of each level, its netlists and its pin order, in
# build/handoff/tile and build/handoff/sector (integration notes, Hand-off views).
.PHONY: handoff
handoff: tile-handoff sector-handoff

# LAYOUT, SCAN AND FLAT TIMING CHECKS
# The die channel keeps the sector pitch on the 0.92 x 2.72 um grid (integration notes).
CHECK_STAGE ?= final
DIE_CHANNEL_X := 60.72
DIE_CHANNEL_Y := 59.84
FLAT_DIR := $(B)/checks/flat/$(CHECK_STAGE)
# On the final databases flat timing reads extracted parasitics: the tile's from its hand-off views,
# the sector's from its whole sign-off run, which 'make signoff' runs first.
ifeq ($(CHECK_STAGE),final)
FLAT_SPEF := TILE_SPEF_SS=$(B)/tile/views/tile_ss_100C_1v60.spef TILE_SPEF_FF=$(B)/tile/views/tile_ff_n40C_1v95.spef \
  SECTOR_SPEF_SS=$(B)/signoff/sector/parasitics/ss_100C_1v60.spef \
  SECTOR_SPEF_FF=$(B)/signoff/sector/parasitics/ff_n40C_1v95.spef
endif
.PHONY: check-alignment check-outline check-scan check-scan-inputs check-flat-timing check-loop-cuts views-vs-flat
check-alignment: $(B)/sector/$(CHECK_STAGE).odb $(B)/tile/$(CHECK_STAGE).odb $(B)/tile/views/tile.lef
	$(OPENROAD) -python scripts/check_alignment.py $(B)/sector/$(CHECK_STAGE).odb $(B)/checks/alignment/$(CHECK_STAGE).txt \
	  --tile-abstract $(B)/tile/views/tile.lef --tile-layout $(B)/tile/$(CHECK_STAGE).odb \
	  --die-channel-x $(DIE_CHANNEL_X) --die-channel-y $(DIE_CHANNEL_Y)

check-outline: $(B)/sector/$(CHECK_STAGE).odb $(B)/tile/$(CHECK_STAGE).odb
	$(OPENROAD) -python scripts/check_outline.py $(B)/sector/$(CHECK_STAGE).odb $(B)/tile/$(CHECK_STAGE).odb

check-scan: $(B)/tile/$(CHECK_STAGE).odb $(B)/sector/$(CHECK_STAGE).odb
	scripts/scan_shift.sh $(B)/tile/$(CHECK_STAGE).odb $(B)/sector/$(CHECK_STAGE).odb

# The proof of the functional mode's false path from the scan inputs, at both levels.
check-scan-inputs: $(B)/tile/$(CHECK_STAGE).odb $(B)/sector/$(CHECK_STAGE).odb
	LEVEL=tile ODB=$(B)/tile/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_scan_inputs.tcl
	LEVEL=sector ODB=$(B)/sector/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_scan_inputs.tcl

check-flat-timing: $(B)/tile/$(CHECK_STAGE).odb $(B)/sector/$(CHECK_STAGE).odb
	LEVEL=tile FLAT_ODB=$(B)/tile/$(CHECK_STAGE).odb FLAT_DIR=$(FLAT_DIR) $(OPENROAD) scripts/flat_views.tcl
	LEVEL=sector FLAT_ODB=$(B)/sector/$(CHECK_STAGE).odb FLAT_DIR=$(FLAT_DIR) $(OPENROAD) scripts/flat_views.tcl
	FLAT_DIR=$(FLAT_DIR) SIGNOFF_MODE=func $(FLAT_SPEF) sta -no_init -exit scripts/tile_port_slack.tcl
	FLAT_DIR=$(FLAT_DIR) SIGNOFF_MODE=shift $(FLAT_SPEF) sta -no_init -exit scripts/tile_port_slack.tcl
	status=0; \
	  FLAT_DIR=$(FLAT_DIR) SIGNOFF_MODE=func $(FLAT_SPEF) sta -no_init -exit scripts/flat_timing.tcl || status=1; \
	  FLAT_DIR=$(FLAT_DIR) SIGNOFF_MODE=shift $(FLAT_SPEF) sta -no_init -exit scripts/flat_timing.tcl || status=1; \
	  exit $$status

# The sector on the tile's Liberty views, group by group beside the last flat timing run, with the
# same sector netlist and parasitics.
views-vs-flat: $(TILE_VIEWS) $(SRAM_VIEWS)
	FLAT_DIR=$(FLAT_DIR) SIGNOFF_MODE=func $(FLAT_SPEF) sta -no_init -exit scripts/views_timing.tcl
	FLAT_DIR=$(FLAT_DIR) SIGNOFF_MODE=shift $(FLAT_SPEF) sta -no_init -exit scripts/views_timing.tcl

# The flow's per-layer wire RC against sign-off's extraction on the routed tile: each net's extracted
# capacitance and resistance beside its routed lengths, and a least-squares fit for each layer.
LAYER_RC_DIR := $(B)/tile/layer_rc
.PHONY: layer-rc
layer-rc: $(B)/tile/6_route.odb scripts/layer_rc.tcl scripts/layer_rc.py
	@mkdir -p $(LAYER_RC_DIR)
	LEVEL=tile ODB=$< CORNER=ss OUT=$(LAYER_RC_DIR)/nets_ss.csv $(OPENROAD) scripts/layer_rc.tcl > $(LAYER_RC_DIR)/extract.log 2>&1 \
	  || (tail -20 $(LAYER_RC_DIR)/extract.log; exit 1)
	python3 scripts/layer_rc.py $(LAYER_RC_DIR)/nets_ss.csv $(FLOW_HOME)/platforms/sky130hd/setRC.tcl $(LAYER_RC_DIR)/layer_rc_ss.tcl

check-loop-cuts: $(B)/tile/$(CHECK_STAGE).odb
	ODB=$(B)/tile/$(CHECK_STAGE).odb LEVEL=tile $(OPENROAD) scripts/check_loop_cuts.tcl
