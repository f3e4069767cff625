source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_4_recover.odb
set block [ord::get_db_block]

source $platform/setRC.tcl

# supply vias inside their straps
# The power grid stage runs the same check after pdngen, and the stage stops if it fails.
source flow/supply_vias.tcl
check_supply_vias $block

# filler
# Each threshold flavour has its own implant, so the gaps take fillers of every flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# final database and hand-off files
# They are written before extraction, which drops the router's patches from the database.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v

# extraction at both corners
# ASAP7 has one extraction rule set, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
read_spef -corner slow $::env(FLOW_DIR)/6_final.spef
read_spef -corner fast $::env(FLOW_DIR)/6_final.spef
# The constraints come after the parasitics, as in flow/route_repair.tcl.
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
write_sdc -no_timestamp $::env(FLOW_DIR)/6_final.sdc

# routed timing
file mkdir $::env(FLOW_DIR)/reports
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $::env(FLOW_DIR)/reports/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $::env(FLOW_DIR)/reports/final_hold_$corner.rpt
  puts "setup at $corner"
  report_checks -scenes $corner -path_delay max -format slack_only -digits 1
  puts "hold at $corner"
  report_checks -scenes $corner -path_delay min -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
