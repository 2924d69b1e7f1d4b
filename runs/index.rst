Runs
====

One row per run that decided something. Timing is at SS for setup and at FF
for hold, in ps, from the flow's own reports (ideal clocks before the clock
tree, placement parasitics before routing). Area is the standard-cell area
in um2, and a blank cell is a figure that the run did not produce.

================================ ======= ============ ====== ========== ===== ======== === ===== ===================
run                              commit  stage        WNS    TNS        hold  overflow DRC area  record
================================ ======= ============ ====== ========== ===== ======== === ===== ===================
tile synthesis, LANES = 2        4e4ac1d synthesis                                         5,991 tile_synthesis
tile placement                   fbc44ff placement    +2.6   0          +13.7              6,772 tile_synthesis
tile clock tree and global route d668fdb global route +0.3   0          +9.4  0            7,473 tile_first_route
tile detailed route, stopped     d668fdb global route                                            tile_first_route
top synthesis, delay mapping     4f04986 synthesis                                         6,560 top_synthesis
top synthesis, area mapping      be03f59 synthesis                                         6,120 top_synthesis
top first placement              4f04986 global route -2,192 -6,975,074 -14.5 1,133        8,678 top_first_placement
================================ ======= ============ ====== ========== ===== ======== === ===== ===================
