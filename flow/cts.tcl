source flow/corners.tcl
read_db $::env(FLOW_DIR)/4_place.odb

# cells that repair may not use
# The 0.5 and 0.67 drive cells have no scan or power views here, SDF and ICG cells are placed on purpose only, and
# DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

read_sdc constraints/lahore_iommu.func.sdc
source $platform/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above M5, where the tree's trunks run.
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# The tree builder would give the memories a tree of their own, balanced apart from the registers'. Their clock
# pins are taken off before the tree is built and hung on a register leaf beside each memory afterwards, so that
# a memory is clocked with the registers around it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "memory pin [$inst getName]/[[$iterm getMTerm] getName] has no clock"
    }
    lappend memory_clocks [$inst getName] [[$iterm getMTerm] getName] [$net getName]
    $iterm disconnect
  }
}
puts "memory clock pins taken off: [expr {[llength $memory_clocks] / 3}]"

# clock gate cloning
# Synthesis gives each enable one gate, and some gates clock 200 registers spread over the block, so that their
# subtrees set the insertion delay of the whole tree. A gate with more than 16 registers, or with registers spread
# over more than 36 um (width plus height of their box), is split by bisecting its registers' locations, and each
# part gets a copy of the gate at the centre of its registers. On run r3 the gates that were split by count alone
# kept parts spread over up to 114 um, and 62 registers on the eight widest saw a clock slew of up to 128 ps at TT
# (limit 60); at SS the slew of a part grew with its spread, about 60 ps at 45 um.
proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks are split in halves across the longer side of their box until each part has at most max_sinks and spans
# at most max_span (width plus height, in database units).
proc bisect {sinks max_sinks max_span} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [bisect [lrange $sorted $half end] $max_sinks $max_span]]
}

proc centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc clone_clock_gates {max_sinks max_span} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend sinks [list $iterm {*}[sink_location $iterm]]
    }
    set groups [bisect $sinks $max_sinks [ord::microns_to_dbu $max_span]]
    if {[llength $groups] == 1} continue
    set part 0
    foreach group $groups {
      lassign [centre $group] x y
      if {$part == 0} {
        $gate setLocation $x $y
      } else {
        set name "[$gate getName]_clone_$part"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_clone_$part"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
      }
      incr part
    }
  }
  puts "clock gates: [llength $gates], clones added: $clones"
}

clone_clock_gates 16 36
global_connect

# clock gate drive
# Each gate and clone drives its registers directly, with no tree below it: an ICGx1 driving a tree of two BUFx24
# levels took about 90 ps at SS, where an SLVT ICGx4 on 16 registers takes about 25. On the placed database of the
# first trial of this stage, the latest register fell from 375.6 to 325.6 ps and the hold misses before repair from
# 2,503 to 1,857 (runs/c2_gate_drive.rst). The gates are LVT: an SLVT ICGx4 leaks 6.4 times as much at SS, and
# the 785 gates of release 1.0 leaked 174 uW there, 15% of the standard cells' leakage. On release 1.0's placed
# database the LVT gates took the latest register from 292 to 313 ps at this stage's estimate.
# The net names go to get_nets without their escapes: with them, the 100 gated nets inside the walkers
# (g_walker\[N\]) were not found, and the tree builder gave each its own tree under a BUFx24 root, 228 BUFx24
# in all on release 1.0.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    lappend gated_nets [string map {\\ {}} [[[$inst findITerm GCLK] getNet] getName]]
  }
}
if {[llength [get_nets $gated_nets]] != [llength $gated_nets]} {
  error "gated clock nets: [llength [get_nets $gated_nets]] of [llength $gated_nets] found"
}
set_cts_config -skip_nets $gated_nets

