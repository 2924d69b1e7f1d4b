# epc_tile: synthesis to views
TILE := build/epc_tile
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/epc_tile.json"))["files"]))')
TILE_PERIOD_PS := 889
TILE_LIB := flow/lib/kit.tcl flow/lib/setup.tcl
TILE_SETUP := $(TILE_LIB) flow/epc_tile/setup.tcl constraints/epc_tile.func.sdc
TILE_RUN = $(OPENROAD) -log $(TILE)/logs/$(1).log flow/epc_tile/$(1).tcl

.PHONY: tile-synth tile-floorplan tile-place tile-clock tile-route tile-finish tile-views ci-tile-place

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-place: $(TILE)/2_place.odb

# Synthesis
$(TILE)/synth.inputs.md5: STAMP_SETTINGS = $(TILE_PERIOD_PS)
$(TILE)/synth.inputs.md5: $(TILE_RTL) flow/synth.tcl flow/lib/kit.tcl flow/lib/abc.script | $(LIBERTY)

$(TILE)/synth.v: $(TILE)/synth.inputs.md5
	@mkdir -p $(TILE)/logs
	LEVEL=epc_tile PERIOD_PS=$(TILE_PERIOD_PS) SYNTH_FILES="$(TILE_RTL)" \
	  $(YOSYS) -l $(TILE)/logs/synth.log -c flow/synth.tcl

# Floorplan, scan flops and power grid
$(TILE)/1_floorplan.inputs.md5: $(TILE)/synth.v $(TILE_SETUP) flow/scan.tcl flow/epc_tile/floorplan.tcl flow/epc_tile/pdn.tcl

$(TILE)/1_floorplan.odb: $(TILE)/1_floorplan.inputs.md5
	$(call TILE_RUN,floorplan)

# Placement with scan chains
$(TILE)/2_place.inputs.md5: $(TILE)/1_floorplan.odb $(TILE_SETUP) flow/scan.tcl flow/epc_tile/place.tcl

$(TILE)/2_place.odb: $(TILE)/2_place.inputs.md5
	$(call TILE_RUN,place)

# Clock tree and timing repair
tile-clock: $(TILE)/3_cts.odb
$(TILE)/3_cts.inputs.md5: $(TILE)/2_place.odb $(TILE_SETUP) flow/epc_tile/clock.tcl

$(TILE)/3_cts.odb: $(TILE)/3_cts.inputs.md5
	$(call TILE_RUN,clock)

# Global and detailed routing
tile-route: $(TILE)/4_route.odb
$(TILE)/4_route.inputs.md5: $(TILE)/3_cts.odb $(TILE_SETUP) flow/epc_tile/route.tcl

$(TILE)/4_route.odb: $(TILE)/4_route.inputs.md5
	$(call TILE_RUN,route)

# Fill, final database and GDS
tile-finish: $(TILE)/final.gds
$(TILE)/final.inputs.md5: $(TILE)/4_route.odb $(TILE_SETUP) flow/epc_tile/finish.tcl flow/lib/def2gds.py

$(TILE)/final.odb: $(TILE)/final.inputs.md5
	$(call TILE_RUN,finish)

$(TILE)/final.gds: $(TILE)/final.odb
	$(PYTHON_EXE) flow/lib/def2gds.py epc_tile $(TILE)/final.def $@

# CI: the tile to placement, which stops on unconstrained endpoints, constraints that
# match nothing, illegal cells or macros and unconnected supplies
ci-tile-place: $(TILE)/2_place.odb

.PHONY: check-floorplan-tile tile-early
check-floorplan-tile: $(TILE)/2_place.odb
	LEVEL=epc_tile $(OPENROAD) scripts/check_floorplan.tcl

tile-early: $(TILE)/2_place.odb
	$(SIGNOFF) run signoff/epc_tile.toml --early $(TILE)/2_place.odb

# Views for the top, from the routed tile once it exists, else from the placement
TILE_VIEW_STAGE ?= $(if $(wildcard $(TILE)/final.odb),final,2_place)
TILE_VIEWS := $(TILE)/views/epc_tile.lef $(foreach role,slow typical fast,$(TILE)/views/epc_tile_$(role).lib)
tile-views: $(TILE_VIEWS)

$(TILE)/views.inputs.md5: STAMP_SETTINGS = $(TILE_VIEW_STAGE)
$(TILE)/views.inputs.md5: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_SETUP) flow/epc_tile/views.tcl

$(TILE)/views/epc_tile_%.lib: $(TILE)/views.inputs.md5
	@mkdir -p $(TILE)/logs
	VIEW_ROLE=$* VIEW_STAGE=$(TILE_VIEW_STAGE) $(OPENROAD) -log $(TILE)/logs/views_$*.log flow/epc_tile/views.tcl

$(TILE)/views/epc_tile.lef: $(TILE)/views/epc_tile_slow.lib
