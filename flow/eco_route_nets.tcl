# Route session of the ECO stage, one round. ECO_ROUTE_TAG names the pass (eco_route after the netlist change,
# eco_repair_route after the repair), ECO_ROUTE_IN the placed block's DEF and ECO_ROUTE_NETS the change list whose
# "net NAME" lines are the nets to route. The session writes $ECO_DIR/TAG_scratch.def, the block without its filler
# cells, in which every signal net is held as special wiring except the nets to route: the changed nets and the held
# nets that earlier rounds released ($ECO_DIR/reports/TAG_released_nets.txt, empty in round 1). A released net loses
# its wires and is routed afresh. The session routes those nets and writes $ECO_DIR/TAG_routed.def.
#
# The router cannot move a held net, so a held net is released only by one of two rules, and the session then exits
# with status 3 for the make rule to start the next round, a fresh session:
# - a held signal net in a violation with a routed net that is left after the router's last iteration;
# - the net of a pin that the router names in DRT-1231 (a pin without an access point), which stops the router.
# Clock nets are never released: the clock tree is frozen with its wires, so a routed net must go round them. A round
# that leaves violations on routed nets with no held signal net to release fails, and so does round 8. Violations
# between two held nets are the base's wiring, which the base's router left clean; they are counted and listed and
# don't fail the round. Each round appends its figures to $ECO_DIR/reports/eco_route_rounds.txt.
#
# The scratch design has no constraints, so the global router takes every routed net as a signal net. That is right
# as long as new flops are spare flops, which already hang on a clock leaf; a new flop that finds no spare joins its
# sibling's leaf, and that leaf is then routed here like a signal net (M2 to M7).
source flow/eco_route.tcl
set eco_dir $::env(ECO_DIR)
set tag $::env(ECO_ROUTE_TAG)
set placed_def $::env(ECO_ROUTE_IN)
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
set changes [open $::env(ECO_ROUTE_NETS)]
while {[gets $changes line] >= 0} {
  if {[regexp {^net (\S+)$} $line -> name]} {
    dict set routed $name 1
  }
}
close $changes
set start [clock seconds]
set released_file $eco_dir/reports/${tag}_released_nets.txt
set rounds_file $eco_dir/reports/${tag}_rounds.txt
if {$round == 1} {
  close [open $released_file w]
  set file [open $rounds_file w]
  puts $file "# ECO route rounds ($tag), written by flow/eco_route_nets.tcl"
  puts $file "# round seconds nets_routed nets_released_before violations_on_routed violations_between_held nets_released_after"
  close $file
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
if {[dict size $routed] == 0} {
  file copy -force $placed_def $eco_dir/${tag}_routed.def
  set file [open $rounds_file a]
  puts $file "$round 0 0 0 0 0 0"
  close $file
  puts "eco route: nothing to route"
  exit 0
}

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
set file [open $placed_def]
set head [read $file 20000]
close $file
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $head -> x1 y1 x2 y2]} {
  error "eco route: no DIEAREA in $placed_def"
}
lassign [eco_route::write_scratch_def $placed_def $eco_dir/${tag}_scratch.def $routed $widths \
  [list $x1 $y1 $x2 $y2] $sizes $fillers] components held kept die
puts "eco route: scratch design with $components cells, $held nets held as special nets and $kept nets to route"
read_def $eco_dir/${tag}_scratch.def

# The capacities of flow/global_route.tcl, with M6 the top layer: new wires stay off M7, which keeps the base's
# wires but for those of the nets routed here, and off the supply grid above it, which the revision's sign-off holds
# frozen.
set_routing_layers -signal M2-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
global_route -allow_congestion -verbose

proc record_round {on_routed between_held new} {
  global rounds_file round start routed released
  set file [open $rounds_file a]
  puts $file "$round [expr {[clock seconds] - $start}] [dict size $routed] [dict size $released] $on_routed $between_held $new"
  close $file
}

proc release {names} {
  global released_file round
  set file [open $released_file a]
  foreach name $names {
    puts $file $name
  }
  close $file
  puts "eco route: [llength $names] held nets released for round [expr {$round + 1}]: $names"
}

set drc_report $eco_dir/reports/${tag}_drc_$round.rpt
utl::teeStringBegin
set failed [catch {detailed_route -verbose 1 -output_drc $drc_report -droute_end_iter 8} message]
set text [utl::teeStringEnd]
if {$failed} {
  # DRT-1231 names a pin; its net is released when it is a held signal net
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error "eco route: DRT-1231 without a pin name"
  }
  set pin_name [string map {\\ {}} $pin_name]
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco route: DRT-1231 names pin $pin_name of no cell"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $released [$net getName]]} {
    error "eco route: DRT-1231 on pin $pin_name, whose net is not a held signal net"
  }
  puts "eco route: round $round stopped by DRT-1231 on pin $pin_name"
  record_round DRT-1231 - 1
  release [list [$net getName]]
  exit 3
}
write_def $eco_dir/${tag}_routed.def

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
  record_round 0 $between_held 0
  puts "eco route: done in round $round"
  exit 0
}
set new [lmap name [dict keys $to_release] {expr {[dict exists $released $name] ? [continue] : $name}}]
record_round $on_routed $between_held [llength $new]
if {[llength $new] == 0 || $round >= 8} {
  error "eco route: $on_routed violations on routed nets left in round $round, [llength $new] held nets to release"
}
release $new
exit 3
