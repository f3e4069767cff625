read_db $::env(PLANT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# clock and data from the first mapped flop
set template ""
foreach inst [$block getInsts] {
  if {[string match "DFFHQNx1_*" [[$inst getMaster] getName]]} {
    set template $inst
    break
  }
}
if {$template eq ""} {
  puts "unread_flops_plant: no DFFHQNx1 flop in $::env(PLANT_ODB)"
  exit 1
}
set flop_master [$template getMaster]
set clock [[$template findITerm CLK] getNet]
set data [[$template findITerm D] getNet]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
if {$clock eq "NULL" || $data eq "NULL" || $inverter_master eq "NULL"} {
  puts "unread_flops_plant: no clock, data net or inverter to plant with"
  exit 1
}

# a flop whose output drives nothing
set open_flop [odb::dbInst_create $block $flop_master planted_open_flop]
[$open_flop findITerm CLK] connect $clock
[$open_flop findITerm D] connect $data
[$open_flop findITerm QN] connect [odb::dbNet_create $block planted_open_q]

# a flop that reads only itself, through an inverter
set loop_flop [odb::dbInst_create $block $flop_master planted_loop_flop]
set loop_inverter [odb::dbInst_create $block $inverter_master planted_loop_inverter]
set loop_q [odb::dbNet_create $block planted_loop_q]
set loop_d [odb::dbNet_create $block planted_loop_d]
[$loop_flop findITerm CLK] connect $clock
[$loop_flop findITerm QN] connect $loop_q
[$loop_inverter findITerm A] connect $loop_q
[$loop_inverter findITerm Y] connect $loop_d
[$loop_flop findITerm D] connect $loop_d

write_db $::env(PLANTED_ODB)
puts "unread_flops_plant: planted_open_flop and planted_loop_flop written to $::env(PLANTED_ODB)"
