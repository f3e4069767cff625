source flow/setup.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid, fed from the block's M9 pins
# Static drop on run r2 was 4.94% on VDD and 5.72% on VSS against 3%. A grid analysis of the placed block with the
# bump points as sources and the specification's macro powers found the M8 and M9 mesh carrying about half of the
# drop (one or two straps of a rail under each bump), M6 the next share, and the rails and M2-M5 via stacks most
# of it at the worst single cells. M8 and M9 at a 6.4 um pitch, M7 at 10.8 and M5 at 2.7 cut that analysis's
# worst drop from 3.1% to 1.6% per rail, for 9% of M5's tracks and 7% of M7's (runs/r3_clean_run.rst).
# The payload register files' M7 pair is one of the core's M7 pairs: the M7 offset puts a VSS-VDD pair on the centre
# line of the stack of three payload macros, so the pair runs unbroken over the stack and crosses every M8 strap in
# full. On run r5 the payload grid drew that pair per macro and ended it at each macro's edge; where a shared edge lay
# inside an M8 strap, pdngen drew an M7-M8 via whose cuts stuck out of the M8 strap (V7.AUX.1 in the sign-off's DRC).
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set payload_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  dict set payload_lines [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
if {[dict size $payload_lines] != 1} {
  error "the payload macros do not stand on one vertical centre line: [dict size $payload_lines] lines"
}
set payload_line [ord::dbu_to_microns [lindex [dict keys $payload_lines] 0]]
set core_m7_offset [expr {fmod($payload_line - (0.544 + 0.544) / 2 - $core_left, 10.8)}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $core_m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, so the cut pitch is set for those two layer pairs.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories, joined from their M4 supply pins to the M5 straps that cross them
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x34} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# payload register files, with straps of their own
# The sign-off's grid analysis gives each of the three stacked register files about 6.5 mW on the workload, in 6.08
# x 16.8 um. With only the core's two M5 straps per rail over it, its current reached the M4 pins through six M5-M6
# via positions per rail, which carried over a third of the static drop there (3.30% VDD, 3.12% VSS on run r3a), and
# along M6 from the M7 straps beside it, which carried about a quarter. Three VSS-VDD pairs of 0.216 um M5 straps
# and one pair of M7 straps, centred on the macro's vertical centre line, took the sign-off's grid analysis script,
# run on a copy of run r3a's routed block with its grid rebuilt so, to 1.92% VDD and 1.45% VSS at the stack, for
# about a third of M5's and a fifth of M7's tracks over it. M6 carries most of the signals that cross the stack and
# stays as the core grid draws it; the M7 pair is the core's (see the core grid's M7 offset), joined by the core's
# M6-M7 and M7-M8 vias. The grid has no halo, so that the M5 straps run on across the shared edges of the stack.
# The offset is the first (VSS) strap's centre from the macro's west edge; the pair's centre lies half a spacing and
# half a width east of it. The M5 pairs stand on the centre line and 2 um either side of it.
set payload_centre [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_32x46] getWidth]] / 2}]
set payload_m5_offset [expr {$payload_centre - 2.0 - (0.072 + 0.216) / 2}]
define_pdn_grid -name payload -macro -cells {fakeregfile_32x46} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid payload -layer M5 -width 0.216 -spacing 0.072 -pitch 2.0 -offset $payload_m5_offset
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}

pdngen

# supply vias inside their straps
source flow/supply_vias.tcl
check_supply_vias [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops the grid analysis. The values are the extraction
# rules'. No signal uses these layers, so M7's capacitance stands in.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# every supply pin on the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_DIR)/3_pdn.odb
