set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner, every flavour, and the memories' typical views
foreach library [lsort [glob -directory $platform/lib/NLDM asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
