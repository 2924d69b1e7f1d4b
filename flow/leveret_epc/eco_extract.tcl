# leveret_epc ECO, extraction session: parasitics of a routed database, written as SPEF for the
# ECO's repair session. Extraction drops the detailed router's patches, so nothing is saved here.
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl

set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
top_open $::env(ECO_INPUT)
set_propagated_clock [all_clocks]

eco_extract build/$level/$stage.before.spef
flow_report $level $stage.before
report_check_types -max_slew -max_capacitance -violators > build/$level/reports/$stage.before.drv.rpt
