# KIT VIEWS
# The readers load the kit's files themselves, as the chip team's tools would, rather than the
# flow's settings.
set kit $::env(FLOW_HOME)/platforms/asap7
set kit_lef [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend kit_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend kit_lef $kit/lef/fakeregfile_128x64.lef

set kit_corners {slow SS typical TT fast FF}
foreach {corner tag} $kit_corners {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach family {AO OA SIMPLE} {
      lappend files $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The banks have a typical view only.
  lappend files $kit/lib/NLDM/fakeregfile_128x64.lib
  dict set kit_liberty $corner $files
}

# The sensor's views by corner
set sensor_liberty {slow vperm_ts_ss.lib typical vperm_ts_tt.lib fast vperm_ts_ff.lib}
