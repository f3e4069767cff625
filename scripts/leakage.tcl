set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LEAKAGE_CORNER)

define_corners $corner
foreach library [lsort [glob -directory $platform/lib/NLDM asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2{11120,20122,20123}*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LEAKAGE_ODB)

# The functional constraints set the case analysis, which decides the state of each cell's leakage.
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc

set power [sta::design_power [sta::find_scene $corner]]
puts [format "leakage at %s: %.3f mW, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
  $corner [expr {1e3 * [lindex $power 2]}] [expr {1e3 * ([lindex $power 2] - [lindex $power 18])}] \
  [expr {1e3 * [lindex $power 6]}] [expr {1e3 * [lindex $power 10]}] [expr {1e3 * [lindex $power 14]}] \
  [expr {1e3 * [lindex $power 18]}]]
