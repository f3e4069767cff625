# Wire check of a routed database (sourced by flow/eco_route_block.tcl and flow/eco_final.tcl): every signal net
# that connects two or more pins (cell pins and ports) has wires. The detailed router reports no violation for a net
# that it never routed, so its count of violations alone does not show an open net. `make eco-wires-check` runs this
# check on a database with one net's wires taken away, where it must fail.
namespace eval eco_wires {}

proc eco_wires::check {block} {
  set checked 0
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr checked
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {$checked == 0} {
    error "eco wires: no signal net with two or more pins in the database"
  }
  puts "eco wires: $checked signal nets with two or more pins, [llength $open] without wires"
  if {[llength $open] > 0} {
    error "eco wires: [llength $open] signal nets without wires: [lrange $open 0 9]"
  }
}
