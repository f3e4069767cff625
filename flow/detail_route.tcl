source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_1_grt.odb

set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
source $platform/setRC.tcl

# detailed routing
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::env(FLOW_DIR)/reports
set route_arguments [list -verbose 1 \
  -output_drc $::env(FLOW_DIR)/reports/route_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments

# antennas left after routing
# Each round adds diodes and routes again, at most three times.
set rounds 0
while {[check_antennas -report_file $::env(FLOW_DIR)/reports/route_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}

write_db $::env(FLOW_DIR)/5_2_route.odb
