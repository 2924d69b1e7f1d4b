# leveret_epc: synthesis to the clock tree
TOP := build/leveret_epc
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_MODELS := tb/fakeram_256x64.sv
TOP_BLACKBOXES := epc_tile fakeram_256x64
TOP_PERIOD_PS := 889
TOP_THREADS := 8
TOP_TILE_VIEWS ?= build/epc_tile/views
# The tile's views count by content only, so that a top stage never starts a tile build.
# The floorplan reads the abstract alone, later stages its timing too.
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/epc_tile.lef
TOP_VIEWS := $(TOP_TILE_LEF) $(foreach role,slow fast,$(TOP_TILE_VIEWS)/epc_tile_$(role).lib)
TOP_LEF_HASH = $(shell cat $(TOP_TILE_LEF) | md5sum)
TOP_VIEWS_HASH = $(shell cat $(TOP_VIEWS) | md5sum)
TOP_SETUP := flow/lib/kit.tcl flow/lib/setup.tcl flow/leveret_epc/setup.tcl constraints/leveret_epc.func.sdc \
  constraints/leveret_epc.shift.sdc
# Clock latency inside a tile, for a tile view that was written before its clock tree
TOP_TILE_LATENCY_PS ?=
TOP_OPENROAD := openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_RUN_VIEW = THREADS=$(TOP_THREADS) TILE_VIEWS=$(TOP_TILE_VIEWS) $(TOP_OPENROAD)
TOP_RUN = THREADS=$(or $(2),$(TOP_THREADS)) TILE_VIEWS=$(TOP_TILE_VIEWS) TILE_LATENCY_PS=$(TOP_TILE_LATENCY_PS) \
  openroad -exit -no_init -no_splash -threads $(or $(2),$(TOP_THREADS)) -log $(TOP)/logs/$(or $(3),$(1)).log flow/leveret_epc/$(1).tcl

.PHONY: top-synth top-floorplan top-place top-grt top-clock top-picture top-runs ci-top-early check-floorplan-top

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/2_place.odb
top-grt: $(TOP)/2_grt.odb
top-clock: $(TOP)/3_cts.odb
top-picture: $(TOP)/place.png

# Synthesis with the tiles and SRAMs as black boxes. Yosys keeps the models' parameters on
# the black-box instances, which OpenROAD's netlist reader refuses, so they are dropped.
$(TOP)/synth.inputs.md5: private STAMP_SETTINGS = $(TOP_PERIOD_PS) $(TOP_BLACKBOXES)
$(TOP)/synth.inputs.md5: $(TOP_RTL) $(TOP_MODELS) flow/synth.tcl flow/lib/kit.tcl flow/lib/abc_area.script flow/lib/dff_polarity.v | $(LIBERTY)

$(TOP)/synth.v: $(TOP)/synth.inputs.md5
	@mkdir -p $(TOP)/logs
	LEVEL=leveret_epc SYNTH_MAPPING=area SYNTH_REGISTER_NETS=1 SYNTH_KEEP_REGISTERS=1 PERIOD_PS=$(TOP_PERIOD_PS) SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" \
	  SYNTH_FILES="$(TOP_RTL) $(TOP_MODELS)" $(YOSYS) -l $(TOP)/logs/synth.log -c flow/synth.tcl
	for macro in $(TOP_BLACKBOXES); do \
	  sed -E -i "/^  $$macro #\($$/,/^  \) /{/^  $$macro #\($$/d;/^    \./d;s/^  \) /  $$macro /}" $@.part; \
	done
	mv $@.part $@
	@awk '/ cells$$/ {printf "top synthesis: %d cells against the 17,000 estimate\n", $$1; exit}' $(TOP)/synth_stat.txt

# Floorplan: die, macros, keep-outs, taps, pins, scan flops and power grid
$(TOP)/1_floorplan.inputs.md5: private STAMP_SETTINGS = $(TOP_LEF_HASH)
$(TOP)/2_place.inputs.md5 $(TOP)/2_grt.inputs.md5: private STAMP_SETTINGS = $(TOP_VIEWS_HASH)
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
$(TOP)/2_grt.inputs.md5: $(TOP)/2_place.odb $(TOP_SETUP) flow/lib/top_congestion.tcl flow/leveret_epc/congestion.tcl

