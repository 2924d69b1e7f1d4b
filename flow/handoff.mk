# Hand-off of both levels to chip integration, from the finished builds
HANDOFF := build/handoff
HANDOFF_LEVELS := epc_tile leveret_epc
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The copies run in a make of their own that reads only this file. In the main make the stage
# stamps run on every call, so a plain prerequisite on a level's output would pull that level's
# whole rebuild into make -n, even on a complete build. Here the outputs are plain files: a
# missing one stops the hand-off, and a newer one is copied again.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
export FLOW_HOME ?= /opt/orfs/flow

# The kit's SEQ Liberty with an unconditional clock arc on every clock gate, as the hand-off SDC and
# its check read it. With the kit's own, OpenSTA stops the clock at every gate in scan shift.
HANDOFF_LIBERTY := build/handoff_work/liberty
handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
handoff_liberty = $(foreach flavour,LVT RVT SLVT, \
  $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(call handoff_kit_corner,$(1))_nldm_220123.lib)

$(HANDOFF_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/gate_liberty.py
	python3 scripts/gate_liberty.py $< $@

# Hand-off SDC of a level at one corner in one mode: the flow's constraints with the clock arrival
# that each port budget counts from written in as numbers, since the flow's SDC takes it from the
# sign-off command's helper, which the chip does not have. One OpenROAD session per corner on the
# routed database, as sign-off times it.
handoff_sdc = build/$(1)/sdc/$(1)_$(2).$(3).sdc
handoff_sdc_macros = $(if $(filter leveret_epc,$(1)),build/epc_tile/views/epc_tile_$(2).lib)

define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2),$(3)): build/$(1)/final.odb build/$(1)/final_$(2).spef build/$(1)/final.commit \
  constraints/$(1).$(3).sdc scripts/handoff_sdc.tcl scripts/handoff_liberty.tcl $(call handoff_liberty,$(2)) \
  $(call handoff_sdc_macros,$(1),$(2))
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(2) MODE=$(3) OUTPUT=$$@ THREADS=3 timeout 1800 \
	  openroad -exit -no_init -no_splash -threads 3 scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || \
	  { tail -n 20 $$(basename $$@).log; exit 1; }
	@grep '^handoff_sdc:' $$(basename $$@).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc_rule,$(level),$(corner),$(mode))))))
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(corner),$(mode)))))

# Files of one level: copy, source and the stage that wrote the source
handoff_entries = \
  $(1)/$(1).gds:build/$(1)/final.gds:finish \
  $(1)/$(1).lef:build/$(1)/views/$(1).lef:views \
  $(foreach corner,slow typical fast,$(1)/$(1)_$(corner).lib:build/$(1)/views/$(1)_$(corner).lib:views) \
  $(1)/$(1).v:build/$(1)/final.v:finish \
  $(foreach corner,slow typical fast,$(1)/$(1)_$(corner).spef:build/$(1)/final_$(corner).spef:finish) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
    $(1)/$(1)_$(corner).$(mode).sdc:$(call handoff_sdc,$(1),$(corner),$(mode)):sdc))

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
# it is written, every flow SDC must be the one that the finish stage read, every view must come
# from the present final database, as the stage stamps record them, and every hand-off SDC from
# both of these, as its second line records them.
$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) $(wildcard $(foreach level,$(HANDOFF_LEVELS),build/$(level)/final.commit))
	@for level in $(HANDOFF_LEVELS); do \
	  database=$$(md5sum < build/$$level/final.odb | cut -d' ' -f1); \
	  grep -qx "$$database  build/$$level/final.odb" build/$$level/views.inputs.md5 || \
	    { echo "handoff: the views of $$level were not written from build/$$level/final.odb"; exit 1; }; \
	  for mode in $(HANDOFF_MODES); do \
	    sdc=constraints/$$level.$$mode.sdc; \
	    sdc_md5=$$(md5sum < $$sdc | cut -d' ' -f1); \
	    grep -qx "$$sdc_md5  $$sdc" build/$$level/final.inputs.md5 || \
	      { echo "handoff: $$sdc differs from the one that the finish stage of $$level read"; exit 1; }; \
	    for corner in $(HANDOFF_CORNERS); do \
	      generated=build/$$level/sdc/$${level}_$$corner.$$mode.sdc; \
	      sed -n 2p $$generated | grep -qx "# Source $$sdc md5 $$sdc_md5, database md5 $$database" || \
	        { echo "handoff: $$generated was not generated from $$sdc and build/$$level/final.odb"; exit 1; }; \
	    done; \
	  done; \
	done
	@for file in $$(find $(HANDOFF) -mindepth 2 -type f); do \
	  case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) echo "handoff: $$file is no longer handed off, removed"; rm $$file;; esac; \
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

.PHONY: handoff handoff-sdc check-handoff check-handoff-bad check-handoff-sdc-bad
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk $(HANDOFF)/manifest.csv

handoff-sdc:
	$(MAKE) --no-print-directory -f flow/handoff.mk $(HANDOFF_SDCS)

# Read-back of the hand-off set: pins against the netlists, the top's stream arcs at SS against the
# flat top, and every port's slack under each hand-off SDC against the flow's SDC. The flat load
# takes about 7 GB, so it runs as one session on three threads.
check-handoff: handoff
	python3 scripts/handoff_check.py

# The same check on a copy of the top's views whose SS Liberty lacks out_ready. It must end
# with a verdict of mismatches and no errors, so that a crash does not count.
HANDOFF_BAD := build/handoff_work/bad
check-handoff-bad: handoff
	python3 tests/cases/handoff_drop_pin.py $(HANDOFF)/leveret_epc $(HANDOFF_BAD)/leveret_epc \
	  leveret_epc_slow.lib out_ready
	if python3 scripts/handoff_check.py --top $(HANDOFF_BAD)/leveret_epc --only views,arcs > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "check-handoff-bad: the check passed on $(HANDOFF_BAD)/leveret_epc"; exit 1; \
	fi
	grep '^handoff_check: mismatch' $(HANDOFF_BAD)/check.log || true
	grep -E '^handoff_check: FAIL [1-9][0-9]* mismatch(es)?, 0 errors' $(HANDOFF_BAD)/check.log

# The SDC comparison on a copy of the top's hand-off SDC at SS in func whose stream input budget
# is 5 ps longer. It must end with mismatches and no errors.
HANDOFF_BAD_SDC := build/handoff_work/bad_sdc
check-handoff-sdc-bad: handoff
	python3 tests/cases/handoff_sdc_delay.py $(HANDOFF)/leveret_epc $(HANDOFF_BAD_SDC)/leveret_epc \
	  leveret_epc_slow.func.sdc 'set_input_delay .* -max .* \$$stream_in$$' 5
	if python3 scripts/handoff_check.py --top $(HANDOFF_BAD_SDC)/leveret_epc --only sdc --sdc leveret_epc_slow.func \
	  > $(HANDOFF_BAD_SDC)/check.log 2>&1; then \
	  echo "check-handoff-sdc-bad: the check passed on $(HANDOFF_BAD_SDC)/leveret_epc"; exit 1; \
	fi
	grep -m 5 '^handoff_check: mismatch' $(HANDOFF_BAD_SDC)/check.log
	grep -E '^handoff_check: FAIL [1-9][0-9]* mismatch(es)?, 0 errors' $(HANDOFF_BAD_SDC)/check.log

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
