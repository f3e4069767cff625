source flow/corners.tcl
set input $::env(FLOW_DIR)/5_3_repair.odb
set spef $::env(FLOW_DIR)/reports/route_repair_check.spef
foreach file [list $input $spef] {
  if {![file exists $file]} {
    error "hold round: $file is missing"
  }
}
read_db $input
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

source $platform/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
read_spef -corner slow $spef
read_spef -corner fast $spef

proc worst_hold {} {
  set worst 1e30
  foreach corner {slow fast} {
    set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return $worst
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts "$stage, setup at $corner"
    report_checks -scenes $corner -path_delay max -format slack_only -digits 1
    puts "$stage, hold at $corner"
    report_checks -scenes $corner -path_delay min -format slack_only -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# The repair stage repairs hold on the extracted wires of the nets it keeps and on estimates for the nets it changes.
# On run r15 a repair split the output net of u_regs/command_rx/word[71], which then drove 1.2 fF in place of 22.7,
# and its path into u_ctx/u_context1/memory/wd_in[34] went from +10.0 ps on the estimate to -22.4 ps at FF once
# routed. A database whose hold is negative at either corner on the fresh extraction is repaired once more on it and
# routed again; any other is passed on as it is.
set hold [worst_hold]
if {$hold >= 0} {
  puts [format "hold round: worst hold %.1f ps on the fresh extraction, database passed on unchanged" $hold]
  file copy -force $input $::env(FLOW_DIR)/5_3_hold.odb
  file copy -force $spef $::env(FLOW_DIR)/reports/route_hold_check.spef
  exit
}
puts [format "hold round: worst hold %.1f ps on the fresh extraction, repaired again" $hold]
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# hold and removal, as in the repair stage
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_presetn}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
set_dont_use $hold_cells
report_slack "after the hold round, on the fresh extraction of unchanged nets"

# legal placement, moving only new and resized cells
set held {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    incr changed
    continue
  }
  lassign [dict get $routed $name] master x y status
  if {[[$inst getMaster] getName] ne $master} {
    incr changed
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "hold round: $changed cells new or resized"

# routing
# Pin access for the new cells makes the incremental global route take up every net, as in the repair stage, so
# the block is routed again.
pin_access
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_route_hold.rpt
set route_arguments [list -verbose 1 \
  -output_drc $::env(FLOW_DIR)/reports/route_hold_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas -report_file $::env(FLOW_DIR)/reports/route_hold_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
set violations [detailed_route_num_drvs]
puts "hold round: $violations routing violations after the last route"
write_db $::env(FLOW_DIR)/5_3_hold.odb

# checks on the routed result, as in the repair stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/reports/route_hold_check.spef
read_spef -corner slow $::env(FLOW_DIR)/reports/route_hold_check.spef
read_spef -corner fast $::env(FLOW_DIR)/reports/route_hold_check.spef
report_slack "after the hold round's routing, on a fresh extraction"
set slew_violations [sta::max_slew_violation_count]
puts [format "hold round: worst hold %.1f ps, %d pins over their slew limit" [worst_hold] $slew_violations]
if {$violations > 0 || $slew_violations > 0} {
  error "hold round: $violations routing violations and $slew_violations pins over their slew limit after routing"
}
