# leveret_epc floorplan
source flow/leveret_epc/setup.tcl
source flow/scan.tcl

flow_read_lefs
read_lef $sram_lef
read_lef $tile_views/epc_tile.lef
flow_read_liberty
top_read_macro_liberty
read_verilog build/$level/synth.v
link_design $level
set_dont_use $::kit_dont_use
flow_read_sdc $sdc
flow_set_rc

# Scan flops before placement; the synchronizers keep their kit masters
scan_swap_flops

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Micrometres to database units on a grid of step micrometres, rounded down
proc on_grid {microns step} {
  set step_dbu [expr {round($step * $::dbu)}]
  return [expr {int(floor($microns * $::dbu / $step_dbu + 1e-6)) * $step_dbu}]
}

proc common_grid {a b} {
  set a [expr {round($a * $::dbu)}]
  set b [expr {round($b * $::dbu)}]
  set product [expr {$a * $b}]
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return [expr {double($product / $a) / $::dbu}]
}

# Macros by master, ordered by the index in their instance names
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    epc_tile {
      regexp {u_tile(\d+)$} $name -> index
      lappend tiles [list $index $inst]
    }
    fakeram_256x64 {
      regexp {u_bank(\d+)} $name -> index
      lappend srams [list $index $inst]
    }
  }
}
if {[llength $tiles] != 12 || [llength $srams] != 8} {
  error "expected 12 epc_tile and 8 fakeram_256x64 instances, found [llength $tiles] and [llength $srams]"
}
set tiles [concat {*}[lsort -integer -index 0 $tiles]]
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

set tile_master [[lindex $tiles 1] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_w [expr {double([$tile_master getWidth]) / $dbu}]
set tile_h [expr {double([$tile_master getHeight]) / $dbu}]
set sram_w [expr {double([$sram_master getWidth]) / $dbu}]
set sram_h [expr {double([$sram_master getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::kit_site]
  if {$site ne "NULL"} break
}
set row_h [expr {double([$site getHeight]) / $dbu}]
set site_w [expr {double([$site getWidth]) / $dbu}]
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set m5_pitch [expr {double([[$tech findLayer M5] getPitch]) / $dbu}]
set m6_pitch [expr {double([[$tech findLayer M6] getPitch]) / $dbu}]

# Grids for macro origins. Tile pins stay on M5 tracks and SRAM pins on M4 tracks.
set x_grid [common_grid $site_w $m5_pitch]
set y_grid [common_grid $row_h $m4_pitch]

# Spine height
# The wires that run along the spine past an inner SRAM pair are the data pins of six tiles,
# the signal pins of four SRAMs and one stream word. Beside the SRAMs they have M4, and over
# them M6, since the SRAMs block M1 to M4 and the top keeps its M6 straps off them. The spine
# is made tall enough that these wires take half of those tracks.
proc signal_pins {master skip} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && ![regexp $skip [$mterm getName]]} { incr count }
  }
  return $count
}
set tile_wires [signal_pins $tile_master {^(clk|rst_n|scan_)}]
set sram_wires [signal_pins $sram_master {^clk$}]
set stream_wires [llength [get_ports in_data*]]
set spine_wires [expr {6 * $tile_wires + 4 * $sram_wires + $stream_wires}]
set track_share 0.5
set spine_h [expr {($spine_wires / $track_share + $sram_h / $m4_pitch) / (1.0 / $m4_pitch + 1.0 / $m6_pitch)}]
set spine_h [expr {max($spine_h, $sram_h + 8 * $row_h)}]

