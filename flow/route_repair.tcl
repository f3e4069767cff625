source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_2_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

source $platform/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::env(FLOW_DIR)/reports

# parasitics of the routed wires
# Repair works on the extracted wires, because the clock reaches the far registers later on them than on the
# estimates that the tree and global route stages repaired against.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner slow $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner fast $::env(FLOW_DIR)/5_2_route.spef
# The constraints are read once the extracted wires are in: the port delays count from the register nearest the
# mean clock arrival, which the SDC finds as it is read. Read before the parasitics, that register was picked on
# unloaded clock wires, and on run r11's final database it arrived 9 ps before the one that sign-off picks at SS, so
# every stage after routing saw 7 ps more setup on paths from the input ports than sign-off did (kcn_valid into a
# clock gate's enable: +5.0 ps here, -2.1 ps at sign-off).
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
report_slack "before repair"

# cells as routed
# Every cell's master and location is kept, so that the nets of new, resized and moved cells can be found after
# the repair and routed again, and unchanged cells can be held in place while the new ones are legalized.
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# electrical repair
# The scan enable is held at 0 in functional mode, and a constant net has no slew to repair, so its case analysis
# is lifted for this repair. The clock gate copies of the tree stage joined its nets after they were buffered.
# The repair reads the extracted wires of every net it has not changed (the resizer's EST-0027 warning says only that
# it keeps no estimate of its own). Slew is repaired to 10% under the library's 0.32 ns limit: on run r5's routed
# database 14 pins were over it (up to 0.346 ns), and after that run's repair and routing 27 pins were (0.336 ns at
# FF in u_tlb); the nets that this stage routes again come out of the router a little different from the wires and
# estimates that the repair read.
proc report_slew {stage} {
  set count [sta::max_slew_violation_count]
  set slack [format %.1f [sta::max_slew_check_slack]]
  set share [format %.1f [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
  puts "$stage: $count pins over their slew limit, worst slack $slack ps ($share% of the limit)"
}
report_slew "before repair"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
report_slew "after repair, on the extracted wires of unchanged nets"
set_case_analysis 0 [get_ports scan_en]

# setup
# On the extracted wires of run r3 the slow corner missed setup by 16.1 ps (2 endpoints), where the global routes had shown
# +13.0 ps: the repair on the global routes is judged against their estimate.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10

# hold and removal
# The resets' hold exceptions are lifted for this repair, so that their removal checks at the synchronizers' first
# stages are repaired too: in shift mode the resets have no hold exception, and these checks are timed there.
# The margin is 10 ps, so that a top level that times the block flat keeps its hold: flat timing read hold inside a
# block 4 to 6 ps worse than the block alone. On release 1.0's final database, repaired to 5 ps, only 32 register
# and memory inputs were under 10 ps. The hold delay cells are freed for this repair only, as in the tree stage.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_presetn}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
set_dont_use $hold_cells
report_slack "after repair, on the extracted wires of unchanged nets"

# constant nets
# Synthesis gives each unit one tie cell for all its constants, and repair_design leaves the nets of tie cells
# alone: on the clock tree database of run r4 one TIELO drove 160 pins over 138 um (u_tlb) and another 56 over
# 249 um (u_out), and on r3's final database 44 of u_out's ports' buffers read more than 0.32 ns of slew at SS. Each
# tie net with more than 12 pins, or pins spread over more than 30 um, is split by bisecting its pins' locations into
# groups of at most 12 within 30 um; each group gets a tie cell of its own at its centre. The spare cells' ties are
# left as they are, since the spare cells stay untouched for the ECO.
proc tie_groups {sinks} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 12 && $width + $height <= [ord::microns_to_dbu 30]} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]]] [tie_groups [lrange $sorted $half end]]]
}

set split_ties {}
set tie_cells 0
foreach tie [$block getInsts] {
  if {![string match TIE* [[$tie getMaster] getName]] || [string match spare_* [$tie getName]]} continue
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [tie_groups $sinks]
  if {[llength $groups] == 1} continue
  dict set split_ties [$tie getName] 1
  set part 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$part == 0} {
      $tie setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_split_$part"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split_$part"]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr tie_cells
    }
    incr part
  }
}
puts "repair: [dict size $split_ties] tie nets split, $tie_cells tie cells added"

# legal placement, moving only new and resized cells
set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $routed $name] master x y status
  if {[[$inst getMaster] getName] ne $master || [dict exists $split_ties $name]} {
    lappend changed $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Where the new cells find no room among the held ones, every cell may move, and the moved ones count as changed.
set locked_placement [expr {![catch {detailed_placement} message]}]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {!$locked_placement} {
  puts "repair: legalizing with unchanged cells held failed ($message); legalizing with every cell free"
  detailed_placement
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master x y
    if {[list $x $y] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
}
check_placement -verbose
global_connect

# The wires of every net that meets a new, resized or moved cell are removed and routed again, and so are those of
# the cells beside it in its own and the adjacent rows: a new cell lands on their pin access wires, and the router,
# left to mend those wires itself, broke a net's connectivity (DRT-0206) in a trial of this stage on a small block.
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
# Each such net also leaves one pin and joins it again, so that the incremental global route takes it as changed
# and gives it new guides that reach the pins as the new cells left them.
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
puts "repair: [llength $changed] cells new, resized or moved, [dict size $touched] with their neighbours; $wires routed nets taken up"
# Pin access is computed again for the new cells and their neighbours. It makes the incremental global route take up
# the wires of every net, so the router routes the whole block again (56 minutes and 30 GB on run r5). Routing only
# the nets taken up above failed with this build of the router: without pin_access, on run r6's routed database with
# 845 nets taken up, its first pass had 1,441,954 violations at 60% of the block and held 32 GB, and it was stopped;
# on run r5's, with the first pass on tiles of 21 gcells, it ended with 2,166,937 violations, 8,683 unchanged nets
# left with unvisited pins, and a segmentation fault.
pin_access
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_route_repair.rpt

# routing of the repaired nets
set route_arguments [list -verbose 1 \
  -output_drc $::env(FLOW_DIR)/reports/route_repair_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas -report_file $::env(FLOW_DIR)/reports/route_repair_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}

set violations [detailed_route_num_drvs]
puts "repair: $violations routing violations after the last route"

write_db $::env(FLOW_DIR)/5_3_repair.odb

# checks on the routed result
# The database is written first: extraction drops the router's patches from it. The stage fails when the router left
# a violation or a pin's slew breaks its limit on a fresh extraction of the routed wires (at the limit itself; the
# margin belongs to the repair).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/reports/route_repair_check.spef
read_spef -corner slow $::env(FLOW_DIR)/reports/route_repair_check.spef
read_spef -corner fast $::env(FLOW_DIR)/reports/route_repair_check.spef
report_slack "after routing, on a fresh extraction"
foreach corner {slow fast} {
  puts "after routing, slew at $corner"
  report_check_types -scenes $corner -max_slew -violators -digits 1
}
report_slew "after routing, on a fresh extraction"
set slew_violations [sta::max_slew_violation_count]
if {$violations > 0 || $slew_violations > 0} {
  error "repair: $violations routing violations and $slew_violations pins over their slew limit after routing"
}
