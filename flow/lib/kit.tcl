# ASAP7 files and cell choices, read by Yosys and OpenROAD alike

set ::kit_dir $::env(FLOW_HOME)/platforms/asap7
set ::kit_liberty_dir build/liberty

set ::kit_tech_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
set ::kit_cell_lefs [list \
  $::kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $::kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $::kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Corner roles
set ::kit_corner(slow) SS
set ::kit_corner(typical) TT
set ::kit_corner(fast) FF

# Liberty of the given flavours at one corner (SS, TT or FF)
proc kit_liberty {corner {flavours {LVT RVT SLVT}}} {
  set files {}
  foreach flavour $flavours {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend files $::kit_liberty_dir/asap7sc7p5t_[format $group $flavour $corner].lib
    }
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# The platform bars the xp and x1p sizes to ease congestion. DFFHQx4 has no scan twin.
set ::kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

set ::kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set ::kit_tie_low {TIELOx1_ASAP7_75t_L L}
set ::kit_tap_cell TAPCELL_ASAP7_75t_L
set ::kit_site asap7sc7p5t