# Die
# Two rows of six tiles with plain channels between them and half a channel at the die edge.
set channel 10.0
set margin [expr {$channel / 2}]
set tile_pitch [expr {[on_grid [expr {$tile_w + $channel}] $x_grid] / double($dbu)}]
set die_w [expr {6 * $tile_pitch}]
set die_h [expr {[on_grid [expr {2 * ($tile_h + $margin) + $spine_h + $y_grid}] $y_grid] / double($dbu)}]
set spine_h [expr {$die_h - 2 * ($tile_h + $margin)}]
set core_inset [expr {2 * $row_h}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -site $::kit_site \
  -core_area [list $core_inset $core_inset [expr {$die_w - $core_inset}] [expr {$die_h - $core_inset}]]
source $::kit_dir/openRoad/make_tracks.tcl

# Tiles
# The south row keeps its pins on its north edge and the north row is mirrored about x, so every
# tile pin faces the spine. Along that edge a tile has its control and scan pins at the west end,
# then wb_* and win_* at the east end. The win_* and wb_* wires run to the network core at the
# centre of the spine, so tiles east of the centre are also mirrored about y to turn that end
# towards the core. This keeps about a tile width off the one-cycle crossing to the far tiles.
set centre_x [expr {$die_w / 2}]
foreach {index inst} $tiles {
  set column [expr {$index % 6}]
  set x [expr {[on_grid [expr {$margin + $column * $tile_pitch}] $x_grid] / double($dbu)}]
  set east [expr {$x + $tile_w / 2 > $centre_x}]
  if {$index < 6} {
    set y [expr {[on_grid $margin $row_h] / double($dbu)}]
    set orientation [expr {$east ? "MY" : "R0"}]
  } else {
    set y [expr {[on_grid [expr {$die_h - $margin - $tile_h}] $row_h] / double($dbu)}]
    set orientation [expr {$east ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# SRAM pairs
# The bank read register to tile input path has about 175 ps of repeated wire at SS, which
# covers 330 um along the spine. The outer pairs sit as far from the centre as that reach
# allows from the far tiles, and the inner pairs one pair and one channel further in, which
# leaves the rest of the centre to the network core. The core keeps at least the width of a
# pair for the selects and the write-back staging, even where that stretches the reach. In
# each pair the west SRAM is mirrored so that both pin edges face the 20 um register channel
# between them.
set crossing_reach 330.0
set register_channel 20.0
set pair_w [expr {2 * $sram_w + $register_channel}]
set far_tile_edge [expr {$channel / 2 + 2 * $tile_pitch}]
set outer_offset [expr {$crossing_reach - $far_tile_edge}]
set inner_offset [expr {$outer_offset - $pair_w - $channel}]
set core_w [expr {2 * $inner_offset - $pair_w}]
if {$core_w < $pair_w} {
  set core_w $pair_w
  set inner_offset [expr {$pair_w}]
  set outer_offset [expr {$inner_offset + $pair_w + $channel}]
}
set sram_y [expr {[on_grid [expr {($die_h - $sram_h) / 2}] $y_grid] / double($dbu)}]
set pair_centres [list [expr {$centre_x - $outer_offset}] [expr {$centre_x - $inner_offset}] \
  [expr {$centre_x + $inner_offset}] [expr {$centre_x + $outer_offset}]]
foreach {west east} $srams pair_centre $pair_centres {
  set west_x [expr {[on_grid [expr {$pair_centre - $register_channel / 2 - $sram_w}] $x_grid] / double($dbu)}]
  set east_x [expr {[on_grid [expr {$pair_centre + $register_channel / 2}] $x_grid] / double($dbu)}]
  place_macro -macro_name [$west getName] -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $sram_y] -orientation R0
}
foreach inst [concat [dict values $tiles] $srams] {
  $inst setPlacementStatus FIRM
}

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, tile pitch %.3f um" \
  $die_w $die_h $tile_w $tile_h $tile_pitch]
puts [format "floorplan: spine %.3f um for %d wires, network core %.1f um wide, SRAM pairs at %.1f and %.1f um from the centre" \
  $spine_h $spine_wires $core_w $inner_offset $outer_offset]
puts [format "floorplan: farthest bank register to tile edge %.1f um along the spine (reach %.0f um)" \
  [expr {$far_tile_edge + $outer_offset}] $crossing_reach]

# Constants get a tie cell each
foreach tie [list $::kit_tie_low $::kit_tie_high] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$port
}

# Keep-outs
# Rows are cut 2 um around every macro, and a hard blockage over each tile and its halo keeps
# cells off it. The channels between tiles keep their rows. The blockage also runs on to the
# die edge behind each tile. A cell in that strip reaches the spine only through the tile, and
# the global router, which sees the tiles blocked up to M7, then drove such nets straight
# across them.
set halo 2.0
set halo_dbu [expr {round($halo * $dbu)}]
set die [$block getDieArea]
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] - $halo_dbu}]
  set top [expr {[$box yMax] + $halo_dbu}]
  if {[$box yMax] < [$die yMax] / 2} {
    set bottom [$die yMin]
  } else {
    set top [$die yMax]
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] $bottom [expr {[$box xMax] + $halo_dbu}] $top
}
tapcell -distance 25 -tapcell_master $::kit_tap_cell -endcap_master $::kit_tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# The strips behind the tiles keep their rows, so tapcell fills them too. Those taps serve no
# cell and stand on blocked sites, which the legality check refuses, so they go.
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::kit_tap_cell} continue
  set box [$inst getBBox]
  foreach other $blocked {
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# The rows below the south tiles and above the north tiles run the die's whole width, so
# tapcell gave them end taps at the die's edges only, and the taps behind the tiles went above.
# Their pieces in the channels between tiles were left with no tap, and cells placed there
# stood up to 242 um from one (sign-off lvs and placement of the first routed top). Each
# piece of a row that a blockage cuts gets a tap at both ends, unless it holds one.
set tap_master [[ord::get_db] findMaster $::kit_tap_cell]
set tap_width [$tap_master getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach other $blocked {
    if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
    set cut {}
    foreach span $spans {
      lassign $span low high
      if {[$other xMax] <= $low || [$other xMin] >= $high} {
        lappend cut $span
        continue
      }
      if {[$other xMin] > $low} { lappend cut [list $low [$other xMin]] }
      if {[$other xMax] < $high} { lappend cut [list [$other xMax] $high] }
    }
    set spans $cut
  }
  if {[llength $spans] < 2} continue
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set row_taps [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
  foreach span $spans {
    lassign $span low high
    set first [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
    set last [expr {$origin + int(floor(double($high - $tap_width - $origin) / $site_width)) * $site_width}]
    if {$last < $first} continue
    set held 0
    foreach x $row_taps {
      if {$x >= $low && $x + $tap_width <= $high} { set held 1 }
    }
    if {$held} continue
    foreach x [lsort -unique -integer [list $first $last]] {
      set tap [odb::dbInst_create $block $tap_master "TAP_STRIP_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
}
puts "floorplan: $added taps in the pieces of the rows behind the tiles"

# Pins
# clk enters at the south-west corner beside the clock generator. The streams sit on the spine
# at the west and east ends, the ring in the south centre channel and rst_n in the first
# south channel. Scan pins use the south channels, since the tiles block M5 at that edge.
set spine_low [expr {$margin + $tile_h}]
set spine_high [expr {$die_h - $margin - $tile_h}]
set clock_pin_h 0.4
place_pin -pin_name clk -layer M5 -location [list [expr {$margin / 2}] [expr {$clock_pin_h / 2}]] \
  -pin_size [list 0.024 $clock_pin_h]
set_io_pin_constraint -region left:$spine_low-$spine_high \
  -pin_names [lmap port [get_ports {in_valid in_data[*] in_ready}] {get_full_name $port}]
set_io_pin_constraint -region right:$spine_low-$spine_high \
  -pin_names [lmap port [get_ports {out_valid out_data[*] out_ready}] {get_full_name $port}]
set_io_pin_constraint -region bottom:[expr {$centre_x - $channel / 2}]-[expr {$centre_x + $channel / 2}] \
  -pin_names [lmap port [get_ports ring_*] {get_full_name $port}]
set_io_pin_constraint -region bottom:[expr {$margin + $tile_w}]-[expr {$tile_pitch + $margin}] -pin_names rst_n
set_io_pin_constraint -region bottom:* \
  -pin_names [lmap port [get_ports scan_*] {get_full_name $port}]
set tile_spans {}
foreach inst [lrange [dict values $tiles] 0 5] {
  set box [$inst getBBox]
  lappend tile_spans -exclude bottom:[expr {double([$box xMin]) / $dbu}]-[expr {double([$box xMax]) / $dbu}]
}
place_pins -hor_layers M4 -ver_layers M5 {*}$tile_spans

# Power grid
source flow/leveret_epc/pdn.tcl

flow_save $level 1_floorplan
