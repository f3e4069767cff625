# clock wires of the revision against the base's
read_db $::env(CLOCK_WIRES_ODB)
source flow/eco_clock_wires.tcl
eco_clock_wires::check [ord::get_db_block] $::env(CLOCK_WIRES_BASE)
