set platform $::env(PLATFORM_DIR)
set vt_tags {L R SL}

# Technology, the three Vt flavours and the named macros. The standard cells come first, so that
# the SDC units are the cells' ps and fF and not the macros' ns and pF.
proc read_asap7_lefs {macros} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# CORNER is SS or FF. The macros have one typical view, which serves every corner.
proc read_asap7_libs {corner macros} {
  global platform vt_tags
  source $platform/liberty_suppressions.tcl
  set libs $platform/lib/NLDM
  foreach vt $vt_tags {
    read_liberty $libs/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $libs/$macro.lib
  }
}

# Layer RC of the platform, with the clock nets estimated on M5. The platform's clock figure
# assumes 51 ohm/um, more than twice what M5 has, and would overstate insertion delay.
proc set_asap7_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Cells that no repair may add. The x1p and xp cells are left out as in the platform, because
# they crowd the pins, and DFFHQx4 because it has no scan twin.
proc set_asap7_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}
