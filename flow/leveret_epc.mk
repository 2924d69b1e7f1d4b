# leveret_epc: synthesis to global route of the first placement
TOP := build/leveret_epc
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_MODELS := tb/fakeram_256x64.sv
TOP_BLACKBOXES := epc_tile fakeram_256x64
TOP_PERIOD_PS := 889
TOP_THREADS := 4
TOP_TILE_VIEWS ?= build/epc_tile/views
# The tile's views count by content only, so that a top stage never starts a tile build
TOP_VIEWS := $(TOP_TILE_VIEWS)/epc_tile.lef $(foreach role,slow fast,$(TOP_TILE_VIEWS)/epc_tile_$(role).lib)
TOP_VIEWS_HASH = $(shell cat $(TOP_VIEWS) | md5sum)
TOP_SETUP := flow/lib/kit.tcl flow/lib/setup.tcl flow/leveret_epc/setup.tcl constraints/leveret_epc.func.sdc
TOP_RUN = THREADS=$(TOP_THREADS) TILE_VIEWS=$(TOP_TILE_VIEWS) \
  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP)/logs/$(1).log flow/leveret_epc/$(1).tcl

.PHONY: top-synth top-floorplan top-place top-grt top-picture ci-top-early

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/2_place.odb
top-grt: $(TOP)/2_grt.odb
top-picture: $(TOP)/place.png

# Synthesis with the tiles and SRAMs as black boxes. Yosys keeps the models' parameters on
# the black-box instances, which OpenROAD's netlist reader refuses, so they are dropped.
$(TOP)/synth.inputs.md5: STAMP_SETTINGS = $(TOP_PERIOD_PS) $(TOP_BLACKBOXES)
$(TOP)/synth.inputs.md5: $(TOP_RTL) $(TOP_MODELS) flow/synth.tcl flow/lib/kit.tcl flow/lib/abc_area.script flow/lib/dff_polarity.v | $(LIBERTY)

$(TOP)/synth.v: $(TOP)/synth.inputs.md5
	@mkdir -p $(TOP)/logs
	LEVEL=leveret_epc SYNTH_MAPPING=area PERIOD_PS=$(TOP_PERIOD_PS) SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" \
	  SYNTH_FILES="$(TOP_RTL) $(TOP_MODELS)" $(YOSYS) -l $(TOP)/logs/synth.log -c flow/synth.tcl
	for macro in $(TOP_BLACKBOXES); do \
	  sed -E -i "/^  $$macro #\($$/,/^  \) /{/^  $$macro #\($$/d;/^    \./d;s/^  \) /  $$macro /}" $@; \
	done
	@awk '/ cells$$/ {printf "top synthesis: %d cells against the 17,000 estimate\n", $$1; exit}' $(TOP)/synth_stat.txt

# Floorplan: die, macros, keep-outs, taps, pins, scan flops and power grid
$(TOP)/1_floorplan.inputs.md5 $(TOP)/2_place.inputs.md5 $(TOP)/2_grt.inputs.md5: STAMP_SETTINGS = $(TOP_VIEWS_HASH)
$(TOP)/1_floorplan.inputs.md5: $(TOP)/synth.v $(TOP_SETUP) flow/scan.tcl flow/leveret_epc/floorplan.tcl \
  flow/leveret_epc/pdn.tcl

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.inputs.md5
	@mkdir -p $(TOP)/logs
	$(call TOP_RUN,floorplan)

# Placement of the top's cells with its thirteen scan chains
$(TOP)/2_place.inputs.md5: $(TOP)/1_floorplan.odb $(TOP_SETUP) flow/scan.tcl flow/lib/top_scan.tcl \
  flow/leveret_epc/place.tcl

$(TOP)/2_place.odb: $(TOP)/2_place.inputs.md5
	$(call TOP_RUN,place)

# Global route of the placement, with layer use at the network core and a congestion picture
$(TOP)/2_grt.inputs.md5: $(TOP)/2_place.odb $(TOP_SETUP) flow/lib/top_congestion.tcl flow/leveret_epc/route.tcl

$(TOP)/2_grt.odb: $(TOP)/2_grt.inputs.md5
	$(call TOP_RUN,route)

# Layout picture of the placement
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x64.lef $(abspath $(TOP_TILE_VIEWS)/epc_tile.lef)
$(TOP)/place.png: $(TOP)/2_place.odb flow/leveret_epc/picture.py
	klayout -zz -r flow/leveret_epc/picture.py -rd def_file=$(TOP)/2_place.def -rd png=$@ -rd lefs="$(TOP_LEFS)"

# Constraints and taps of the top, judged on its netlist
ci-top-early: $(TOP)/synth.v
	$(SIGNOFF) run signoff/leveret_epc.toml --early $(TOP)/synth.v
