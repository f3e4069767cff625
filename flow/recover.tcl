set start [clock seconds]

source flow/corners.tcl
set input $::env(FLOW_DIR)/5_3_hold.odb
set spef $::env(FLOW_DIR)/reports/route_hold_check.spef
foreach file [list $input $spef] {
  if {![file exists $file]} {
    error "recover: $file is missing"
  }
}
read_db $input
set block [ord::get_db_block]

read_spef -corner slow $spef
read_spef -corner fast $spef
# The constraints come after the parasitics, as in flow/route_repair.tcl.
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc

# figures
proc flavour_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc report_figures {stage} {
  set counts [flavour_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%s: cells %d, LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%" $stage $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
  set power [sta::design_power [sta::find_scene slow]]
  puts [format "%s: leakage at SS %.3f mW, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f)" \
    $stage [expr {1e3 * [lindex $power 2]}] [expr {1e3 * ([lindex $power 2] - [lindex $power 18])}] \
    [expr {1e3 * [lindex $power 6]}] [expr {1e3 * [lindex $power 10]}] [expr {1e3 * [lindex $power 14]}]]
  set figures [dict create slew [sta::max_slew_violation_count]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach delay {max min} {
      dict set figures $corner $delay [expr {1e12 * [sta::worst_slack_scene $scene $delay]}]
      dict set figures $corner tns_$delay [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $delay]}]
    }
    puts [format "%s: %s corner, setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $stage $corner \
      [dict get $figures $corner max] [dict get $figures $corner tns_max] \
      [dict get $figures $corner min] [dict get $figures $corner tns_min]]
  }
  puts [format "%s: %d pins over their slew limit, worst slew slack %.1f ps; %d pins over their capacitance limit" \
    $stage [dict get $figures slew] [sta::max_slew_check_slack] [sta::max_capacitance_violation_count]]
  return $figures
}
set before [report_figures "before recovery"]

# hold buffers
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    dict incr hold_buffers [[$inst getMaster] getName]
  }
}
puts "recover: hold buffers by master: $hold_buffers"

# candidates
# Clock network cells, clock gates, taps, ties, the spare cells and every dont_touch cell stay as they are. Cells
# whose output the functional mode holds constant (the scan enable tree) stay too: no path times them in either
# mode, so no check here would see what a slower cell does to them. The reset synchronizers stay as well: as RVT
# cells they need 3.4 ps more removal time at FF, and only shift mode times those checks, from the reset ports.
set skipped [dict create]
set synchronizers [dict create]
foreach pin [all_registers -async_pins] {
  dict set synchronizers [get_full_name [get_cells -of_objects $pin]] 1
}
set candidates {}
set start_flavour [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base flavour]} {
    dict incr skipped macro
    continue
  }
  if {[regexp {^(TAPCELL|TIE|FILLER|DECAP|ICG)} $base] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    dict incr skipped "tap, tie, clock gate or spare"
    continue
  }
  set kind candidate
  if {[dict exists $synchronizers [get_full_name $cell]]} {
    set kind "reset synchronizer"
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin] && ![get_property $pin is_register_clock]} {
      set kind "clock network"
    } elseif {[get_property $pin direction] eq "output" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      set kind constant
    }
  }
  if {$kind ne "candidate"} {
    dict incr skipped $kind
    continue
  }
  lappend candidates $cell
  dict set start_flavour $cell $flavour
}
puts "recover: [llength $candidates] candidates; left out: $skipped"

# Vt twins
# A twin must have the footprint and pin shapes of the cell, so that the routed wires still reach every pin. Only
# the flavour changes: no cell in use has a smaller drive of the same width and pin shapes (the only such pairs are
# CKINVDCx12 and x11, clock loads here, and INVxp67 and xp33, which are dont_use).
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}

proc swap {cells flavour} {
  global footprints
  set db [ord::get_db]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$flavour" twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "recover: no master $twin_name for [$inst getName]"
    }
    if {![dict exists $footprints $twin_name]} {
      dict set footprints $twin_name [expr {[footprint $twin] eq [footprint $master]}]
    }
    if {![dict get $footprints $twin_name]} {
      error "recover: $twin_name differs from [$master getName] in width or pin shapes"
    }
    $inst swapMaster $twin
  }
}
set footprints [dict create]

# worst setup and hold slack through a cell, and the worst slew on the nets it drives
proc cell_timing {cell} {
  set setup 1e30
  set hold 1e30
  set slew 0.0
  foreach pin [get_pins -of_objects $cell] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
    }
  }
  return [list $setup $hold $slew]
}

