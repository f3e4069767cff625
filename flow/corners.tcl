set platform $::env(FLOW_HOME)/platforms/asap7

# slow and fast corners, every flavour
# The memories have a typical view only, so both corners read it and the SDC derates it by 10%.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach library [lsort [glob -directory $platform/lib/NLDM asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2{11120,20122,20123}*]] {
    read_liberty -corner $corner $library
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
