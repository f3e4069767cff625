# ECO stage: the revision key_wb_skip on the base final database
#
# Reads $FLOW_DIR/6_final.odb and the two synthesized netlists as BLIF ($ECO_DIR/base.blif from the base's
# 1_synth.v, $ECO_DIR/patched.blif from the patched RTL's), copies the changed logic into the database
# (flow/eco_logic.tcl), places the new cells in the gaps beside their logic with every other cell where it was,
# joins new flops to their neighbours' clock leaves and scan chains, and writes the patched database and its DEF
# with the changed nets unrouted. flow/eco_route_nets.tcl routes those nets, and flow/eco_final.tcl writes the final
# files.
# Environment: FLOW_DIR; ECO_DIR (default $FLOW_DIR/eco).

source flow/corners.tcl
source flow/eco_logic.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$::env(FLOW_DIR)/eco"}]
file mkdir $eco_dir/reports
read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
source $platform/setRC.tcl

# every cell's place as the base left it, by instance id, so that a spare flop renamed after its register stays the
# same cell
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getName]]
}
set base_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set base_clock_nets [$net getName] [llength [$net getITerms]]
  }
}

# The pins of a net, by instance id, so that a spare flop renamed after its register keeps its pins.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set base_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set base_nets [$net getName] [net_pins $net]
}

# --- the netlist change -------------------------------------------------------------------------------------------

set result [eco::apply $eco_dir/base.blif $eco_dir/patched.blif $eco_dir]
set new_registers [dict get $result new_registers]

# --- placement ----------------------------------------------------------------------------------------------------

# Rows of the core, and the cells in each, so that a new cell can take a gap that only filler cells hold.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set occupants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set filler [string equal [[$inst getMaster] getType] CORE_SPACER]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupants $y [list [$box xMin] [$box xMax] $filler [$inst getName]]
  }
}
dict for {y list} $occupants {
  dict set occupants $y [lsort -integer -index 0 $list]
}

# Centre of where inst connects: the drivers of its input nets and the loads of its output nets, at the positions
# in the dict at (cells not in it are left out). Nets of more than 24 pins (clock, scan enable) are left out.
proc connected_centre {inst at} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $at [$other_inst getName]]} continue
      if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      lassign [dict get $at [$other_inst getName]] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Clock wiring on M1 and M2 (and the vias from M1), by row: no new cell goes under it. The clock tree is frozen, so the
