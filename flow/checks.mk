# The project's own checks beside sign-off. The tile runs first in check-scan, since the top's
# run reads the tile's chains.
.PHONY: check-scan check-slvt check-clock check-flat fourstate

check-scan:
	bash scripts/scan_shift.sh epc_tile
	bash scripts/scan_shift.sh leveret_epc

# Both levels are counted, even when the first misses
check-slvt:
	status=0; \
	for level in epc_tile leveret_epc; do \
	  LEVEL=$$level timeout 600 openroad -exit -no_init -no_splash -threads 3 scripts/slvt_share.tcl || status=1; \
	done; \
	exit $$status

# The flat checks read the kit's SEQ Liberty with an unconditional clock arc on every clock gate,
# written by the rule of flow/handoff.mk
FLAT_LIBERTY := $(foreach corner,SS FF,$(foreach flavour,LVT RVT SLVT, \
  build/handoff_work/liberty/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

# Insertion and skew of clk on the flat design, tiles as netlists, at SS and FF
check-clock: $(LIBERTY) $(FLAT_LIBERTY)
	bash scripts/flat_timing.sh clock

check-flat: $(LIBERTY) $(FLAT_LIBERTY)
	bash scripts/flat_timing.sh timing

# The flat check in shift at FF with every clock gate passing only the falling edge. It must end
# with a verdict that lists unclocked registers and unconstrained register endpoints.
FLAT_BAD := build/checks/flat_bad
.PHONY: check-flat-bad
check-flat-bad: $(LIBERTY) $(FLAT_LIBERTY)
	@mkdir -p $(FLAT_BAD)
	if OUT=$(FLAT_BAD)/timing MODES=shift CORNERS=fast SDC=tests/cases/flat_stopped_gates.sdc FLAT_JOBS=1 \
	  bash scripts/flat_timing.sh timing > $(FLAT_BAD)/check.log 2>&1; then \
	  echo "check-flat-bad: the check passed with tests/cases/flat_stopped_gates.sdc"; exit 1; \
	fi
	grep -E '^flat_timing: shift fast (register clock pins|unconstrained endpoints):' $(FLAT_BAD)/timing/shift_fast.log
	grep -E '^flat_timing: shift fast [1-9][0-9]* register clock pins without an active edge' $(FLAT_BAD)/timing/shift_fast.log
	grep -E '^flat_timing: shift fast [1-9][0-9]* unconstrained endpoints on registers' $(FLAT_BAD)/timing/shift_fast.log
	grep -E '^flat_timing: FAIL shift fast worst .* misses listed above$$' $(FLAT_BAD)/timing/shift_fast.log

fourstate:
	bash scripts/fourstate.sh

# Steps of make signoff (Makefile). After a failed build step the later builds and sign-off runs
# are not started, since each would rebuild what failed, and the project's checks still run.
SIGNOFF_BUILDS := liberty tile-finish tile-views top-synth top-finish top-views
SIGNOFF_CHECKS := check-scan check-slvt check-clock check-flat fourstate
SIGNOFF_SUMMARY := build/signoff_summary.txt
SIGNOFF_LOGS := build/signoff_logs
