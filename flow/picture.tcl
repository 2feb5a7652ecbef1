# Picture of the final layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def

# Signal wires and memories
# The drawing has no display controls outside the interactive viewer, and the supply mesh and its pins would cover
# everything at this scale, so they and the fill are taken out of the session's copy of the layout before drawing
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net isSpecial]} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