$(TOP)/2_grt.odb: $(TOP)/2_grt.inputs.md5
	$(call TOP_RUN,congestion)

# Clock tree from the placement, then timing repair
$(TOP)/3_cts.inputs.md5: private STAMP_SETTINGS = $(TOP_VIEWS_HASH) $(TOP_TILE_LATENCY_PS)
$(TOP)/3_cts.inputs.md5: $(TOP)/2_place.odb $(TOP_SETUP) flow/lib/top_clock.tcl flow/leveret_epc/clock.tcl

$(TOP)/3_cts.odb: $(TOP)/3_cts.inputs.md5
	$(call TOP_RUN,clock)

# Global route with repair, then detailed route. The detailed router scales with threads and
# runs on its own fixed count.
.PHONY: top-groute top-route top-finish top-views top-signoff
top-groute: $(TOP)/4_groute.odb
$(TOP)/4_groute.inputs.md5: private STAMP_SETTINGS = $(TOP_VIEWS_HASH)
$(TOP)/4_groute.inputs.md5: $(TOP)/3_cts.odb $(TOP_SETUP) flow/leveret_epc/groute.tcl

$(TOP)/4_groute.odb: $(TOP)/4_groute.inputs.md5
	$(call TOP_RUN,groute)

TOP_ROUTE_THREADS := 14
top-route: $(TOP)/4_route.odb
$(TOP)/4_route.inputs.md5: private STAMP_SETTINGS :=
$(TOP)/4_route.inputs.md5: $(TOP)/4_groute.odb $(TOP_SETUP) flow/leveret_epc/route.tcl

$(TOP)/4_route.odb: $(TOP)/4_route.inputs.md5
	$(call TOP_RUN,route,$(TOP_ROUTE_THREADS))

# An ECO session whose route stops on DRT-1231 leaves status 3, and the pin's net is routed
# too in a new session from the database ahead of the route (flow/lib/top_eco.tcl)
TOP_ECO_ROUTE_SCRIPTS := flow/leveret_epc/eco_route.sh flow/leveret_epc/eco_route.tcl
TOP_ECO_ROUTE = TILE_VIEWS=$(TOP_TILE_VIEWS) TILE_LATENCY_PS=$(TOP_TILE_LATENCY_PS) \
  bash flow/leveret_epc/eco_route.sh $(1) $(2) $(TOP_ROUTE_THREADS)

# ECO: the route's parasitics extracted in one session, then repair and a route of the changed
# nets alone in another, which never extracts, since extraction drops the router's patches
.PHONY: top-eco
top-eco: $(TOP)/5_eco.odb
$(TOP)/5_eco.inputs.md5: private STAMP_SETTINGS = $(TOP_VIEWS_HASH)
$(TOP)/5_eco.inputs.md5: $(TOP)/4_route.odb $(TOP_SETUP) flow/lib/top_eco.tcl flow/leveret_epc/eco_extract.tcl \
  flow/leveret_epc/eco.tcl $(TOP_ECO_ROUTE_SCRIPTS)

$(TOP)/5_eco.odb: $(TOP)/5_eco.inputs.md5
	ECO_INPUT=4_route ECO_STAGE=5_eco $(call TOP_RUN,eco_extract,,eco_extract_5)
	$(call TOP_ECO_ROUTE,5_eco,eco)

# Second ECO: what the first ECO's route left, repaired on that route's own parasitics
.PHONY: top-eco-final
top-eco-final: $(TOP)/6_eco.odb
$(TOP)/6_eco.inputs.md5: private STAMP_SETTINGS = $(TOP_VIEWS_HASH)
$(TOP)/6_eco.inputs.md5: $(TOP)/5_eco.odb $(TOP_SETUP) flow/lib/top_eco.tcl flow/leveret_epc/eco_extract.tcl \
  flow/leveret_epc/eco_final.tcl $(TOP_ECO_ROUTE_SCRIPTS)

$(TOP)/6_eco.odb: $(TOP)/6_eco.inputs.md5
	ECO_INPUT=5_eco ECO_STAGE=6_eco $(call TOP_RUN,eco_extract,,eco_extract_6)
	$(call TOP_ECO_ROUTE,6_eco,eco_final)

