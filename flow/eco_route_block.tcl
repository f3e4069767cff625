# Route session of the ECO stage, whole block: reads $ECO_DIR/6_eco_placed.odb and routes the block again as the
# base's route stages do: every signal net's wires are taken up, pin access, a global route of every net with the
# layers and capacities of flow/global_route.tcl, and the detailed route of the whole block. It writes
# $ECO_DIR/6_eco_routed.odb, and fails if a signal net with two or more pins is left without wires.
#
# Two other forms failed on run r9's base (runs/r9_run.rst). An incremental global route (as the base's repair stage
# uses, which starts it before it changes the netlist) gave no guides to the 106 nets that flow/eco.tcl had created
# in an earlier session: the detailed router left them unrouted and still reported no violation. A global route
# with the other nets' wires kept routed only the changed nets, and the detailed router then stopped in its second
# iteration (DRT-1231: a pin of a kept net without an access point).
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

set changed 0
set file [open $eco_dir/reports/eco_changes.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^net (\S+)$} $line -> name]} continue
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: changed net $name is not in the database"
  }
  incr changed
}
close $file
puts "eco route: $changed changed nets"
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco route: wires of $taken nets taken up"
pin_access
global_route -congestion_iterations 40 -allow_congestion -congestion_report_file $eco_dir/reports/eco_congestion.rpt \
  -verbose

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
source flow/eco_wires.tcl
eco_wires::check $block
