# epc_tile: synthesis to views
TILE := build/epc_tile
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/epc_tile.json"))["files"]))')
TILE_PERIOD_PS := 889
TILE_LIB := flow/lib/kit.tcl flow/lib/setup.tcl
TILE_SETUP := $(TILE_LIB) flow/epc_tile/setup.tcl constraints/epc_tile.func.sdc
TILE_RUN = $(OPENROAD) -log $(TILE)/logs/$(1).log flow/epc_tile/$(1).tcl

.PHONY: tile-synth tile-floorplan tile-place tile-views ci-tile-place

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