TOP_VIEWS_TYPICAL_HASH = $(shell cat $(TOP_VIEWS) $(TOP_TILE_VIEWS)/epc_tile_typical.lib | md5sum)
# Hold ECO: buffers ahead of the hold endpoints that the second ECO's route left under target,
# read on that route's extracted parasitics in one session, inserted and routed net by net in
# another, which no extraction has touched
.PHONY: top-eco-hold
top-eco-hold: $(TOP)/6_hold.odb
$(TOP)/6_hold.inputs.md5: private STAMP_SETTINGS = $(TOP_VIEWS_TYPICAL_HASH)
$(TOP)/6_hold.inputs.md5: $(TOP)/6_eco.odb $(TOP_SETUP) flow/lib/top_eco.tcl flow/lib/top_eco_hold.tcl flow/leveret_epc/eco_hold.tcl \
  flow/leveret_epc/eco_hold_apply.tcl $(TOP_ECO_ROUTE_SCRIPTS)

$(TOP)/6_hold.odb: $(TOP)/6_hold.inputs.md5
	$(call TOP_RUN,eco_hold)
	$(call TOP_ECO_ROUTE,6_hold,eco_hold_apply)

# Last ECO: threshold-voltage swaps on the hold ECO's route, which change no wire. The stage
# reads the tile's views at SS, TT and FF, as sign-off does.
.PHONY: top-eco-vt
top-eco-vt: $(TOP)/7_vt.odb
$(TOP)/7_vt.inputs.md5: private STAMP_SETTINGS = $(TOP_VIEWS_TYPICAL_HASH)
$(TOP)/7_vt.inputs.md5: $(TOP)/6_hold.odb $(TOP_SETUP) flow/lib/top_eco.tcl flow/lib/vt_swap.tcl flow/leveret_epc/eco_vt.tcl \
  flow/leveret_epc/eco_vt_apply.tcl

$(TOP)/7_vt.odb: $(TOP)/7_vt.inputs.md5
	$(call TOP_RUN,eco_vt)
	$(call TOP_RUN,eco_vt_apply)

# Fill, final database, netlist, parasitics and GDS. The SRAM model has no layout, so its
# cell stays empty in the GDS.
top-finish: $(TOP)/final.gds
$(TOP)/final.inputs.md5: private STAMP_SETTINGS = $(TOP_VIEWS_HASH)
$(TOP)/final.inputs.md5: $(TOP)/7_vt.odb $(TOP_SETUP) flow/lib/top_clock.tcl flow/leveret_epc/finish.tcl

$(TOP)/final.odb: $(TOP)/final.inputs.md5
	git describe --always --dirty > $(TOP)/final.commit
	$(call TOP_RUN,finish)

TOP_TILE_GDS ?= build/epc_tile/final.gds
$(TOP)/final.gds: $(TOP)/final.odb $(TOP_TILE_GDS) flow/lib/def2gds.py
	$(PYTHON_EXE) flow/lib/def2gds.py leveret_epc $(TOP)/final.def $@ --lef $(TOP_TILE_LEF) \
	  --lef $(KIT_LEF)/fakeram_256x64.lef --gds $(TOP_TILE_GDS) --empty 'fakeram_*'

# Hand-off views, one corner per session
TOP_HANDOFF := $(TOP)/views/leveret_epc.lef $(foreach role,slow typical fast,$(TOP)/views/leveret_epc_$(role).lib)
top-views: $(TOP_HANDOFF)
$(TOP)/views.inputs.md5: $(TOP)/final.odb $(TOP_SETUP) flow/leveret_epc/views.tcl flow/leveret_epc/view_paths.tcl flow/lib/top_clock.tcl

$(TOP)/views/leveret_epc_%.lib: $(TOP)/views.inputs.md5
	VIEW_ROLE=$* $(TOP_RUN_VIEW) -log $(TOP)/logs/views_$*.log flow/leveret_epc/views.tcl

$(TOP)/views/leveret_epc.lef: $(TOP)/views/leveret_epc_slow.lib

# Sign-off of the top, every check
top-signoff: $(TOP)/final.gds
	$(SIGNOFF) run -j $(or $(SIGNOFF_JOBS),$(TOP_THREADS)) signoff/leveret_epc.toml --out $(TOP)/signoff $(SIGNOFF_RECORD)

