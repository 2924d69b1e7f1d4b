Runs
====

One row per run that decided something. Timing is at SS for setup and at FF
for hold, in ps, from the flow's own reports (ideal clocks before the clock
tree, placement parasitics before routing), except the sign-off row, which is
the sign-off command's own. Area is the standard-cell area in um2, and a
blank cell is a figure that the run did not produce. ``signoff.csv`` holds
the figures of the last recorded sign-off run.

===================================== ======= ============ ====== ========== ====== ======== ====== ===== ===================
run                                   commit  stage        WNS    TNS        hold   overflow DRC    area  record
===================================== ======= ============ ====== ========== ====== ======== ====== ===== ===================
tile synthesis, LANES = 2             4e4ac1d synthesis                                             5,991 tile_synthesis
tile placement                        fbc44ff placement    +2.6   0          +13.7                  6,772 tile_synthesis
tile clock tree and global route      d668fdb global route +0.3   0          +9.4   0               7,473 tile_first_route
tile detailed route, stopped          d668fdb global route                                                tile_first_route
top synthesis, delay mapping          4f04986 synthesis                                             6,560 top_synthesis
top synthesis, area mapping           be03f59 synthesis                                             6,120 top_synthesis
top first placement                   4f04986 global route -2,192 -6,975,074 -14.5  1,133           8,678 top_first_placement
tile route and finish                 e79d02b final        +3.7   0          +5.7   0        0      7,081 tile_signoff
tile sign-off run, SIGNOFF PASS       d624b03 sign-off     +7.5   0          +5.7   0        0      7,035 tile_signoff
top second placement and global route 1dc8f4f global route -119.0 -14,311    -19.1  0               8,443 top_placements
top third placement                   d565171 placement    -254.1 -78,623    -18.0                  8,535 top_placements
top first clock tree, before repair   474970c clock tree   -417.6            -156.5                       top_first_clock
top fourth placement                  8e1ae47 placement    -95.7  -4,344     -18.0                  8,568 top_placements
top fifth placement                   412800b placement    -30.2  -588       -19.1                  8,554 top_placements
top clock tree, trial                 412800b clock tree   +10.3  0          +4.6                   8,861 top_clock_trees
top clock tree and repair             412800b clock tree   +10.5  0          +7.2                   8,933 top_clock_trees
top global route, clock on M4 to M7   bd0b4ca global route -27.4  -293.5     +9.6   0               8,987 top_route
top global route, clock on M6 and M7  0f2c514 global route -40.4  -993.1     +0.8   0               8,996 top_route
top ECO and finish                    0f2c514 final        -53.6  -4,804     +3.0   0        0      9,013 top_route
tile rebuilt, slew repaired on SPEF   caed509 final        +0.8   0          +3.7   0        0      7,091 second_pass
tile sign-off run, SIGNOFF PASS       6378419 sign-off     +5.4   0          +3.7   0        0      7,044 second_pass
top ECO repair on SPEF, trial         f756b28 route        +10.9  0          +10.0                        second_pass
tile rebuilt, empty build folder      f4beed4 final        +0.8   0          +3.7   0        0      7,091 third_pass
tile sign-off run, SIGNOFF PASS       f4beed4 sign-off     +5.4   0          +3.7   0        0      7,044 third_pass
top sixth placement, density 0.45     dd94336 placement    -72.5  -4,558     -19.1                  8,721 third_pass
top clock tree and repair             dd94336 clock tree   +10.2  0          +8.9                   9,147 third_pass
top global route, ten rounds, repair  dd70f25 global route -28.8  -44.0      -10.3  420             9,247 third_pass
top ECO and finish                    dd70f25 final        -1.5   -1.6       +1.4   0        0      9,277 third_pass
top sign-off run, SIGNOFF FAIL        dd70f25 sign-off     +14.1  0          +1.4   0        0      8,694 third_pass
top clock tree and repair, M6/M7 est. 7d28e94 clock tree   +10.1  0          +8.0                   9,108 fourth_pass
top global route and repair           7d28e94 global route +26.4  0          +6.5   0               9,194 fourth_pass
top detailed route, extracted         7d28e94 route        -30.0  -61.2      -0.6   0        0            fourth_pass
top first ECO, its route extracted    7d28e94 route        +4.1   0          -12.7  0        0      9,219 fourth_pass
top second ECO and finish             84ddc7f final        -13.5  -23.5      -23.6  0        0      9,232 fourth_pass
top sign-off run, SIGNOFF FAIL        84ddc7f sign-off     -6.1   -10.0      -23.6  0        0      8,650 fourth_pass
tile clock tree, win_data min 50 ps   592ae03 clock tree   +4.2   0          +9.9                   7,058 tile_view
tile route, stopped at 10 GB limit    592ae03 route                                                       tile_view
top, table tile view, hierarchical    be42a53 final        -58.6  -381.3                                  tile_view
tile rebuilt, win_data min 50 ps      c7c089b final        +2.2   0          +2.9   0        0      7,079 fifth_pass
tile sign-off run, SIGNOFF PASS       c7c089b sign-off     +5.8   0          +2.9   0        0      7,032 fifth_pass
top clock tree and repair, table view 326c2e4 clock tree   +10.1  0          +7.8                   9,117 fifth_pass
top global route, tree nets first     326c2e4 global route +2.8   0          +9.8   0               9,191 fifth_pass
top detailed route, extracted         326c2e4 route        -23.3  -189.4     -0.6   0        0            fifth_pass
top first ECO, its route extracted    326c2e4 route        +10.0  0          +6.1   0        0      9,216 fifth_pass
top second ECO and finish             88f3862 final        +29.9  0          -14.8  0        0      9,227 fifth_pass
top sign-off run, SIGNOFF OPEN        88f3862 sign-off     +29.9  0          -14.8  0        0      8,644 fifth_pass
tile rebuilt, empty build folder      58b173c final        +2.2   0          +2.9   0        0      7,079 sixth_pass
tile sign-off run, SIGNOFF PASS       58b173c sign-off     +5.8   0          +2.9   0        0      7,032 sixth_pass
top global route, empty build folder  4811c8c global route +2.8   0          +9.8   0               9,191 sixth_pass
top detailed route, extracted         4811c8c route        -22.1  -159.0     -0.0   0        0            sixth_pass
top first ECO, its route extracted    4811c8c route        +25.1  0          +6.9   0        0      9,216 sixth_pass
top second ECO, its route extracted   4811c8c route        +29.8  0          -15.6  0        0      9,238 sixth_pass
top flavour swaps and finish          4811c8c final        +29.8  0          -5.9   0        0      9,238 sixth_pass
top sign-off run, SIGNOFF FAIL        4811c8c sign-off     +29.8  0          -5.9   0        57,314 8,655 sixth_pass
top swaps applied apart, drc and lvs  ff31a2c sign-off                                       0            sixth_pass
top hold ECO, its route extracted     2557d79 route        +29.8  0          +9.1            0      9,239 seventh_pass
top flavour swaps and finish          2557d79 final        +29.8  0          +9.1            0      9,239 seventh_pass
top sign-off run, pending row left    2557d79 sign-off     +29.8  0          +9.1            0      8,656 seventh_pass
top release run, SIGNOFF PASS         2557d79 sign-off     +29.8  0          +9.1            0      8,656 seventh_pass
tile release run, SIGNOFF PASS        58b173c sign-off     +5.8   0          +2.9            0      7,032 seventh_pass
tile route on 14 threads              1be6b52 final        +2.2   0          +2.9   0        0      7,079 eighth_pass
make signoff in phases, release 1.1   eec519d sign-off     +29.8  0          +9.1            0            eighth_pass
top first ECO net by net, stopped     ef8e5ea route                                                       eighth_pass
top one ECO, wide margins, trial      bff3c5f final        +7.4   0          +8.7   0        0      9,238 eighth_pass
tile, make signoff from empty folder  38b4285 final        +2.2   0          +2.9   0        0      7,079 ninth_pass
top, make signoff from empty folder   38b4285 final        +9.2   0          +8.3   0        0      9,226 ninth_pass
make signoff from empty folder        38b4285 sign-off     +9.2   0          +8.3            0      8,643 ninth_pass
top clock taps at pins, repeated      ff0ad53 clock tree   +10.4  0          +5.5                   9,124 tenth_pass
top global route, taps at pins        ff0ad53 global route +10.0  0          +9.6   0               9,204 tenth_pass
top ECOs net by net, trial chain      b591452 final        +19.7  0          +8.7            0      9,223 tenth_pass
flat check, clock gate Liberty copy   9bf3fba flat check   +8.2   0          +0.1                         flat_clock_gates
tile, release 1.2 run                 74d8e14 sign-off     +5.8   0          +2.9            0      7,032 tenth_pass
top release 1.2 run, first ECO        74d8e14 route        -6.4   -6.4       +6.1            0            tenth_pass
top second ECO net by net, DRT-1231   74d8e14 route                                                       tenth_pass
tile, mended reset handshake          950a198 sign-off     +5.8   0          +2.9            0      7,032 eleventh_pass
top clock tree, mended handshake      950a198 clock tree   +10.2  0          +6.2                   9,097 eleventh_pass
top global route, M6 overflow         950a198 global route +0.2   0          +10.0  454             9,123 eleventh_pass
top detailed route, extracted         950a198 route        -7.3   -7.3       -4.9            0      9,123 eleventh_pass
top ECOs, swaps and finish, resumed   3e8b635 final        +3.1   0          +10.0  0        0      9,165 eleventh_pass
top clock tree, ring reset_q          df815f1 clock tree   +3.8   0          +7.1                   9,115 twelfth_pass
top global route, ring reset_q        df815f1 global route +21.7  0          +9.8   0               9,182 twelfth_pass
top detailed route, ring reset_q      df815f1 route        +3.1   0          -24.5           0      9,211 twelfth_pass
top first two ECOs, ring reset_q      df815f1 route        -11.2  -11.2      -1.6            0      9,230 twelfth_pass
top hold ECO, swaps, finish, resumed  d2d7da4 final        +4.7   0          +10.1  0        0      9,231 twelfth_pass
top sign-off run, SIGNOFF PASS        d2d7da4 sign-off     +4.7   0          +10.2  0        0      8,648 twelfth_pass
timing model clock paths, small case  b08cb19 views                                                       clock_tree_path
flavour swap print, probe sessions    325e3fb vt swaps     +4.7              +10.2                        vt_print
===================================== ======= ============ ====== ========== ====== ======== ====== ===== ===================
