# Splice session of the ECO stage: the wiring of the nets that a route pass of flow/eco_route_nets.tcl routed
# (ECO_SPLICE_DEF, its nets from the "net NAME" lines of ECO_SPLICE_NETS and from the pass's released list
# ECO_SPLICE_RELEASED) goes into the placed database ECO_SPLICE_IN, whose other wires stay as they are. The result is
# checked (every signal net with two or more pins has wires, every clock net has the base's wires) and written to
# ECO_SPLICE_OUT, with an extraction of it (ECO_SPLICE_SPEF) and its timing at both corners.

source flow/corners.tcl
source flow/eco_route.tcl
source flow/eco_wires.tcl
source flow/eco_clock_wires.tcl
read_db $::env(ECO_SPLICE_IN)
set block [ord::get_db_block]
source $platform/setRC.tcl

set rerouted {}
set file [open $::env(ECO_SPLICE_NETS)]
while {[gets $file line] >= 0} {
  if {[regexp {^net (\S+)$} $line -> name]} {
    dict set rerouted $name 1
  }
}
close $file
set changed [dict size $rerouted]
set file [open $::env(ECO_SPLICE_RELEASED)]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set rerouted $name 1
  }
}
close $file
puts "eco splice: $changed changed nets and [expr {[dict size $rerouted] - $changed}] released nets"

# vias that the scratch route made go into this block too
lassign [eco_route::split_def $::env(ECO_SPLICE_DEF)] before routed_entries after
eco_route::add_vias $before

set copied 0
foreach {name entry} $routed_entries {
  if {![dict exists $rerouted $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco splice: routed net $name is not in the placed database"
  }
  eco_route::encode_wire $net $entry
  incr copied
}
if {$copied != [dict size $rerouted]} {
  error "eco splice: $copied of [dict size $rerouted] nets came back routed"
}
puts "eco splice: wiring of $copied nets copied from the scratch route"

eco_wires::check $block
eco_clock_wires::check $block $::env(FLOW_DIR)/6_final.odb
write_db $::env(ECO_SPLICE_OUT)

# extraction and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPLICE_SPEF)
read_spef -corner slow $::env(ECO_SPLICE_SPEF)
read_spef -corner fast $::env(ECO_SPLICE_SPEF)
# The constraints come after the parasitics, as in flow/route_repair.tcl.
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
foreach corner {slow fast} {
  puts "eco splice, setup at $corner"
  report_checks -scenes $corner -path_delay max -format slack_only -digits 1
  puts "eco splice, hold at $corner"
  report_checks -scenes $corner -path_delay min -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
puts "eco splice: [sta::max_slew_violation_count] pins over their slew limit"