# endpoints under the margin, with their worst slack
proc margin_endpoints {delay} {
  global margin
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $delay -slack_max [dict get $margin $delay] -group_path_count 100000 \
    -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [expr {1e12 * [$end slack]}]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

# No endpoint may fall under the margin, nor one already under it get worse, and no pin may newly break a limit.
proc timing_clear {} {
  global baseline
  foreach delay {max min} {
    dict for {name slack} [margin_endpoints $delay] {
      if {![dict exists $baseline $delay $name] || $slack < [dict get $baseline $delay $name]} {
        return 0
      }
    }
  }
  return [expr {[sta::max_slew_violation_count] <= [dict get $baseline slew] &&
    [sta::max_capacitance_violation_count] <= [dict get $baseline capacitance]}]
}

# The margins are the repair stage's: 5 ps of setup and 10 ps of hold.
set margin [dict create max 5.0 min 10.0]
set baseline [dict create max [margin_endpoints max] min [margin_endpoints min] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
foreach delay {max min} {
  dict for {name slack} [dict get $baseline $delay] {
    puts [format "recover: %s slack under the margin before recovery: %.2f ps at %s" \
      [dict get {max setup min hold} $delay] $slack $name]
  }
}

# hold closure by slower twins
# The repair stage repairs hold on the extracted wires of the nets it leaves as they are, and then routes the nets
# that it changed again. On run r11 that route took a scan path (u_miss/walkers/context_data[11], its QN straight to
# u_ctx/ctx_resp_data[68]/SI) from 10.1 ps to 3.7 ps at FF, which sign-off read too. Each endpoint under the hold
# margin here gets the cells of its worst hold path, the launching flop included and the capturing one left out, one
# step slower (SLVT to LVT, LVT to RVT), with the same footprint and pins, so no wire changes. A step stays only if it
# raises the endpoint's hold, every path through the cell keeps the setup margin, no pin passes 90% of the slew limit
# and no other endpoint falls under a margin.
set slew_limit [expr {0.9 * [sta::max_slew_check_limit]}]
set candidate_names [dict create]
foreach cell $candidates {
  dict set candidate_names [get_full_name $cell] $cell
}
set flavour_of $start_flavour
set hold_steps 0
set slower {SL L L R}
dict for {name slack} [dict get $baseline min] {
  set end_pin [get_pins $name]
  set end_cell [get_full_name [get_cells -of_objects $end_pin]]
  set path_end [lindex [find_timing_paths -path_delay min -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    error "recover: no hold path to $name"
  }
  set on_path {}
  foreach pin [[$path_end path] pins] {
    if {[sta::Pin_is_top_level_port $pin] || [sta::is_clock $pin]} continue
    set cell_name [get_full_name [$pin instance]]
    if {$cell_name eq $end_cell || ![dict exists $candidate_names $cell_name] || $cell_name in $on_path} continue
    lappend on_path $cell_name
  }
  foreach cell_name $on_path {
    set cell [dict get $candidate_names $cell_name]
    set from [dict get $flavour_of $cell]
    if {![dict exists $slower $from]} continue
    set to [dict get $slower $from]
    set hold_before [get_property $end_pin slack_min]
    swap [list $cell] $to
    lassign [cell_timing $cell] setup hold slew
    set hold_after [get_property $end_pin slack_min]
    if {$hold_after <= $hold_before || $setup < [dict get $margin max] || $slew > $slew_limit || ![timing_clear]} {
      swap [list $cell] $from
      puts [format "recover: hold at %s, %s %s to %s taken back (hold %.2f to %.2f ps, setup %.2f ps)" \
        $name $cell_name $from $to $hold_before $hold_after $setup]
      continue
    }
    dict set flavour_of $cell $to
    incr hold_steps
    puts [format "recover: hold at %s, %s %s to %s: hold %.2f to %.2f ps, setup through it %.2f ps" \
      $name $cell_name $from $to $hold_before $hold_after $setup]
  }
}
dict set baseline max [margin_endpoints max]
dict set baseline min [margin_endpoints min]
puts "recover: $hold_steps cells one step slower on hold paths under the margin"
foreach delay {max min} {
  dict for {name slack} [dict get $baseline $delay] {
    puts [format "recover: %s slack under the margin after the hold steps: %.2f ps at %s" \
      [dict get {max setup min hold} $delay] $slack $name]
  }
}

# swaps
# A cell goes back if a path through it falls under the margin or a pin of its nets breaks the slew limit. A batch
# that then still fails the endpoint check is split in halves until the cells that cause it are found. A flop of
# higher Vt has less clock pin capacitance, so the clock arrives earlier at the flops beside it: on a trial run one
# batch of 2,000 cells took the worst endpoint at SS from 2.97 to 2.07 ps with no kept cell on its paths, and 16 of
# the 19 cells that the halving found were flops.
proc try_batch {cells from to} {
  global margin slew_limit
  swap $cells $to
  set failed {}
  set kept {}
  foreach cell $cells {
    lassign [cell_timing $cell] setup hold slew
    if {$setup < [dict get $margin max] || $hold < [dict get $margin min] || $slew > $slew_limit} {
      lappend failed $cell
    } else {
      lappend kept $cell
    }
  }
  swap $failed $from
  if {[timing_clear]} {
    return $kept
  }
  swap $kept $from
  if {[llength $kept] <= 1} {
    return {}
  }
  set half [expr {[llength $kept] / 2}]
  set first [try_batch [lrange $kept 0 [expr {$half - 1}]] $from $to]
  return [concat $first [try_batch [lrange $kept $half end] $from $to]]
}

# swap passes
# SLVT to LVT goes first, since that step saves the most leakage for its delay. Cells are tried from the most slack
# down and, within 10 ps of slack, from the most leakage at SS. A second round in batches of 100 takes up cells that
# went back beside others on their paths: 552 SLVT and 1,551 LVT cells on a trial run.
# A swap may not take a pin past 90% of the slew limit, the margin that the repair stage leaves. At the limit itself
# a trial run kept 9 cells more for the same leakage and left the worst pin at 312 ps instead of 288 ps.
set scene [sta::find_scene slow]
foreach {from to batch_size} {SL L 2000 SL L 100 L R 2000 L R 100} {
  set order {}
  set held 0
  foreach cell $candidates {
    if {[dict get $flavour_of $cell] ne $from} continue
    lassign [cell_timing $cell] setup hold
    if {$setup < [dict get $margin max] || $hold < [dict get $margin min]} {
      incr held
      continue
    }
    lappend order [list $cell [expr {int($setup / 10)}] [lindex [sta::instance_power $cell $scene] 2]]
  }
  set order [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $order]]
  puts "recover: $from to $to in batches of $batch_size, [llength $order] cells to try, $held under the margin"

  for {set first 0} {$first < [llength $order]} {incr first $batch_size} {
    set cells [lmap entry [lrange $order $first [expr {$first + $batch_size - 1}]] {lindex $entry 0}]
    set kept [try_batch $cells $from $to]
    foreach cell $kept {
      dict set flavour_of $cell $to
    }
    puts "recover: $from to $to, cells $first to [expr {$first + [llength $cells] - 1}]: [llength $kept] kept"
  }
}

# swaps by flavour
file mkdir $::env(FLOW_DIR)/reports
set swap_list [open $::env(FLOW_DIR)/reports/recover_swaps.txt w]
set swaps [dict create]
foreach cell $candidates {
  set from [dict get $start_flavour $cell]
  set to [dict get $flavour_of $cell]
  if {$from eq $to} continue
  set master [get_property $cell ref_name]
  set kind [expr {[regexp {^(SDF|DFF)} $master] ? "flops" : "other cells"}]
  dict incr swaps "$from to $to, $kind"
  puts $swap_list "[get_full_name $cell] [regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$from] $master"
}
close $swap_list
dict for {swap count} $swaps {
  puts "recover: $swap: $count"
}

# full check
sta::find_timing -full_update
set after [report_figures "after recovery"]
foreach corner {slow fast} {
  foreach delay {max min} {
    set floor [expr {min([dict get $margin $delay], [dict get $before $corner $delay])}]
    if {[dict get $after $corner $delay] < $floor} {
      error [format "recover: %s slack at the %s corner %.2f ps, under %.2f ps" \
        [dict get {max setup min hold} $delay] $corner [dict get $after $corner $delay] $floor]
    }
  }
}
if {[dict get $after slew] > [dict get $before slew]} {
  error "recover: [dict get $after slew] pins over their slew limit, [dict get $before slew] before"
}

write_db $::env(FLOW_DIR)/5_4_recover.odb

# leakage at TT
# The typical libraries are read in sessions of their own: a scene defined after the two of flow/corners.tcl was
# timed as the slow corner, and the power report crashed on it.
foreach database [list $input $::env(FLOW_DIR)/5_4_recover.odb] {
  set report [exec env LEAKAGE_ODB=$database LEAKAGE_CORNER=TT openroad -no_init -no_splash -exit -threads 1 \
    scripts/leakage.tcl 2>@1]
  if {![regexp -line {^leakage at TT: .*$} $report line]} {
    error "recover: no leakage figure at TT for $database"
  }
  puts "recover: [file tail $database], $line"
}

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts [format "recover: %d s, peak memory %.1f GB" [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]
