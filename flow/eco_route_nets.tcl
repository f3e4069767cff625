# Route session of the ECO stage, one round. It writes $ECO_DIR/eco_scratch.def, the patched block
# ($ECO_DIR/6_eco_placed.def) without its filler cells, in which every signal net is held as special wiring except the
# nets to route: the changed nets of $ECO_DIR/reports/eco_changes.txt and the held nets that earlier rounds released
# ($ECO_DIR/reports/eco_released_nets.txt, which starts as the list of held nets with wiring over new cells that
# flow/eco.tcl writes). It routes those and writes $ECO_DIR/eco_scratch_routed.def.
#
# The router cannot move a held net. Where a violation is left between a routed net and a held signal net (a new pin
# under a held wire, say), that held net is added to the released list, and the session exits with status 3; the
# make rule then starts the next round, a fresh session, in which the released nets are routed too. A round that
# leaves violations on routed nets with nothing to release, or the third round with violations, fails. Violations
# between two held nets are not the ECO's: the held nets' wiring is the base's, which the base's router left clean,
# and the scratch design carries it as special wiring. They are counted and listed, and they don't fail the round.
# Clock nets are never released: the clock tree is frozen, so a routed net must go round them.
#
# The scratch design has no constraints, so the global router takes every routed net as a signal net. That is right
# as long as new flops are spare flops, which already hang on a clock leaf; a new flop that finds no spare joins its
# sibling's leaf, and that leaf is then routed here like a signal net (M2 to M7).
source flow/eco_route.tcl
set eco_dir $::env(ECO_DIR)
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}

# the nets to route
set routed {}
set changes [open $eco_dir/reports/eco_changes.txt]
while {[gets $changes line] >= 0} {
  if {[regexp {^net (\S+)$} $line -> name]} {
    dict set routed $name 1
  }
}
close $changes
set released_file $eco_dir/reports/eco_released_nets.txt
if {$round == 1} {
  file copy -force $eco_dir/reports/eco_prereleased_nets.txt $released_file
}
set released {}
set file [open $released_file]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set released $name 1
    dict set routed $name 1
  }
}
close $file
puts "eco route: round $round, [dict size $routed] nets to route, [dict size $released] of them released held nets"

# the scratch design
set widths {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set widths [$layer getName] [$layer getWidth]
  }
}
set sizes {}
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set sizes [$master getName] [list [$master getWidth] [$master getHeight]]
    if {[$master getType] eq "CORE_SPACER"} {
      dict set fillers [$master getName] 1
    }
  }
}
set file [open $eco_dir/6_eco_placed.def]
set head [read $file 20000]
close $file
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $head -> x1 y1 x2 y2]} {
  error "eco route: no DIEAREA in $eco_dir/6_eco_placed.def"
}
lassign [eco_route::write_scratch_def $eco_dir/6_eco_placed.def $eco_dir/eco_scratch.def $routed $widths \
  [list $x1 $y1 $x2 $y2] $sizes $fillers] components held kept die
puts "eco route: scratch design with $components cells, $held nets held as special nets and $kept nets to route"
read_def $eco_dir/eco_scratch.def

# the layers and global route capacity of flow/global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
global_route -allow_congestion -verbose

set drc_report $eco_dir/reports/eco_route_drc_$round.rpt
detailed_route -verbose 1 -output_drc $drc_report -droute_end_iter 8
write_def $eco_dir/eco_scratch_routed.def

# the violations left, by the nets that they name
set block [ord::get_db_block]
set file [open $drc_report]
set text [read $file]
close $file
set on_routed 0
set between_held 0
set to_release {}
set blocked_by_clock {}
foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
  set names [lmap {all name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  set held_names {}
  set routed_seen 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: violation names net $name, which the scratch design lacks"
    }
    if {[$net isSpecial]} {
      lappend held_names $name
    } else {
      set routed_seen 1
    }
  }
  if {!$routed_seen} {
    incr between_held
    continue
  }
  incr on_routed
  foreach name $held_names {
    set net [$block findNet $name]
    if {[$net getSigType] eq "SIGNAL"} {
      dict set to_release $name 1
    } else {
      dict set blocked_by_clock $name 1
    }
  }
}
set violations [regexp -all {violation type:} $text]
if {$on_routed + $between_held != $violations} {
  error "eco route: $violations violations in $drc_report, but [expr {$on_routed + $between_held}] with their nets read"
}
puts "eco route: round $round, $on_routed violations on routed nets, $between_held between held nets"
if {[dict size $blocked_by_clock] > 0} {
  puts "eco route: routed nets meet held clock or supply nets: [dict keys $blocked_by_clock]"
}
if {$on_routed == 0} {
  puts "eco route: done in round $round"
  exit 0
}
set new [lmap name [dict keys $to_release] {expr {[dict exists $released $name] ? [continue] : $name}}]
if {[llength $new] == 0 || $round >= 3} {
  error "eco route: $on_routed violations on routed nets left in round $round, [llength $new] held nets to release"
}
set file [open $released_file a]
foreach name $new {
  puts $file $name
}
close $file
puts "eco route: [llength $new] held nets released for round [expr {$round + 1}]: $new"
exit 3
