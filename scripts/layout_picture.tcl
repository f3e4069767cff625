read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_CSV) w]

set die [$block getDieArea]
puts $out "die,,[expr {[$die xMin] / double($units)}],[expr {[$die yMin] / double($units)}],[expr {[$die xMax] / double($units)}],[expr {[$die yMax] / double($units)}]"

# one row per instance: kind, unit, box in um
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  set parts [split $name /]
  set unit [lindex $parts 0]
  if {$unit eq "u_miss" && [llength $parts] > 2} {
    set unit [lindex $parts 1]
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    continue
  }
  puts $out "$kind,$unit,[expr {[$box xMin] / double($units)}],[expr {[$box yMin] / double($units)}],[expr {[$box xMax] / double($units)}],[expr {[$box yMax] / double($units)}]"
}
close $out
