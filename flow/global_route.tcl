source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_cts.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
source $platform/setRC.tcl
source flow/wire_rc.tcl

# layers and capacity
# Signals stay on M2 to M7, and M8 and M9 carry the power mesh only. Clocks take M4 to M7: on M2 and M3 the
# routed tree of run r2 reached its latest pins about 35 ps later than the M5 estimate of the tree stage, which set
# the insertion delay (388.8 ps at SS against 350) and most of the hold misses after routing. M2 loses more capacity because the
# followpin rails and the cell pins crowd it. The memories block M1 to M4, so M6 alone carries the horizontal
# routes across the south macro row, and with 25% taken off it overflowed there by one or two tracks a cell. No
# pin sits under it, so M6 keeps nearly all its tracks, and M4 most of its.
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree builder gives its upper nets double spacing. With those rules the global router was still removing
# overflow after 14 extra iterations of several minutes each, and without them it finished clean in 3.5 minutes,
# so the clock nets are routed at the default width and spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
file mkdir $::env(FLOW_DIR)/reports
pin_access
global_route -congestion_iterations 40 -allow_congestion -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt -verbose

# repair on the global routes
# The margin covers the coupling of wires in full channels, which the estimate leaves out: on run r5 a net
# of 87 um on M6 read 333 ps of slew at SS after extraction and 252 ps on the global routes.
estimate_parasitics -global_routing
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_repair_design.rpt

# Hold is repaired at the clock tree stage only. On the global routes the clock reaches the far registers later
# than the M5 estimate says, and 1,694 endpoints missed hold by up to 46 ps, but hold repair there ran for 18
# minutes without finishing its first pass. Those misses are left for the repair on the routed database.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_repair_timing.rpt

# antennas
# Diodes are added on the global routes, where the router can still move the wires they join.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(FLOW_DIR)/reports/grt_antennas.rpt

# slack on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
  > $::env(FLOW_DIR)/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
  > $::env(FLOW_DIR)/reports/grt_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(FLOW_DIR)/5_1_grt.odb
