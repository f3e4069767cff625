# The clock wire check (flow/eco_clock_wires.tcl) on a bad input: the revision's final database with one clock
# net's wire moved by one M4 track pitch, in memory only. The check must fail; this script exits 0 only if it does.
read_db $::env(CLOCK_WIRES_ODB)
set block [ord::get_db_block]
source flow/eco_clock_wires.tcl
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "eco-clock-wires-check: no clock net with wires"
  exit 1
}

# the same segments and vias, one pitch to the right
set tech [[ord::get_db] getTech]
set pitch [[$tech findLayer M4] getPitchX]
set shapes [eco_clock_wires::shapes $victim]
odb::dbWire_destroy [$victim getWire]
set wire [odb::dbWire_create $victim]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach shape $shapes {
  lassign $shape kind x1 y1 x2 y2
  if {$kind eq "via"} {
    set name [lindex $shape 1]
    lassign [lrange $shape 2 end] x1 y1 x2 y2
    set via [$tech findVia $name]
    set block_via [expr {$via eq "NULL"}]
    if {$block_via} {
      set via [$block findVia $name]
    }
    $encoder newPath [$via getBottomLayer] ROUTED
    $encoder addPoint [expr {($x1 + $x2) / 2 + $pitch}] [expr {($y1 + $y2) / 2}]
    if {$block_via} {
      $encoder addVia $via
    } else {
      $encoder addTechVia $via
    }
    continue
  }
  set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
  $encoder newPath [$tech findLayer $kind] ROUTED
  if {$x2 - $x1 >= $y2 - $y1} {
    set y [expr {($y1 + $y2) / 2}]
    $encoder addPoint [expr {$x1 + $half + $pitch}] $y
    $encoder addPoint [expr {$x2 - $half + $pitch}] $y
  } else {
    set x [expr {($x1 + $x2) / 2 + $pitch}]
    $encoder addPoint $x [expr {$y1 + $half}]
    $encoder addPoint $x [expr {$y2 - $half}]
  }
}
$encoder end
puts "eco-clock-wires-check: wire of [$victim getName] moved by $pitch database units"
if {[catch {eco_clock_wires::check $block $::env(CLOCK_WIRES_BASE)} message]} {
  puts "eco-clock-wires-check: the check failed as it must: $message"
  exit 0
}
puts "eco-clock-wires-check: the check passed on a moved clock wire"
exit 1
