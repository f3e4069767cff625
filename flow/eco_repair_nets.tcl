# Repair session of the ECO stage after the touched-nets route (flow/eco_route_nets.tcl, flow/eco_splice.tcl): slew,
# setup and hold on the spliced database $ECO_DIR/6_eco_spliced.odb with its extraction, then legal places for the
# cells that it adds or resizes, with every other cell held. It routes nothing: the nets that need new wires lose
# theirs and go into $ECO_DIR/reports/eco_repair_changes.txt as "net NAME" lines, and the second route pass routes
# them. Writes $ECO_DIR/6_eco_repair_placed.odb and its DEF. Every cell that it adds, resizes or moves counts towards
# the revision's goal of at most 300 cells added or moved, with flow/eco.tcl's: the stage fails if the sum passes 300.
# Environment: FLOW_DIR; ECO_DIR (default $FLOW_DIR/eco).

source flow/corners.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$::env(FLOW_DIR)/eco"}]
read_db $eco_dir/6_eco_spliced.odb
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

# parasitics of the spliced wires (flow/eco_splice.tcl)
read_spef -corner slow $eco_dir/reports/eco_spliced.spef
read_spef -corner fast $eco_dir/reports/eco_spliced.spef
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

# cells and net pins as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# electrical repair, setup and hold, on the violations alone: the base's paths kept their wires and their timing
# as signed off, so the violations are on paths through the change. The scan enable's case analysis is lifted for
# the slew repair, the hold delay cells are freed for the hold repair, and the resets' hold exceptions are lifted for
# it so that their removal checks are repaired too. Hold is repaired to 10 ps, the revision's hold target at FF.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 0
report_slew "eco repair, after slew repair"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_presetn}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
set_dont_use $hold_cells
report_slack "eco repair, after repair, with estimated wires on changed nets"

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
puts $report "# ECO repair changes against the spliced ECO database, written by flow/eco_repair_nets.tcl."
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

# Nets whose pins changed (new cells, a pin swap) and the nets of cells that moved or took another footprint lose
# their wires, and are routed by flow/eco_route_nets.tcl like the netlist change's. A Vt twin has the cell's footprint
# and pins, so a cell that only changed its Vt keeps its wires, and so does every other net.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $routed_pins [$net getName]] || [dict get $routed_pins [$net getName]] ne [net_pins $net]} {
    dict set rerouted [$net getName] $net
  }
}
set vt_only 0
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master x y
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} before
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} after
    if {$before eq $after && [list $x $y] eq [$inst getLocation]} {
      incr vt_only
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getSigType] eq "CLOCK"} {
    error "eco repair: clock net $name would need routing again"
  }
}
set report [open $eco_dir/reports/eco_repair_changes.txt a]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts $report "net $name"
  }
}
close $report
puts "eco repair: [llength $changed] cells new or resized, $vt_only of them Vt steps only; [dict size $rerouted] nets to route again"
write_db $eco_dir/6_eco_repair_placed.odb
write_def $eco_dir/6_eco_repair_placed.def
