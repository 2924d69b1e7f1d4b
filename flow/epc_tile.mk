# epc_tile: synthesis to views
TILE := build/epc_tile
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/epc_tile.json"))["files"]))')
TILE_PERIOD_PS := 889
TILE_LIB := flow/lib/kit.tcl flow/lib/setup.tcl
TILE_SETUP := $(TILE_LIB) flow/epc_tile/setup.tcl constraints/epc_tile.func.sdc constraints/epc_tile.shift.sdc
TILE_RUN = $(OPENROAD) -log $(TILE)/logs/$(1).log flow/epc_tile/$(1).tcl

.PHONY: tile-synth tile-floorplan tile-place tile-clock tile-route tile-finish tile-views ci-tile-place

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-place: $(TILE)/2_place.odb

# Each stamp states its own settings, so that one built on behalf of another target
# does not inherit that target's settings and change
$(foreach stage,1_floorplan 2_place 3_cts 4_route final,$(TILE)/$(stage).inputs.md5): private STAMP_SETTINGS :=

# Synthesis
$(TILE)/synth.inputs.md5: private STAMP_SETTINGS = $(TILE_PERIOD_PS)
$(TILE)/synth.inputs.md5: $(TILE_RTL) flow/synth.tcl flow/lib/kit.tcl flow/lib/abc.script | $(LIBERTY)

$(TILE)/synth.v: $(TILE)/synth.inputs.md5
	@mkdir -p $(TILE)/logs
	LEVEL=epc_tile PERIOD_PS=$(TILE_PERIOD_PS) SYNTH_FILES="$(TILE_RTL)" \
	  $(YOSYS) -l $(TILE)/logs/synth.log -c flow/synth.tcl
	mv $@.part $@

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
$(TILE)/3_cts.inputs.md5: $(TILE)/2_place.odb $(TILE_SETUP) flow/lib/clock_gates.tcl flow/epc_tile/clock.tcl

$(TILE)/3_cts.odb: $(TILE)/3_cts.inputs.md5
	$(call TILE_RUN,clock)

# Global and detailed routing. The stage's two detailed routes take most of the tile's build time
# and scale with threads, so it runs on 14. Its result does not depend on the count: on 14 threads
# the router reported the same markers at every pass as on 6, and the final DEF and netlist came
# out byte for byte the same (runs/eighth_pass.rst), so the count is not among the stamp's inputs.
TILE_ROUTE_THREADS := 14
tile-route: $(TILE)/4_route.odb
$(TILE)/4_route.inputs.md5: $(TILE)/3_cts.odb $(TILE_SETUP) flow/epc_tile/route.tcl

$(TILE)/4_route.odb: $(TILE)/4_route.inputs.md5
	THREADS=$(TILE_ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(TILE_ROUTE_THREADS) \
	  -log $(TILE)/logs/route.log flow/epc_tile/route.tcl

# Fill, final database and GDS
tile-finish: $(TILE)/final.gds
$(TILE)/final.inputs.md5: $(TILE)/4_route.odb $(TILE_SETUP) flow/epc_tile/finish.tcl

$(TILE)/final.odb: $(TILE)/final.inputs.md5
	git describe --always --dirty > $(TILE)/final.commit
	$(call TILE_RUN,finish)

$(TILE)/final.gds: $(TILE)/final.odb flow/lib/def2gds.py
	$(PYTHON_EXE) flow/lib/def2gds.py epc_tile $(TILE)/final.def $@

# CI: the tile to placement, which stops on unconstrained endpoints, constraints that
# match nothing, illegal cells or macros and unconnected supplies
ci-tile-place: $(TILE)/2_place.odb

.PHONY: check-floorplan-tile tile-early
check-floorplan-tile: $(TILE)/2_place.odb
	LEVEL=epc_tile $(OPENROAD) scripts/check_floorplan.tcl

tile-early: $(TILE)/2_place.odb
	$(SIGNOFF) run signoff/epc_tile.toml --early $(TILE)/2_place.odb

# Views for the top, from the routed tile. TILE_VIEW_STAGE=2_place gives early ones from the placement.
TILE_VIEW_STAGE ?= final
TILE_VIEWS := $(TILE)/views/epc_tile.lef $(foreach role,slow typical fast,$(TILE)/views/epc_tile_$(role).lib)
tile-views: $(TILE_VIEWS)

# Input setup and hold become tables over data and clock slew, with the derate, and every input
# gets the kit's 320 ps slew limit, so that the top's repair sees what a slow edge costs inside.
# The model and the tables take a session each for every corner.
TILE_VIEW_MAX_TRANSITION_PS := 320
TILE_VIEW_SCRIPTS := flow/epc_tile/views.tcl flow/epc_tile/view_tables.tcl flow/epc_tile/view_tables.py

$(TILE)/views.inputs.md5: private STAMP_SETTINGS = $(TILE_VIEW_STAGE) $(TILE_VIEW_MAX_TRANSITION_PS)
$(TILE)/views.inputs.md5: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_SETUP) $(TILE_VIEW_SCRIPTS)

$(TILE)/views/epc_tile_%.lib: $(TILE)/views.inputs.md5
	@mkdir -p $(TILE)/logs
	VIEW_ROLE=$* VIEW_STAGE=$(TILE_VIEW_STAGE) $(OPENROAD) -log $(TILE)/logs/views_$*.log flow/epc_tile/views.tcl
	VIEW_ROLE=$* VIEW_STAGE=$(TILE_VIEW_STAGE) $(OPENROAD) -log $(TILE)/logs/view_tables_$*.log flow/epc_tile/view_tables.tcl
	python3 flow/epc_tile/view_tables.py $(TILE)/views/epc_tile_$*.scalar.lib $(TILE)/views/epc_tile_$*.arcs.tsv $@ \
	  --max-transition $(TILE_VIEW_MAX_TRANSITION_PS)

$(TILE)/views/epc_tile.lef: $(TILE)/views/epc_tile_slow.lib

# Records for runs/: the routed tile's picture and an excerpt of its route and timing reports
.PHONY: tile-records tile-signoff
tile-records: runs/epc_tile_route.png runs/epc_tile_route.txt

runs/epc_tile_route.png: $(TILE)/final.gds flow/epc_tile/picture.py
	klayout -zz -r flow/epc_tile/picture.py -rd gds=$(TILE)/final.gds -rd png=$@

runs/epc_tile_route.txt: $(TILE)/final.odb
	{ echo "Generated by make tile-records from the reports of build/epc_tile"; \
	  for report in 4_groute final; do echo; echo "== $$report"; cat $(TILE)/reports/$$report.rpt; done; \
	  echo; echo "== global route, congestion"; sed -n '/Final congestion report/,/^Total/p' $(TILE)/logs/route.log; \
	  echo; echo "== detailed route"; grep -E 'DRT-0195|Number of violations|^detailed route' $(TILE)/logs/route.log; \
	  echo; echo "== clock, final"; grep -vE '^$$|^-+$$' $(TILE)/reports/final.clock.rpt; \
	  echo; echo "== worst paths, final"; head -16 $(TILE)/reports/final.paths.rpt; } > $@

# Sign-off of the tile, every check
tile-signoff: $(TILE)/final.gds
	$(SIGNOFF) run -j $(or $(SIGNOFF_JOBS),$(THREADS)) signoff/epc_tile.toml --out $(TILE)/signoff $(SIGNOFF_RECORD)
