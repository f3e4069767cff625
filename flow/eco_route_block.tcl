# Route session of the ECO stage, whole block: reads $ECO_DIR/6_eco_placed.odb, whose changed nets have no wires,
# and routes the block again as the repair stage of the base does (flow/route_repair.tcl): the incremental global
# route with pin access computed again takes up every net, and the detailed router routes the whole block. It writes
# $ECO_DIR/6_eco_routed.odb.
#
# This is the ECO's route while routing only the changed nets in a scratch copy of the block does not converge (see
# flow/eco_route_nets.tcl): the clock tree keeps its cells, sinks and connections, but its wires, like every other
# net's, are routed again.
source flow/corners.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/6_eco_placed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
source $platform/setRC.tcl
source flow/wire_rc.tcl

# the layers and global route capacity of flow/global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

global_route -start_incremental
# Each changed net leaves one pin and joins it again, so that the incremental global route takes it as changed.
set changed 0
set file [open $eco_dir/reports/eco_changes.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^net (\S+)$} $line -> name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: changed net $name is not in the database"
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr changed
}
close $file
puts "eco route: $changed changed nets"
pin_access
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion.rpt

set route_arguments [list -verbose 1 -output_drc $eco_dir/reports/eco_route_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas -report_file $eco_dir/reports/eco_route_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
set violations [detailed_route_num_drvs]
puts "eco route: $violations routing violations after the last route"
write_db $eco_dir/6_eco_routed.odb
if {$violations > 0} {
  error "eco route: $violations routing violations left"
}
