# Hand-off views of the final block for one corner: its timing model, and at the slow corner its abstract LEF.
# Each corner is written in a session of its own, with only that corner's libraries loaded, so that no arc of
# the fast view takes the slow corner's delays. The timing model is written from the functional constraints
# without their driving cell, which would otherwise be counted into every input arc.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
  error "VIEW_CORNER must be slow or fast, not $corner"
}
set tag [dict get $tags $corner]
foreach library [lsort [glob -directory $platform/lib/NLDM asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2{11120,20122,20123}*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DIR)/6_final.odb
set views $::env(FLOW_DIR)/views
file mkdir $views

# functional constraints without the driving cell, after the tree
set input [open constraints/lahore_iommu.func.sdc]
set output [open $views/constraints_$corner.sdc w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped != 1} {
  error "expected one set_driving_cell line in the functional constraints, found $dropped"
}
set ::clock_tree_built 1
read_sdc $views/constraints_$corner.sdc
read_spef $::env(FLOW_DIR)/6_final.spef

write_timing_model -library_name lahore_iommu_$corner -cell_name lahore_iommu $views/lahore_iommu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/lahore_iommu.lef
}
