# The ECO's wire check (flow/eco_wires.tcl) on a bad input: the ECO's final database with the wires of one routed
# signal net taken away, in memory only. The check must fail; this script exits 0 only if it does.
read_db $::env(ECO_WIRES_ODB)
set block [ord::get_db_block]
set victim ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "eco-wires-check: no routed signal net to take wires from"
  exit 1
}
odb::dbWire_destroy [$victim getWire]
puts "eco-wires-check: wires of [$victim getName] taken away"
source flow/eco_wires.tcl
if {[catch {eco_wires::check $block} message]} {
  puts "eco-wires-check: the check failed as it must: $message"
  exit 0
}
puts "eco-wires-check: the check passed on a net without wires"
exit 1