# Floorplan and scan targets of the placed top, and the same check on a spoiled copy,
# which must fail with a count of failed targets (a crash does not count)
check-floorplan-top: $(TOP)/2_place.odb
	LEVEL=leveret_epc $(TOP_OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan-top-bad
check-floorplan-top-bad: $(TOP)/2_place.odb
	$(TOP_OPENROAD) tests/cases/floorplan_bad_top.tcl
	LEVEL=leveret_epc CHECK_DB=$(TOP)/floorplan_bad.odb $(TOP_OPENROAD) scripts/check_floorplan.tcl \
	  > $(TOP)/logs/floorplan_bad.log || true
	grep -E '^check_floorplan leveret_epc: [1-9][0-9]* failed' $(TOP)/logs/floorplan_bad.log

# Layout picture of the placement
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x64.lef $(abspath $(TOP_TILE_VIEWS)/epc_tile.lef)
$(TOP)/place.png: $(TOP)/2_place.odb flow/leveret_epc/picture.py
	klayout -zz -r flow/leveret_epc/picture.py -rd def_file=$(TOP)/2_place.def -rd png=$@ -rd lefs="$(TOP_LEFS)"

# Constraints and taps of the top, judged on its netlist
ci-top-early: $(TOP)/synth.v
	$(SIGNOFF) run signoff/leveret_epc.toml --early $(TOP)/synth.v

# Records for runs/: the placement picture and an excerpt of the global-route report
top-runs: $(TOP)/place.png $(TOP)/2_grt.odb
	cp $(TOP)/place.png runs/leveret_epc_place.png
	{ echo "# Generated by make top-runs from $(TOP)/logs/congestion.log and $(TOP)/reports/2_grt.layers.rpt"; \
	  sed -n '/Final congestion report/,/Total wirelength/p' $(TOP)/logs/congestion.log; \
	  cat $(TOP)/reports/2_grt.layers.rpt; } > runs/leveret_epc_grt.txt

# Records for runs/: the routed top's picture and an excerpt of its route and timing reports
.PHONY: top-records
top-records: runs/leveret_epc_route.png runs/leveret_epc_route.txt

runs/leveret_epc_route.png: $(TOP)/final.gds flow/leveret_epc/route_picture.py
	klayout -zz -r flow/leveret_epc/route_picture.py -rd gds=$(TOP)/final.gds -rd png=$@

runs/leveret_epc_route.txt: $(TOP)/final.odb
	{ echo "Generated by make top-records from the reports of build/leveret_epc"; \
	  for report in 4_groute.before 4_groute 5_eco.before 5_eco.repaired 6_eco.before 6_eco.repaired 6_hold.before 7_vt.before 7_vt final; do echo; echo "== $$report"; cat $(TOP)/reports/$$report.rpt; done; \
	  echo; echo "== threshold-voltage swaps"; head -40 $(TOP)/reports/7_vt.swaps.rpt; \
	  echo; echo "== global route, congestion"; sed -n '/Final congestion report/,/^Total/p' $(TOP)/logs/groute.log; \
	  echo; echo "== detailed route"; grep -E 'DRT-0195|Number of violations|^detailed route|^eco' $(TOP)/logs/route.log $(TOP)/logs/eco.log $(TOP)/logs/eco_final.log $(TOP)/logs/eco_hold_apply.log; \
	  echo; echo "== hold ECO endpoints"; cat $(TOP)/reports/6_hold.pins.rpt; \
	  grep -E '^vt |^eco vt' $(TOP)/logs/eco_vt.log; \
	  echo; echo "== clock, final"; cat $(TOP)/reports/final.insertion.rpt; \
	  echo; echo "== worst paths, final"; head -40 $(TOP)/reports/final.paths.rpt; } > $@

# Trial, not a stage: the clock tree's arrivals at global route with the clock nets on the flow's
# layers (M4-M7) and on M6-M7 alone, in reports/trial_clock_*.rpt
.PHONY: top-trial-clock-layers
top-trial-clock-layers: $(TOP)/3_cts.odb
	pids=; for layers in M4-M7 M6-M7; do \
	  CLOCK_LAYERS=$$layers THREADS=3 TILE_VIEWS=$(TOP_TILE_VIEWS) openroad -exit -no_init -no_splash -threads 3 \
	    -log $(TOP)/logs/trial_clock_$$layers.log flow/leveret_epc/trial_clock_layers.tcl & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
