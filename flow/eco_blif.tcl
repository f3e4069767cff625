# Yosys script of the ECO stage: one synthesized netlist, with its hierarchy, as BLIF with cell names, which
# flow/eco.tcl reads to compare the netlists and to copy logic. Cells are read from the slow corner's Liberty files
# as black boxes, so that each pin has its direction.
# Environment: ECO_NETLIST (Verilog in), ECO_BLIF (BLIF out).
yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob -directory $platform/lib/NLDM asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*]] {
  read_liberty -lib -ignore_miss_func $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty -lib -ignore_miss_func $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(ECO_NETLIST)
hierarchy -check -top lahore_iommu
write_blif -conn -cname -impltf $::env(ECO_BLIF)
