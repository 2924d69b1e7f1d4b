# leveret-epc build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
export THREADS

YOSYS := yosys -q
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
SIGNOFF := signoff
PYTHON_EXE ?= python3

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
%.inputs.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(basename $@)) changed"; fi

FORCE:

include flow/epc_tile.mk
-include flow/leveret_epc.mk
-include flow/checks.mk