# scan enable tree
# The enable reaches about 10,000 SE pins. repair_design, run on it at placement, had built a chain of up to 18
# BUFx24 stages of 57 to 114 pins each, which read 0.78 ns of slew at SS once routed (run r3a; limit 0.32 ns).
# The tree is built here instead, once the gate clones exist: every buffer below the port's root buffer is taken
# out, the SE pins are grouped by bisection into leaves of at most 20 pins within 30 um, and the leaf buffers are
# grouped again into branches of at most 12 within 60 and then 120 um, until one group is left for the root. Each
# buffer stands at the centre of what it drives, and the detailed placement below legalizes it.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set root ""
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {$root ne "" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "scan_en drives more than its root buffer"
    }
    set root [$iterm getInst]
  }
  set root_net [[$root findITerm Y] getNet]
  # the sinks below the root, and the buffers between
  set sinks {}
  set buffers {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        lappend sinks [list $iterm {*}[sink_location $iterm]]
      } else {
        error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  # leaves, then branches
  set level 0
  set count 0
  foreach {master max_sinks max_span} {BUFx6f_ASAP7_75t_R 20 30 BUFx12f_ASAP7_75t_R 12 60 BUFx16f_ASAP7_75t_R 12 120 \
    BUFx16f_ASAP7_75t_R 12 240 BUFx16f_ASAP7_75t_R 12 480} {
    set groups [bisect $sinks $max_sinks [ord::microns_to_dbu $max_span]]
    if {[llength $groups] == 1} break
    set inputs {}
    set part 0
    foreach group $groups {
      set name "scan_enable_l${level}_$part"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 0] connect $net
      }
      lassign [centre $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      lappend inputs [list $input $x $y]
      incr part
      incr count
    }
    puts "scan enable level $level: [llength $groups] $master"
    set sinks $inputs
    incr level
  }
  if {[llength $groups] != 1} {
    error "scan enable tree: [llength $groups] groups at the top"
  }
  foreach sink $sinks {
    [lindex $sink 0] connect $root_net
  }
  puts "scan enable tree: [llength $buffers] buffers taken out, $count placed, [llength $sinks] on the root"
}
scan_enable_tree
global_connect

# remaining electrical repair
# The enable's case analysis is lifted, since a constant net has no slew to repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# clock tree
# core_clk enters at the middle of the north edge. Large SLVT buffers, clusters of up to 30 registers and a tree
# that runs over the memories, not round them, keep the insertion delay within 350 ps. The leaf buffers are
# BUFx12f: a leaf drives 12 sinks on average once the gated nets are skipped, and on release 1.0's placed database
# they took the clock network's power with only the clocks running from 5.22 to 4.35 mW, at 3 ps more latency.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_buffer BUFx12f_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 50 -balance_levels \
  -no_obstruction_aware -repair_clock_nets

# memory clock pins onto the register tree
# Each memory gets a leaf buffer of its own beside its clock pin, driven from the tree two levels above the ungated
# register leaf with a register nearest that pin, so that no leaf net is stretched to reach it and the memory is
# clocked one branch level ahead of the registers beside it. A memory input needs 50 ps of hold (55 ps derated), and
# on release 1.0, where each memory hung one leaf buffer below its neighbours' branch, 2,145 hold buffers stood on
# memory inputs. The branch level is 50 to 70 ps at SS and 35 to 50 ps at FF there, which covers most of the hold
# time, and the setup into the memories had 7.5 to 350 ps of slack besides the hold buffers' own delay.
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc leaf_nets {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend leaves {*}[leaf_nets [$output getNet]]
      set below 1
    }
  }
  if {!$below && [llength [register_sinks $net]] > 0} {
    lappend leaves $net
  }
  return $leaves
}

set memory_pins {}
foreach {name pin_name root} $memory_clocks {
  dict lappend memory_pins [list $name $root] $pin_name
}
dict for {key pin_names} $memory_pins {
  lassign $key name root
  set inst [$block findInst $name]
  set pin [$inst findITerm [lindex $pin_names 0]]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf [leaf_nets [$block findNet $root]] {
    foreach sink [register_sinks $leaf] {
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf found for memory $name under $root"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set branch_buffer [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
  set parent [[$branch_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_memory_[$inst getId]"]
  set net [odb::dbNet_create $block "clknet_memory_[$inst getId]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "memory %s: leaf buffer on %s, beside %s (register %.1f um away)" $name [$parent getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# scan chains by clock leaf, before any timing repair
source flow/scan_order.tcl

# port budgets against the built tree
# The SDC is read again so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# timing repair at both corners
# Repair runs at the slow and the fast corner together, with margins for the routed parasitics, and the repair
# stage on the routed database takes the rest with a hold margin of 10 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10

# hold, scan inputs apart
# On release 1.0 the extracted hold slack of a scan input differed from this stage's estimate by -5.2 ps at the 1st
# percentile, -1.6 ps at the 5th and -0.2 ps at the median (9,655 SI pins), because a scan path runs from one flop
# to the next on the same leaf. A functional data pin differed by -12.0 ps at the 5th percentile (9,247 pins), and
# up to 45 ps on run r2's routed wires. Scan inputs are therefore repaired to 12 ps, the repair stage's 10 ps plus
# the 5th percentile, and every other endpoint to 15 ps. The blanket 15 ps had given 3,157 hold buffers that feed
# scan inputs only. The hold delay cells stand for a chain of buffers, and are freed for this repair only.
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_inputs [sta::find_pin "[$inst getName]/SI"]
  }
}
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# slack after the tree
estimate_parasitics -placement
file mkdir $::env(FLOW_DIR)/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
  > $::env(FLOW_DIR)/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
  > $::env(FLOW_DIR)/reports/cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(FLOW_DIR)/5_cts.odb
