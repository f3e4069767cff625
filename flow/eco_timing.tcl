source flow/corners.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$::env(FLOW_DIR)/eco"}]
set spef $eco_dir/reports/eco_repair_check.spef
foreach file [list $eco_dir/6_eco_repaired.odb $spef] {
  if {![file exists $file]} {
    error "eco timing: $file is missing"
  }
}
read_db $eco_dir/6_eco_repaired.odb
set block [ord::get_db_block]
read_spef -corner slow $spef
read_spef -corner fast $spef
# The constraints come after the parasitics, as in flow/route_repair.tcl.
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc

# setup closure by faster Vt twins
# The recovery stage left the base's paths with 5 ps of setup, and routing the whole block again moved them by up to
# 15 ps: on the first routed revision of run r11 the repair stage's fresh extraction read -10.7 ps at SS. Every cell on
# a path under 5 ps steps to its next faster twin (RVT to LVT, LVT to SLVT), which has the same footprint and pins,
# so no wire changes. A step that takes a path through the cell under 10 ps of hold, or under its hold before, is
# taken back.
# After the touched-nets route the base's paths keep their wires and their timing as signed off, so only paths
# under zero step there.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "nets"}]
set setup_margin [expr {$route_mode eq "nets" ? 0.0 : 5.0}]
set hold_margin 10.0
set db [ord::get_db]

proc cell_hold {cell} {
  set hold 1e30
  foreach pin [get_pins -of_objects $cell] {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return $hold
}

proc twin {master_name flavour} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

set faster {R L L SL}

# clock gate drive on the block's new wires
# The clock-pin slew limit is 60 ps at TT. Routing the whole block again lengthens some gated clock nets: on run
# r11's revision one LVT ICGx4 copy on 15 walker registers read 68 ps at SS on the base's wires and 77 ps on the
# revision's, and sign-off read 60.6 ps at TT on 3 of its pins (a ratio of 0.79 from SS to TT). A driver of clock
# pins (a gate or a clock buffer) whose worst clock pin reads over 66 ps at SS, about 52 ps at TT by that ratio,
# steps to its next faster twin, which has the same footprint and pins, so no wire changes. The step is taken back
# if it takes the worst hold at either corner under 10 ps, or under its value before where that was lower.
set clock_slew_bound 66.0
proc clock_pin_slew {driver} {
  set slew 0.0
  foreach pin [get_pins -of_objects $driver -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[sta::is_clock $load]} {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
    }
  }
  return $slew
}
proc worst_hold {} {
  sta::find_timing -full_update
  set hold 1e30
  foreach corner {slow fast} {
    set hold [expr {min($hold, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return $hold
}
# After the touched-nets route every clock net keeps the base's wires and loads, so its slew is the signed-off one,
# and the step is left out: it would only change a base clock cell.
set clock_drivers {}
foreach cell [expr {$route_mode eq "block" ? [get_cells -hierarchical *] : {}}] {
  set master [get_property $cell ref_name]
  if {![regexp {^(ICG|BUF|CKINV|INV)} $master] || ![regexp {_ASAP7_75t_(R|L)$} $master -> flavour]} continue
  set slew [clock_pin_slew $cell]
  if {$slew > $clock_slew_bound} {
    lappend clock_drivers [list $cell $master $flavour $slew]
  }
}
if {$route_mode eq "block"} {
  puts "eco timing: [llength $clock_drivers] clock drivers with a clock pin over $clock_slew_bound ps at SS"
} else {
  puts "eco timing: clock driver step left out, the clock wires are the base's"
}
set clock_swapped {}
foreach entry $clock_drivers {
  lassign $entry cell master flavour slew
  set name [get_full_name $cell]
  set db_inst [sta::sta_to_db_inst $cell]
  set new [twin $master [dict get $faster $flavour]]
  if {$new eq "NULL" || [$new getWidth] != [[$db_inst getMaster] getWidth]} {
    puts "eco timing: clock driver $name ($master) has no faster twin of its width"
    continue
  }
  set hold_before [worst_hold]
  $db_inst swapMaster $new
  set hold_after [worst_hold]
  set slew_after [clock_pin_slew $cell]
  if {$hold_after < min($hold_margin, $hold_before)} {
    $db_inst swapMaster [$db findMaster $master]
    puts [format "eco timing: clock driver %s kept as %s, hold %.1f -> %.1f ps" $name $master $hold_before $hold_after]
  } else {
    dict set clock_swapped $name [list $master [$new getName] [$db_inst getName]]
    puts [format "eco timing: clock driver %s %s -> %s, clock pin slew at SS %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
      $name $master [$new getName] $slew $slew_after $hold_before $hold_after]
  }
}
sta::find_timing -full_update
set clock_left 0
foreach entry $clock_drivers {
  set slew [clock_pin_slew [lindex $entry 0]]
  if {$slew > $clock_slew_bound} {
    incr clock_left
    puts [format "eco timing: clock driver %s still reads %.1f ps at SS" [get_full_name [lindex $entry 0]] $slew]
  }
}

set swapped {}
set held {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  set cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [sta::Pin_is_top_level_port $pin]} continue
      set name [get_full_name $inst]
      if {[dict exists $held $name]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      if {[regexp {^(ICG|TAPCELL|TIE|FILLER|DECAP)} $master] || [[$db_inst getMaster] isBlock] || [sta::is_clock $pin]} continue
      if {![regexp {_ASAP7_75t_(R|L)$} $master -> flavour]} continue
      dict set cells $name [list $db_inst $master [dict get $faster $flavour]]
    }
  }
  if {[dict size $cells] == 0} break
  set holds {}
  dict for {name entry} $cells {
    lassign $entry db_inst master flavour
    dict set holds $name [cell_hold [get_cells $name]]
    set new [twin $master $flavour]
    if {$new eq "NULL" || [$new getWidth] != [[$db_inst getMaster] getWidth]} {
      dict set held $name 1
      continue
    }
    $db_inst swapMaster $new
  }
  set taken_back 0
  dict for {name entry} $cells {
    if {[dict exists $held $name]} continue
    lassign $entry db_inst master
    set hold [cell_hold [get_cells $name]]
    if {$hold < min($hold_margin, [dict get $holds $name])} {
      $db_inst swapMaster [$db findMaster $master]
      dict set held $name 1
      incr taken_back
    } else {
      set before [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : $master}]
      dict set swapped $name [list $before [[$db_inst getMaster] getName] [$db_inst getName]]
    }
  }
  puts "eco timing: round $round, [llength $ends] endpoints under $setup_margin ps, [dict size $cells] cells stepped, $taken_back taken back for hold"
}

# result
sta::find_timing -full_update
set failed 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  puts [format "eco timing: %s corner, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}
puts "eco timing: [dict size $clock_swapped] clock drivers and [dict size $swapped] cells on faster twins, $clock_left clock drivers still over $clock_slew_bound ps at SS, [sta::max_slew_violation_count] pins over their slew limit"
if {$failed || [sta::max_slew_violation_count] > 0} {
  error "eco timing: setup or hold under zero, or a pin over its slew limit"
}
set file [open $eco_dir/reports/eco_timing_changes.txt w]
puts $file "# ECO setup closure changes, written by flow/eco_timing.tcl: cell, master before, master after."
foreach swaps [list $clock_swapped $swapped] {
  dict for {name entry} $swaps {
    lassign $entry before after db_name
    puts $file "resized $db_name $before $after"
  }
}
close $file
write_db $eco_dir/6_eco_timed.odb
