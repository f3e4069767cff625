# Final session of the ECO stage. With ECO_ROUTE=nets, the wiring of the changed nets from the scratch route
# ($ECO_DIR/eco_scratch_routed.def) goes into the patched database ($ECO_DIR/6_eco_placed.odb); with ECO_ROUTE=block it
# reads the block routed again, repaired and closed on faster Vt twins ($ECO_DIR/6_eco_timed.odb, flow/eco_repair.tcl
# and flow/eco_timing.tcl). Then filler,
# checks, the final files, extraction and timing at both corners, as flow/final.tcl does for the base.

source flow/corners.tcl
source flow/eco_route.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$::env(FLOW_DIR)/eco"}]
# ECO_ROUTE: nets (the changed nets routed in a scratch copy, flow/eco_route_nets.tcl) or block (the whole block
# routed again, flow/eco_route_block.tcl)
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "nets"}]
set summary {}
set changes [open $eco_dir/reports/eco_changes.txt]
set rerouted {}
while {[gets $changes line] >= 0} {
  lassign [split $line " "] kind name
  if {$kind eq "net"} {
    dict set rerouted $name 1
  } elseif {[llength [split $line " "]] == 2 && ![string match #* $line]} {
    lappend summary "$kind $name"
  }
}
close $changes
lappend summary "route $route_mode"

if {$route_mode eq "block"} {
  # the block routed again, repaired and closed (flow/eco_repair.tcl, flow/eco_timing.tcl); the repair's changes
  # join the summary
  set file [open $eco_dir/reports/eco_repair_changes.txt]
  while {[gets $file line] >= 0} {
    if {[regexp {^(repair_cells_\S+|cells_added_or_moved_with_eco) (\d+)$} $line -> kind count]} {
      lappend summary "$kind $count"
    }
  }
  close $file
  read_db $eco_dir/6_eco_timed.odb
  set block [ord::get_db_block]
  source $platform/setRC.tcl
} elseif {$route_mode eq "nets"} {
  read_db $eco_dir/6_eco_placed.odb
  set block [ord::get_db_block]
  source $platform/setRC.tcl
  # held nets that the scratch route released, and routed again
  set file [open $eco_dir/reports/eco_released_nets.txt]
  set released 0
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set rerouted $name 1
      incr released
    }
  }
  close $file
  lappend summary "nets_released $released"

  # vias that the scratch route made go into this block too
  lassign [eco_route::split_def $eco_dir/eco_scratch_routed.def] before routed_entries after
  eco_route::add_vias $before

  set routed_wires 0
  foreach {name entry} $routed_entries {
    if {![dict exists $rerouted $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: routed net $name is not in the patched database"
    }
    eco_route::encode_wire $net $entry
    incr routed_wires
  }
  if {$routed_wires != [dict size $rerouted]} {
    error "eco: $routed_wires of [dict size $rerouted] changed nets came back routed"
  }
  puts "eco: wiring of $routed_wires nets copied from the scratch route"
} else {
  error "eco: ECO_ROUTE must be nets or block, not $route_mode"
}

# supply vias, filler and placement
source flow/supply_vias.tcl
check_supply_vias $block
set fillers_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_before
  }
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set fillers_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_after
  }
}
lappend summary "fillers_added [expr {$fillers_after - $fillers_before}]"
global_connect
check_placement -verbose

# every signal net with two or more pins has wires
source flow/eco_wires.tcl
eco_wires::check $block

# final database and hand-off files, written before extraction, which drops the router's patches
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# extraction and timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef -corner slow $eco_dir/6_final.spef
read_spef -corner fast $eco_dir/6_final.spef
# The constraints come after the parasitics, as in flow/route_repair.tcl.
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
write_sdc -no_timestamp $eco_dir/6_final.sdc
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $eco_dir/reports/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $eco_dir/reports/final_hold_$corner.rpt
  foreach {kind check} {max setup min hold} {
    utl::teeStringBegin
    report_checks -scenes $corner -path_delay $kind -format slack_only -digits 1
    set text [utl::teeStringEnd]
    lappend summary "${check}_slack_$corner [join [regexp -all -inline {\S+} $text] { }]"
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
set file [open $eco_dir/reports/eco_summary.txt w]
puts $file "# ECO summary, written by flow/eco_final.tcl (cells and nets from flow/eco.tcl)."
puts $file [join $summary \n]
close $file
puts [join $summary \n]
