# leveret_epc last ECO, second session: the flavour swaps that eco_vt.tcl chose, applied to the
# second ECO's routed database, which no extraction has touched, so that the router's patches stay
source flow/leveret_epc/setup.tcl
source flow/lib/vt_swap.tcl

read_db build/$level/6_hold.odb
puts "eco vt apply: [vt_apply_swaps build/$level/7_vt.swaps.tsv] swaps"
flow_save $level 7_vt
