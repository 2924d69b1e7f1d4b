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

# Insertion and skew of clk on the flat design, tiles as netlists, at SS and FF
check-clock: $(LIBERTY)
	bash scripts/flat_timing.sh clock

check-flat: $(LIBERTY)
	bash scripts/flat_timing.sh timing

fourstate:
	bash scripts/fourstate.sh

# Steps of make signoff (Makefile). After a failed build step the later builds and sign-off runs
# are not started, since each would rebuild what failed, and the project's checks still run.
SIGNOFF_BUILDS := liberty tile-finish tile-views top-synth top-finish top-views
SIGNOFF_CHECKS := check-scan check-slvt check-clock check-flat fourstate
SIGNOFF_SUMMARY := build/signoff_summary.txt
SIGNOFF_LOGS := build/signoff_logs
