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
-include flow/handoff.mk

# SIGNOFF_RECORD=--record makes the sign-off runs write their figures to runs/signoff.csv, and
# SIGNOFF_JOBS sets their parallel jobs (default: the level's thread count).
SIGNOFF_RECORD ?=
SIGNOFF_JOBS ?=

# Every level from a clean checkout to GDS and views, sign-off of both levels, then the project's
# own checks. A failed step does not stop the others (see flow/checks.mk). Each step's verdict and
# time go to build/signoff_summary.txt, and the target fails if any step missed. A level counts
# only with SIGNOFF PASS. With make -n the steps print their commands into their logs.
.PHONY: signoff
signoff:
	@[ -n "$(SIGNOFF_STEPS)" ] || { echo "signoff: no steps, flow/checks.mk was not read"; exit 1; }
	@mkdir -p $(SIGNOFF_LOGS); \
	dry=$(if $(findstring n,$(firstword -$(MAKEFLAGS))),1,0); \
	summary=$(SIGNOFF_SUMMARY); [ $$dry = 0 ] || summary=$(SIGNOFF_LOGS)/dry_run_summary.txt; \
	rm -f $$summary; failed=0; broken=; \
	for step in $(SIGNOFF_STEPS); do \
	  begin=$$SECONDS; log=$(SIGNOFF_LOGS)/$$step.log; status=0; \
	  if [ -n "$$broken" ] && [[ $$step == tile-* || $$step == top-* ]]; then \
	    status=1; verdict="not run, since $$broken failed"; \
	  else \
	    $(MAKE) --no-print-directory $$step > $$log 2>&1 || status=$$?; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+|^[a-z_]+: (PASS|FAIL)' $$log | tail -n 1 || true); \
	    if [ $$dry = 1 ]; then \
	      verdict="dry run, $$(grep -c . $$log || true) lines in $$log"; \
	    elif [[ $$step == *-signoff && $$verdict != "SIGNOFF PASS"* ]]; then \
	      status=1; \
	    fi; \
	    [ -n "$$verdict" ] || verdict="exit status $$status, see $$log"; \
	  fi; \
	  if [ $$status != 0 ]; then \
	    failed=1; \
	    if [ -z "$$broken" ] && [[ " $(SIGNOFF_BUILDS) " == *" $$step "* ]]; then broken=$$step; fi; \
	  fi; \
	  printf '%-13s %s %6d s  %s\n' $$step $$([ $$status = 0 ] && echo PASS || echo FAIL) $$((SECONDS - begin)) "$$verdict" \
	    | tee -a $$summary; \
	done; \
	echo "summary in $$summary"; \
	exit $$failed
