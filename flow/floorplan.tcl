source flow/setup.tcl
read_db $::env(FLOW_DIR)/1_synth.odb
set block [ord::get_db_block]

# outline
# The die and core were fixed at RTL freeze: the core is 1.6 times as wide as it is tall (553 rows of 0.270 um,
# 4,424 sites of 0.054 um) and was sized so that the frozen netlist's cells and the macros filled 52% of it.
set margin 1.080
set core_width 238.896
set core_height 149.310
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, starting utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macros by master and instance name
proc find_macros {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}
set tlb_ways [find_macros fakeram_256x128 * 4]
set key_ways [find_macros fakeram7_256x34 * 4]
set contexts [find_macros fakeram_256x64 *ctx* 2]
set walk_cache [find_macros fakeram_256x64 *walk* 4]
set payload [find_macros fakeregfile_32x46 * 3]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size fakeram_256x128] tlb_width
lassign [master_size fakeram7_256x34] key_width key_height
lassign [master_size fakeram_256x64] short_width short_height
lassign [master_size fakeregfile_32x46] payload_width payload_height
set tlb_channel 25.0
set channel 20.0

# south edge: two IOTLB pairs and the 2 x 2 key cache, centred
# Pins are on the west edge of an unrotated macro. Within each pair the west macro is R180 and the east one MX,
# so the pins face the shared channel and the read data leave at the top.
set south_width [expr {4 * $tlb_width + 2 * $tlb_channel + 2 * $key_width + $channel}]
set x [expr {$core_left + $site_width * round(($core_width - $south_width) / 2 / $site_width)}]
foreach {west east} $tlb_ways {
  place_macro -macro_name $west -location [list $x $core_bottom] -orientation R180
  set x [expr {$x + $tlb_width + $tlb_channel}]
  place_macro -macro_name $east -location [list $x $core_bottom] -orientation MX
  set x [expr {$x + $tlb_width}]
}
# The two macros of a column stand 20 M4 tracks apart: abutted, the router left M4 spacing faults between the pins
# at their facing corners (run r2).
set key_gap [expr {20 * 0.048}]
foreach {column orientation} {0 R180 1 MX} {
  foreach row {0 1} {
    set name [lindex $key_ways [expr {2 * $column + $row}]]
    place_macro -macro_name $name -location [list $x [expr {$core_bottom + $row * ($key_height + $key_gap)}]] -orientation $orientation
  }
  set x [expr {$x + $key_width + $channel}]
}

# north-west: context pair beside the request pins
# The north macros stand up to one M4 track below the core's top edge, so that their pins stay on track.
set track_pitch 0.048
set y [expr {$track_pitch * floor(($core_top - $short_height) / $track_pitch + 1e-6)}]
place_macro -macro_name [lindex $contexts 0] -location [list $core_left $y] -orientation MY
set context_end [expr {$core_left + 2 * $short_width + $channel}]
place_macro -macro_name [lindex $contexts 1] -location [list [expr {$context_end - $short_width}] $y] -orientation R0

# north-east: walk cache as two pairs, the last flush with the east edge
set x [expr {$core_right - 4 * $short_width - 2 * $channel}]
set walk_start $x
foreach {west east} $walk_cache {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x [expr {$x + $short_width + $channel}]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
  set x [expr {$x + $short_width}]
}

# north centre: payload stack, pins facing west
set x [expr {$site_width * round((($context_end + $walk_start - $payload_width) / 2) / $site_width)}]
set y [expr {$track_pitch * floor($core_top / $track_pitch + 1e-6)}]
foreach name $payload {
  set y [expr {$y - $payload_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# macro legality
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set boxes {}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set corners [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  lassign $corners left bottom right top
  if {$left < $core_left - 0.001 || $bottom < $core_bottom - 0.001 || $right > $core_right + 0.001 || $top > $core_top + 0.001} {
    error "macro [$inst getName] at $corners leaves the core"
  }
  foreach {other other_box} $boxes {
    lassign $other_box other_left other_bottom other_right other_top
    if {$left < $other_right - 0.001 && $other_left < $right - 0.001 && $bottom < $other_top - 0.001 && $other_bottom < $top - 0.001} {
      error "macros [$inst getName] and $other overlap"
    }
  }
  lappend boxes [$inst getName] $corners
}

# rows and taps
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins by edge and interface
# Each group of the pin order file is spread evenly over its span, on the routing tracks of M4 (west and east)
# or M5 (north), and must stay 2 um clear of the macros along that edge.
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
set track_offset 0.012
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict lappend ports $base [list $bit $name]
}
set file [open flow/pin_order.cfg]
set placed {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set names {}
  foreach base [lrange $line 3 end] {
    if {![dict exists $ports $base]} {
      error "pin order names $base, which is no port"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
      lappend names [lindex $bit 1]
    }
  }
  lassign $line edge start end
  set length [expr {$edge eq "north" ? $die_width : $die_height}]
  set first [expr {$start * $length}]
  set step [expr {[llength $names] > 1 ? ($end - $start) * $length / ([llength $names] - 1) : 0.0}]
  if {[llength $names] > 1 && $step < $track_pitch} {
    error "pins on $edge from $start to $end are closer than one track"
  }
  foreach name $names {
    set along [expr {$track_offset + $track_pitch * round(($first - $track_offset) / $track_pitch)}]
    set first [expr {$first + $step}]
    foreach inst $macros {
      set box [$inst getBBox]
      if {$edge eq "north"} {
        set touches [expr {abs([ord::dbu_to_microns [$box yMax]] - $core_top) < 0.1}]
        set low [ord::dbu_to_microns [$box xMin]]
        set high [ord::dbu_to_microns [$box xMax]]
      } else {
        set side [expr {$edge eq "west" ? [ord::dbu_to_microns [$box xMin]] - $core_left : $core_right - [ord::dbu_to_microns [$box xMax]]}]
        set touches [expr {abs($side) < 0.1}]
        set low [ord::dbu_to_microns [$box yMin]]
        set high [ord::dbu_to_microns [$box yMax]]
      }
      if {$touches && $along > $low - 2.0 && $along < $high + 2.0} {
        error "pin $name at $along um on the $edge edge meets macro [$inst getName]"
      }
    }
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0.1 $along] -pin_size {0.2 0.024}
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.1}] $along] -pin_size {0.2 0.024}
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $along [expr {$die_height - 0.1}]] -pin_size {0.024 0.2}
      }
      default {
        error "unknown edge $edge in the pin order"
      }
    }
    lappend placed $name
  }
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

write_db $::env(FLOW_DIR)/2_floorplan.odb
