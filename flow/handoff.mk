# Hand-off of both levels to chip integration, from the finished builds
HANDOFF := build/handoff
HANDOFF_LEVELS := epc_tile leveret_epc

# The copies run in a make of their own that reads only this file. In the main make the stage
# stamps run on every call, so a plain prerequisite on a level's output would pull that level's
# whole rebuild into make -n, even on a complete build. Here the outputs are plain files: a
# missing one stops the hand-off, and a newer one is copied again.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Files of one level: copy, source and the stage that wrote the source
handoff_entries = \
  $(1)/$(1).gds:build/$(1)/final.gds:finish \
  $(1)/$(1).lef:build/$(1)/views/$(1).lef:views \
  $(foreach corner,slow typical fast,$(1)/$(1)_$(corner).lib:build/$(1)/views/$(1)_$(corner).lib:views) \
  $(1)/$(1).v:build/$(1)/final.v:finish \
  $(foreach corner,slow typical fast,$(1)/$(1)_$(corner).spef:build/$(1)/final_$(corner).spef:finish) \
  $(foreach mode,func shift,$(1)/$(1).$(mode).sdc:constraints/$(1).$(mode).sdc:constraints)

HANDOFF_ENTRIES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_entries,$(level)))
handoff_file = $(HANDOFF)/$(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))
HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(call handoff_file,$(entry)))

define handoff_copy
$(call handoff_file,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_ENTRIES),$(eval $(call handoff_copy,$(entry))))

# Manifest: each file with its stage, the commit of its level's build and its checksum. Before
# it is written, every SDC must be the one that the finish stage read and every view must come
# from the present final database, as the stage stamps record them.
$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) $(wildcard $(foreach level,$(HANDOFF_LEVELS),build/$(level)/final.commit))
	@for level in $(HANDOFF_LEVELS); do \
	  database=$$(md5sum < build/$$level/final.odb | cut -d' ' -f1); \
	  grep -qx "$$database  build/$$level/final.odb" build/$$level/views.inputs.md5 || \
	    { echo "handoff: the views of $$level were not written from build/$$level/final.odb"; exit 1; }; \
	  for mode in func shift; do \
	    sdc=constraints/$$level.$$mode.sdc; \
	    grep -qx "$$(md5sum < $$sdc | cut -d' ' -f1)  $$sdc" build/$$level/final.inputs.md5 || \
	      { echo "handoff: $$sdc differs from the one that the finish stage of $$level read"; exit 1; }; \
	  done; \
	done
	{ echo "file,source,stage,commit,sha256"; \
	  for entry in $(HANDOFF_ENTRIES); do \
	    IFS=: read -r file source stage <<< "$$entry"; \
	    level=$${file%%/*}; \
	    commit=$$(cat build/$$level/final.commit 2>/dev/null || echo "commit not recorded"); \
	    echo "$$file,$$source,$$stage,$$commit,$$(sha256sum < $(HANDOFF)/$$file | cut -d' ' -f1)"; \
	  done; } > $@
	@echo "handoff: $$(($$(wc -l < $@) - 1)) files in $(HANDOFF), listed in $@"

# make signoff ends with the hand-off and its read-back, so that one clean run delivers both
ifdef SIGNOFF_CHECKS
SIGNOFF_CHECKS += handoff check-handoff
endif

.PHONY: handoff check-handoff check-handoff-bad
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk $(HANDOFF)/manifest.csv

# Read-back of the handed-off views: pins against the netlists, and the top's stream arcs at SS
# against the flat top. The flat load takes about 7 GB, so it runs as one session on three threads.
check-handoff: handoff
	python3 scripts/handoff_check.py

# The same check on a copy of the top's views whose SS Liberty lacks out_ready. It must end
# with a verdict of mismatches and no errors, so that a crash does not count.
HANDOFF_BAD := build/handoff_work/bad
check-handoff-bad: handoff
	python3 tests/cases/handoff_drop_pin.py $(HANDOFF)/leveret_epc $(HANDOFF_BAD)/leveret_epc \
	  leveret_epc_slow.lib out_ready
	if python3 scripts/handoff_check.py --top $(HANDOFF_BAD)/leveret_epc > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "check-handoff-bad: the check passed on $(HANDOFF_BAD)/leveret_epc"; exit 1; \
	fi
	grep '^handoff_check: mismatch' $(HANDOFF_BAD)/check.log || true
	grep -E '^handoff_check: FAIL [1-9][0-9]* mismatch(es)?, 0 errors' $(HANDOFF_BAD)/check.log

# Clock latency for the chip's registers on the stream ports, from the handed-off top with its
# tiles as Liberty views, at SS and FF
.PHONY: handoff-latency
handoff-latency: handoff
	@mkdir -p build/handoff_work
	for corner in slow fast; do \
	  CORNER=$$corner timeout 1800 sta -no_init -no_splash -threads 3 -exit scripts/port_latency.tcl \
	    > build/handoff_work/latency_$$corner.log 2>&1; \
	  grep '^latency:' build/handoff_work/latency_$$corner.log; \
	  [ $$(grep -c '^latency:' build/handoff_work/latency_$$corner.log) -eq 5 ]; \
	done

# Pin table of the top for the integration notes, from the handed-off abstract. PIN_TABLE_COMMIT
# names the build where final.commit is missing.
PIN_TABLE_COMMIT ?= $(shell cat build/leveret_epc/final.commit 2>/dev/null)
.PHONY: pin-table
pin-table: handoff
	python3 scripts/pin_table.py $(HANDOFF)/leveret_epc/leveret_epc.lef --commit "$(PIN_TABLE_COMMIT)" > doc/pins.rst
