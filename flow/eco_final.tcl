# Final session of the ECO stage. It reads the routed, repaired and closed revision ($ECO_DIR/6_eco_timed.odb, from
# flow/eco_timing.tcl), places filler, checks the wires (every signal net with two or more pins has wires, every
# clock net has the base's wires) and writes the final files, the extraction and the timing at both corners, as
# flow/final.tcl does for the base. ECO_ROUTE names the route that came before: nets (the nets that the change
# touches, flow/eco_route_nets.tcl) or block (the whole block, flow/eco_route_block.tcl).

source flow/corners.tcl
source flow/eco_wires.tcl
source flow/eco_clock_wires.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$::env(FLOW_DIR)/eco"}]
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "nets"}]
if {$route_mode ni {nets block}} {
  error "eco: ECO_ROUTE must be nets or block, not $route_mode"
}
set summary {}
set changes [open $eco_dir/reports/eco_changes.txt]
while {[gets $changes line] >= 0} {
  if {[llength [split $line " "]] == 2 && ![string match #* $line] && ![string match "net *" $line]} {
    lappend summary $line
  }
}
close $changes
lappend summary "route $route_mode"

# the repair's changes, and the nets that the route passes released
set file [open $eco_dir/reports/eco_repair_changes.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^(repair_cells_\S+|cells_added_or_moved_with_eco) (\d+)$} $line -> kind count]} {
    lappend summary "$kind $count"
  }
}
close $file
if {$route_mode eq "nets"} {
  foreach tag {eco_route eco_repair_route} {
    set file [open $eco_dir/reports/${tag}_released_nets.txt]
    lappend summary "${tag}_nets_released [llength [split [string trim [read $file]] \n]]"
    close $file
  }
}
read_db $eco_dir/6_eco_timed.odb
set block [ord::get_db_block]
source $platform/setRC.tcl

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

# every signal net with two or more pins has wires, and the clock nets have the base's
eco_wires::check $block
eco_clock_wires::check $block $::env(FLOW_DIR)/6_final.odb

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
