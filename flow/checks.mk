# The project's own checks beside sign-off. The tile runs first in check-scan and
# check-clock, since the top's runs read the tile's results.
.PHONY: check-scan check-slvt check-clock check-flat fourstate

check-scan:
	bash scripts/scan_shift.sh epc_tile
	bash scripts/scan_shift.sh leveret_epc

check-slvt:
	for level in epc_tile leveret_epc; do \
	  LEVEL=$$level timeout 600 openroad -exit -no_init -no_splash -threads 3 scripts/slvt_share.tcl; \
	done

check-clock: $(LIBERTY)
	LEVEL=epc_tile timeout 900 openroad -exit -no_init -no_splash -threads 3 scripts/clock_insertion.tcl
	LEVEL=leveret_epc timeout 900 openroad -exit -no_init -no_splash -threads 3 scripts/clock_insertion.tcl

check-flat: $(LIBERTY)
	bash scripts/flat_timing.sh

fourstate:
	bash scripts/fourstate.sh
