# Repair session of the ECO stage, after the whole block has been routed again (flow/eco_route_block.tcl): the
# repair that the base's repair stage (flow/route_repair.tcl) makes after its first detailed route, on the ECO's
# routed wires. Reads $ECO_DIR/6_eco_routed.odb and writes $ECO_DIR/6_eco_repaired.odb, and
# $ECO_DIR/reports/eco_repair_changes.txt with the cells that it adds, resizes and moves.
#
# On run r9's fourth ECO pass, the whole block routed again without a repair after it missed setup by 4.5 ps at SS
# (one endpoint, a path of the base) and read 15 pins over the 0.32 ns slew limit at SS (worst 0.341 ns): the new
# route changes every net's wires a little, as the base's first route did. The repair reads a fresh extraction of
# the routed wires, repairs slew, setup and hold with the base repair stage's margins, legalizes only the cells it
# adds or resizes with every other cell held, and then routes the block again as that stage does. Every cell that it
# adds, resizes or moves counts towards the revision's goal of at most 300 cells added or moved (specification, ECO
# revision), together with flow/eco.tcl's: the stage fails if the sum passes 300.
# Environment: FLOW_DIR; ECO_DIR (default $FLOW_DIR/eco).

source flow/corners.tcl
source flow/eco_wires.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$::env(FLOW_DIR)/eco"}]
read_db $eco_dir/6_eco_routed.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

source $platform/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# cells of flow/eco.tcl, which count towards the goal as well
set eco_added 0
set eco_moved 0
set file [open $eco_dir/reports/eco_changes.txt]
while {[gets $file line] >= 0} {
  regexp {^cells_added (\d+)$} $line -> eco_added
  regexp {^cells_moved (\d+)$} $line -> eco_moved
}
close $file
set goal 300

# The filler cells of the base stay in the routed database; they are taken out so that new and resized cells find
# room, and flow/eco_final.tcl fills the rows again.
remove_fillers

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/reports/eco_repair.spef
read_spef -corner slow $eco_dir/reports/eco_repair.spef
read_spef -corner fast $eco_dir/reports/eco_repair.spef
# The constraints come after the parasitics, as in flow/route_repair.tcl.
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc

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
proc report_slew {stage} {
  set count [sta::max_slew_violation_count]
  set slack [format %.1f [sta::max_slew_check_slack]]
  set share [format %.1f [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
  puts "$stage: $count pins over their slew limit, worst slack $slack ps ($share% of the limit)"
}
report_slack "eco repair, before repair"
report_slew "eco repair, before repair"
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
    > $eco_dir/reports/eco_repair_before_setup_$corner.rpt
  report_check_types -scenes $corner -max_slew -violators -digits 1 > $eco_dir/reports/eco_repair_before_slew_$corner.rpt
}

# cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# electrical repair, setup and hold, as in flow/route_repair.tcl: the scan enable's case analysis is lifted for the
# slew repair, slew is repaired to 10% under the limit, setup with 5 ps and hold with 10 ps of margin, the hold delay
# cells are freed for the hold repair, and the resets' hold exceptions are lifted for it so that their removal
# checks are repaired too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
report_slew "eco repair, after slew repair, on the extracted wires of unchanged nets"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_presetn}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
set_dont_use $hold_cells
report_slack "eco repair, after repair, on the extracted wires of unchanged nets"

# legal placement, moving only new and resized cells
set held {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $routed $name] master x y status
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set removed 0
dict for {name entry} $routed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set locked_placement [expr {![catch {detailed_placement} message]}]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {!$locked_placement} {
  error "eco repair: legalizing with unchanged cells held failed ($message)"
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master x y
    if {[list $x $y] ne [$inst getLocation] && [lsearch -exact $resized $inst] < 0} {
      lappend moved $inst
    }
  }
}
if {[llength $moved] > 0} {
  error "eco repair: [llength $moved] unchanged cells moved while held: [lrange [lmap inst $moved {$inst getName}] 0 9]"
}
check_placement -verbose
global_connect

set changed [concat $added $resized]
set total [expr {$eco_added + $eco_moved + [llength $added] + [llength $resized]}]
set report [open $eco_dir/reports/eco_repair_changes.txt w]
puts $report "# ECO repair changes against the routed ECO database, written by flow/eco_repair.tcl."
puts $report "repair_cells_added [llength $added]"
puts $report "repair_cells_resized [llength $resized]"
puts $report "repair_cells_removed $removed"
puts $report "repair_cells_moved 0"
puts $report "cells_added_or_moved_with_eco $total"
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $report "resized [$inst getName] [lindex [dict get $routed [$inst getName]] 0] [[$inst getMaster] getName]"
}
close $report
puts "eco repair: [llength $added] cells added, [llength $resized] resized, $removed removed; $total of $goal with flow/eco.tcl's"
if {$total > $goal} {
  error "eco repair: $total cells added or moved with flow/eco.tcl's, over the goal of $goal"
}

# Every net that meets a new or resized cell, or a cell beside one in its own and the adjacent rows, is taken up
# and routed again, as in flow/route_repair.tcl; pin access then makes the incremental global route take up every
# net, and the whole block is routed again.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [ord::microns_to_dbu 0.270]
set reach [ord::microns_to_dbu 1.0]
set touched {}
foreach inst $changed {
  dict set touched $inst 1
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry left right neighbour
      if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
        dict set touched $neighbour 1
      }
    }
  }
}
set rerouted {}
foreach inst [dict keys $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
set wires 0
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco repair: [llength $changed] cells new or resized, [dict size $touched] with their neighbours; $wires routed nets taken up"
pin_access
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_repair_congestion.rpt

set route_arguments [list -verbose 1 -output_drc $eco_dir/reports/eco_repair_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas -report_file $eco_dir/reports/eco_repair_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
set violations [detailed_route_num_drvs]
puts "eco repair: $violations routing violations after the last route"
write_db $eco_dir/6_eco_repaired.odb
if {$violations > 0} {
  error "eco repair: $violations routing violations left"
}
eco_wires::check $block

# checks on the routed result, on a fresh extraction, at the limit itself (the margin belongs to the repair)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/reports/eco_repair_check.spef
read_spef -corner slow $eco_dir/reports/eco_repair_check.spef
read_spef -corner fast $eco_dir/reports/eco_repair_check.spef
report_slack "eco repair, after routing, on a fresh extraction"
foreach corner {slow fast} {
  puts "eco repair, after routing, slew at $corner"
  report_check_types -scenes $corner -max_slew -violators -digits 1
}
report_slew "eco repair, after routing, on a fresh extraction"
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0} {
  file delete $eco_dir/6_eco_repaired.odb
  error "eco repair: $slew_violations pins over their slew limit after routing"
}