# ECO route cannot move a clock net, and a new cell's pin under a clock wire could not be reached (on run r6's
# revision, a buffer placed under a leaf net's M2 wire left a short in every round of the route).
set clock_blocks {}
set clock_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      incr clock_shapes
      set row_y [expr {([$shape yMin] / $row_height) * $row_height}]
      for {set y $row_y} {$y < [$shape yMax]} {incr y $row_height} {
        dict lappend clock_blocks $y [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
puts "eco: $clock_shapes clock wire shapes on M1 and M2 kept clear of new cells"

# The runs of filler cells in a row between left and right, less the clock wiring over them, as {left right}.
proc clear_runs {row_y left right} {
  global clock_blocks
  set runs [list [list $left $right]]
  if {![dict exists $clock_blocks $row_y]} {
    return $runs
  }
  foreach block [dict get $clock_blocks $row_y] {
    lassign $block block_left block_right
    set kept {}
    foreach run $runs {
      lassign $run run_left run_right
      if {$block_right <= $run_left || $block_left >= $run_right} {
        lappend kept $run
        continue
      }
      if {$block_left > $run_left} {
        lappend kept [list $run_left $block_left]
      }
      if {$block_right < $run_right} {
        lappend kept [list $block_right $run_right]
      }
    }
    set runs $kept
  }
  return $runs
}

# The free place nearest to x y for a cell of width: a run of filler cells in one row, clear of clock wiring, on the
# site grid.
proc free_place {x y width} {
  global rows occupants row_height
  set best {}
  set best_cost {}
  dict for {row_y row} $rows {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > [ord::microns_to_dbu 30] || ($best_cost ne {} && $dy >= $best_cost)} continue
    lassign $row row_left row_right orient site
    set filler_runs {}
    set run_left ""
    set run_right ""
    foreach occupant [expr {[dict exists $occupants $row_y] ? [dict get $occupants $row_y] : {}}] {
      lassign $occupant left right filler
      if {$filler && ($run_left eq "" || $left == $run_right)} {
        if {$run_left eq ""} {
          set run_left $left
        }
        set run_right $right
      } else {
        if {$run_left ne ""} {
          lappend filler_runs [list $run_left $run_right]
        }
        set run_left [expr {$filler ? $left : ""}]
        set run_right [expr {$filler ? $right : ""}]
      }
    }
    if {$run_left ne ""} {
      lappend filler_runs [list $run_left $run_right]
    }
    foreach filler_run $filler_runs {
      foreach run [clear_runs $row_y {*}$filler_run] {
        lassign $run run_left run_right
        if {$run_right - $run_left < $width} continue
        set place [expr {min(max($x - $width / 2, $run_left), $run_right - $width)}]
        set place [expr {$row_left + (($place - $row_left) / $site) * $site}]
        if {$place < $run_left} {
          incr place $site
        }
        if {$place + $width > $run_right} continue
        set cost [expr {$dy + abs($place + $width / 2 - $x)}]
        if {$best_cost eq {} || $cost < $best_cost} {
          set best [list $place $row_y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Takes the fillers under a new cell out, and records the cell in its row.
proc occupy {inst} {
  global occupants
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set y [$box yMin]
  set kept {}
  set removed 0
  foreach occupant [dict get $occupants $y] {
    lassign $occupant left right filler name
    if {$right > [$box xMin] && $left < [$box xMax]} {
      if {!$filler} {
        error "eco: [$inst getName] lands on $name"
      }
      odb::dbInst_destroy [$block findInst $name]
      incr removed
      continue
    }
    lappend kept $occupant
  }
  lappend kept [list [$box xMin] [$box xMax] 0 [$inst getName]]
  dict set occupants $y [lsort -integer -index 0 $kept]
  return $removed
}

# New cells go to the free place nearest the centre of where they connect. The centres are found together, over
# a few rounds, from the places of the base's cells and spare cells and the current estimate for the other new
# cells (at first the register that each cone was built for); then each cell takes the free place nearest its
# centre, in the order the cells were made. Spare cells stay where they are.
set at {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    dict set at [$inst getName] [eco::centre $inst]
  }
}
set created [dict get $result created]
dict for {name hint} $created {
  dict set at $name $hint
}
for {set round 0} {$round < 4} {incr round} {
  dict for {name hint} $created {
    set centre [connected_centre [$block findInst $name] $at]
    if {$centre ne {}} {
      dict set at $name $centre
    }
  }
}
set fillers_removed 0
dict for {name hint} $created {
  set inst [$block findInst $name]
  lassign [dict get $at $name] x y
  set place [free_place $x $y [[$inst getMaster] getWidth]]
  if {$place eq {}} {
    error "eco: no free place within 30 um of [$inst getName]"
  }
  lassign $place px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  incr fillers_removed [occupy $inst]
}
puts "eco: [dict size $created] new cells placed, $fillers_removed filler cells taken out"

# --- scan chains --------------------------------------------------------------------------------------------------

# The chain order of the base, from the clock tree stage: chain position flop clock_leaf_net.
set chains {}
set chain_file [open $::env(FLOW_DIR)/reports/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign [split $line " "] chain position flop leaf
  dict lappend chains $chain $flop
}
close $chain_file

# A new flop joins the chain of the neighbour whose clock leaf it took, right after that neighbour (after its
# second stage if the neighbour is a synchronizer's first stage). A new synchronizer's two stages go in together,
# first stage first, so that the first stage feeds only its second stage and never ends a chain.
set units {}
set second_stages {}
dict for {key entry} $new_registers {
  lassign $entry inst neighbour
  if {![regexp {^(.*/)sync_stage1[^/]*$} [$inst getName] -> prefix]} continue
  set second ""
  dict for {other other_entry} $new_registers {
    set other_inst [lindex $other_entry 0]
    if {$other_inst ne $inst && [string first $prefix [$other_inst getName]] == 0} {
      set second $other_inst
    }
  }
  if {$second eq ""} {
    error "eco: synchronizer stage [$inst getName] has no new second stage"
  }
  lappend units [list [list $inst $second] $neighbour]
  dict set second_stages [$second getName] 1
}
dict for {key entry} $new_registers {
  lassign $entry inst neighbour
  if {[regexp {sync_stage1[^/]*$} [$inst getName]] || [dict exists $second_stages [$inst getName]]} continue
  lappend units [list [list $inst] $neighbour]
}
set stitched {}
foreach unit $units {
  lassign $unit flops neighbour
  set found ""
  dict for {chain names} $chains {
    set position [lsearch -exact $names $neighbour]
    if {$position >= 0} {
      set found $chain
      break
    }
  }
  if {$found eq ""} {
    error "eco: neighbour $neighbour of [[lindex $flops 0] getName] is in no scan chain"
  }
  set names [dict get $chains $found]
  if {[regexp {sync_stage1} $neighbour]} {
    incr position
  }
  set next [lindex $names [expr {$position + 1}]]
  if {$next ne ""} {
    # between the neighbour and the flop after it
    set after_iterm [[$block findInst $next] findITerm SI]
    set insert_at [expr {$position + 1}]
  } else {
    # the neighbour ends the chain: before the neighbour, or before its first stage if it is a synchronizer's
    # second stage
    set insert_at $position
    if {$position > 0 && [regexp {sync_stage1} [lindex $names [expr {$position - 1}]]]} {
      set insert_at [expr {$position - 1}]
    }
    set after_iterm [[$block findInst [lindex $names $insert_at]] findITerm SI]
  }
  set source [$after_iterm getNet]
  eco::reconnect $after_iterm [[[lindex $flops end] findITerm QN] getNet]
  [[lindex $flops 0] findITerm SI] connect $source
  for {set i 1} {$i < [llength $flops]} {incr i} {
    [[lindex $flops $i] findITerm SI] connect [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]
  }
  dict set chains $found [linsert $names $insert_at {*}[lmap flop $flops {$flop getName}]]
  foreach flop $flops {
    lappend stitched [list [$flop getName] $found]
  }
}
set order_file [open $eco_dir/reports/scan_chains.txt w]
puts $order_file "# Scan chain order after the ECO, written by flow/eco.tcl from the base's order."
puts $order_file "# chain position flop clock_leaf_net; position 0 is next to scan_in."
puts $order_file "# Fields are separated by one space, and names are as in the database."
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $order_file "$chain $position $name [[[[$block findInst $name] findITerm CLK] getNet] getName]"
    incr position
  }
}
close $order_file
foreach entry $stitched {
  puts "eco: scan flop [lindex $entry 0] joins chain [lindex $entry 1]"
}

global_connect

# --- what changed, and the nets to route ---------------------------------------------------------------------------

# Cells against the base database. Filler cells are counted apart: the final stage places them again in the gaps
# that the new cells leave.
set added {}
set moved {}
set resized {}
set removed_fill 0
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set id [$inst getId]
  # a freed id taken again by a new cell is no base cell; only spare flops change their names
  if {![dict exists $base_cells $id] || ([lindex [dict get $base_cells $id] 4] ne $name &&
      ![string match spare_* [lindex [dict get $base_cells $id] 4]])} {
    lappend added $name
    continue
  }
  dict set current $id 1
  lassign [dict get $base_cells $id] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
dict for {id entry} $base_cells {
  if {![dict exists $current $id]} {
    lassign $entry master x y orient name
    if {[string match FILLER* $master]} {
      incr removed_fill
    } else {
      lappend removed [list $name $master]
    }
  }
}
set spares [dict get $result spares]

# Nets whose pins changed, and new nets, lose their wires and are routed again.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set rerouted $name 1
    }
  }
}

set report [open $eco_dir/reports/eco_changes.txt w]
puts $report "# ECO changes against the base database, written by flow/eco.tcl."
puts $report "cells_added [llength $added]"
puts $report "cells_moved [llength $moved]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_removed [llength $removed]"
puts $report "spare_cells_used [expr {[llength $spares] / 2}]"
puts $report "fillers_removed $removed_fill"
puts $report "nets_rerouted [dict size $rerouted]"
foreach name $added {
  puts $report "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach {name type} $spares {
  puts $report "spare $name $type"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach name $resized {
  puts $report "resized $name"
}
foreach entry $removed {
  puts $report "removed [join $entry { }]"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $report "net $name"
}
close $report
puts "eco: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed,\
  [expr {[llength $spares] / 2}] spare cells used; [dict size $rerouted] nets to route"

write_db $eco_dir/6_eco_placed.odb
write_def $eco_dir/6_eco_placed.def
