# Scratch session of the ECO stage: routes the regular nets of $ECO_DIR/eco_scratch.def, the patched block without
# its filler cells, in which every other signal net is a special net (flow/eco_route.tcl), and writes
# $ECO_DIR/eco_scratch_routed.def. The scratch design has no constraints, so the global router takes every net as a
# signal net. That is right as long as new flops are spare flops, which already hang on a clock leaf; a new flop
# that finds no spare joins its sibling's leaf, and that leaf is then routed here like a signal net (M2 to M7).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_DIR)/eco_scratch.def

# the layers and global route capacity of flow/global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
global_route -allow_congestion -verbose

# The router cannot move a held net. Where a violation is left between a routed net and a held one (a new pin
# under a held wire, say), the held net is released, that is, its special wires are taken out and it becomes a
# regular net again, and the route is repeated; the released nets' new wiring then replaces their old wiring in the
# patched database. At most three rounds. A round that still has violations after five passes stops there: on run
# r5's ECO, 32 violations stood from the third pass to the seventh, which ran out of the stage's memory.
set drc_report $::env(ECO_DIR)/reports/eco_route_drc.rpt
set block [ord::get_db_block]
set released {}
for {set round 1} {1} {incr round} {
  detailed_route -verbose 1 -output_drc $drc_report -droute_end_iter 5
  set violations [detailed_route_num_drvs]
  puts "eco route: round $round, $violations routing violations"
  if {$violations == 0 || $round == 3} break
  set file [open $drc_report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  if {[dict size $nets] == 0} break
  dict for {name net} $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    dict set released $name 1
    puts "eco route: held net $name released"
  }
  global_route -allow_congestion
}
set file [open $::env(ECO_DIR)/reports/eco_released_nets.txt w]
puts $file [join [dict keys $released] \n]
close $file
write_def $::env(ECO_DIR)/eco_scratch_routed.def
if {$violations > 0} {
  error "eco route: $violations routing violations left"
}
