set platform $::env(PLATFORM_DIR)
set flavours {R L SL}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# TIMING CORNERS
if {![info exists library_corners]} {
  set library_corners {ss SS ff FF}
}
define_corners {*}[dict keys $library_corners]
suppress_message STA 1212
foreach {corner tag} $library_corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macro has a typical view only, so both corners read it
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
