read_db $::env(VT_ODB)
set limit 25.0

# count standard cells by threshold flavour
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$master getName]
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    puts "vt_share: cell $name has no threshold flavour"
    exit 1
  }
  dict incr counts $flavour
  incr total
}

if {$total == 0} {
  puts "vt_share: no standard cells in $::env(VT_ODB)"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d, LVT %d, RVT %d, SLVT %d, SLVT share %.1f%% (limit %.0f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
