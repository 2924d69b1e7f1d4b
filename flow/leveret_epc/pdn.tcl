# leveret_epc power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# Rails on M1 and M2 as the kit's own grid has them, M5 and M6 straps close enough that every
# 10 um channel between tiles holds a pair, then M7 to M9 across the whole die. Tiles and SRAMs
# cut the lower layers out of this grid, so its M6 never crosses an SRAM column.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts need 45 nm of spacing where pdngen would leave 34, and V8 arrays need a wider pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name tile -voltage_domains CORE -macro -cells epc_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# M5 straps cross the M4 supply pins and rise to the M8 straps by via stacks, since M6 over
# the SRAMs is kept for the spine's signals. A full stack under a 1.6 um M8 strap would
# leave an M6 pad across 25 tracks, so the stacks are cut to two rows. Their V6 cuts take the
# same 0.078 um pitch as the M6 to M7 arrays above: at pdngen's own pitch they stood 34 nm apart,
# and the deck wants 45 (V6.S.1-2-3, 312 markers over the SRAMs in the first top sign-off run).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -max_columns 2 -cut_pitch 0.078

pdngen

# Every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
