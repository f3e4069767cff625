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
set setup_margin 5.0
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
      dict set swapped $name [[$db_inst getMaster] getName]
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
puts "eco timing: [dict size $swapped] cells on faster twins, [sta::max_slew_violation_count] pins over their slew limit"
if {$failed || [sta::max_slew_violation_count] > 0} {
  error "eco timing: setup or hold under zero, or a pin over its slew limit"
}
write_db $eco_dir/6_eco_timed.odb
