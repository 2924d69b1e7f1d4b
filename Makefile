# leveret-epc build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
THREADS := 6
export THREADS

YOSYS := yosys -q
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
SIGNOFF := signoff
PYTHON_EXE ?= python3
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all FORCE
all: tile-finish tile-views

# Gunzipped kit Liberty, read by Yosys and OpenROAD
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(patsubst $(KIT_LIBERTY)/%.lib.gz,build/liberty/%.lib, \
  $(filter-out %_250407.lib.gz,$(wildcard $(foreach group,AO INVBUF OA SIMPLE, \
  $(foreach flavour,LVT RVT SLVT,$(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(flavour)_*_nldm_*.lib.gz)))))

.PHONY: liberty
liberty: $(LIBERTY)

build/liberty/%.lib: $(KIT_LIBERTY)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Stage stamps: a stamp holds the hash of its inputs and settings and is
# rewritten only when that changes, so a stage reruns on content, not dates.
# Inputs are the stamp's own prerequisites; STAMP_SETTINGS adds make variables.
# The new hash goes through a file of the shell's own, so that makes that run side by side
# (make signoff's lanes) can both check a stamp.
%.inputs.md5: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(basename $(basename $@)) changed"; fi

FORCE:

include flow/epc_tile.mk
-include flow/leveret_epc.mk
-include flow/checks.mk
-include flow/handoff.mk

# SIGNOFF_RECORD=--record makes the sign-off runs write their figures to runs/signoff.csv, and
# SIGNOFF_JOBS sets their parallel jobs (default: the level's thread count).
SIGNOFF_RECORD ?=
SIGNOFF_JOBS ?=

# Every level from a clean checkout to GDS and views, sign-off of both levels, then the project's
# own checks, in phases whose lanes run side by side (scripts/signoff_steps.sh): the tile's
# build; then the tile's sign-off beside the top's build; then the top's sign-off beside the
# project's checks. The tile's sign-off and the checks run at a lower priority, since the lane
# beside each is the longer. A failed step does not stop the others, and a failed build step
# stops only the later builds and sign-off runs. Each step's verdict and time go to
# build/signoff_summary.txt, and the target fails if any step missed. A level counts only with
# SIGNOFF PASS. With make -n the steps print their commands into their logs.
.PHONY: signoff
signoff:
	@[ -n "$(SIGNOFF_CHECKS)" ] || { echo "signoff: no checks, flow/checks.mk was not read"; exit 1; }
	MAKE="$(MAKE)" bash scripts/signoff_steps.sh $(SIGNOFF_SUMMARY) $(SIGNOFF_LOGS) "$(SIGNOFF_BUILDS)" \
	  "liberty" "tile-finish,tile-views | top-synth" "~tile-signoff | top-finish,top-views" \
	  "top-signoff | ~$(subst $(space),$(comma),$(strip $(SIGNOFF_CHECKS)))"
