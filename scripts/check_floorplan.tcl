set flow_dir $::env(FLOW_DIR)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/4_place.odb"}]
read_db $placed
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# outline
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.01} {
  fail [format "core aspect ratio %.3f, not 1.6" $aspect]
}
set die [$block getDieArea]
set outline [format "die %.3f x %.3f um at %.3f %.3f, core %.3f x %.3f um at %.3f %.3f" \
  [microns [$die dx]] [microns [$die dy]] [microns [$die xMin]] [microns [$die yMin]] \
  $core_width $core_height $core_left $core_bottom]
puts $outline
if {$outline ne "die 241.056 x 151.470 um at 0.000 0.000, core 238.896 x 149.310 um at 1.080 1.080"} {
  fail "outline differs from the one fixed at RTL freeze (die 241.056 x 151.470 um, core 238.896 x 149.310 um at 1.080 1.080)"
}

# utilization
# The starting figure counts the synthesized cells and the macros of the floorplan. The placed figure also holds
# scan flops, taps, buffers and spares.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, placed utilization %.1f%%" $core_width $core_height [expr {100 * $placed_utilization}]]
if {$placed_utilization > 0.70} {
  fail [format "placed utilization %.1f%% is over 70%%" [expr {100 * $placed_utilization}]]
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $flow_dir/2_floorplan.odb
set synthesized 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set synthesized [expr {$synthesized + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set starting [expr {$synthesized / $core_area}]
puts [format "starting utilization %.1f%%" [expr {100 * $starting}]]
if {abs($starting - 0.52) > 0.005} {
  fail [format "starting utilization %.1f%%, not 52%%" [expr {100 * $starting}]]
}

# macro placement
# An unrotated macro has its pins on its west edge, R180 and MY move them east, and R180 and MX put the read data
# at the top. Every macro is flush with the south or north core edge, and its pin edge faces a channel of 15 um.
set expected {
  fakeram_256x128 * {R180 MX} south
  fakeram7_256x34 * {R180 MX} south
  fakeram_256x64 *ctx* {MY R0} north
  fakeram_256x64 *walk* {MY R0} north
  fakeregfile_32x46 * {R0} north
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  set matched 0
  foreach {rule_master pattern orientations edge} $expected {
    if {$master ne $rule_master || ![string match $pattern $name]} continue
    set matched 1
    if {$orientation ni $orientations} {
      fail "$name is $orientation, not one of $orientations"
    }
    if {$edge eq "south" && abs($bottom - $core_bottom) > 0.1} {
      set resting 0
      foreach other $macros {
        set other_box [$other getBBox]
        # The upper key-cache macro of a column stands up to one micron above the lower one.
        set gap [expr {$bottom - [microns [$other_box yMax]]}]
        if {$gap > -0.001 && $gap < 1.0 && abs([microns [$other_box xMin]] - $left) < 0.1} {
          set resting 1
        }
      }
      if {!$resting} {
        fail "$name is neither flush with the south core edge nor stacked on a macro"
      }
    }
    if {$edge eq "north" && $master ne "fakeregfile_32x46" && abs($top - $core_top) > 0.1} {
      fail "$name is not flush with the north core edge"
    }
  }
  if {!$matched} {
    fail "$name ($master) has no place in the floorplan"
  }
  if {$left < $core_left - 0.001 || $right > $core_right + 0.001 || $bottom < $core_bottom - 0.001 || $top > $core_top + 0.001} {
    fail "$name leaves the core"
  }
  if {$orientation in {R0 MX}} {
    set channel [expr {$left - $core_left}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[microns [$other_box yMin]] >= $top || [microns [$other_box yMax]] <= $bottom} continue
      if {[microns [$other_box xMax]] <= $left + 0.001} {
        set channel [expr {min($channel, $left - [microns [$other_box xMax]])}]
      }
    }
  } else {
    set channel [expr {$core_right - $right}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[microns [$other_box yMin]] >= $top || [microns [$other_box yMax]] <= $bottom} continue
      if {[microns [$other_box xMin]] >= $right - 0.001} {
        set channel [expr {min($channel, [microns [$other_box xMin]] - $right)}]
      }
    }
  }
  if {$channel < 15.0} {
    fail [format "the pins of %s face a channel of %.1f um" $name $channel]
  }
}
if {[llength $macros] != 17} {
  fail "[llength $macros] macros placed, not 17"
}

# keep-outs
# No standard cell comes within 2 um of a macro.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set gap_x [expr {max([microns [$macro_box xMin]] - [microns [$box xMax]], [microns [$box xMin]] - [microns [$macro_box xMax]])}]
    set gap_y [expr {max([microns [$macro_box yMin]] - [microns [$box yMax]], [microns [$box yMin]] - [microns [$macro_box yMax]])}]
    if {max($gap_x, $gap_y) < 2.0 - 0.001} {
      dict lappend intruders [$macro getName] [$inst getName]
    }
  }
}
dict for {macro cells} $intruders {
  fail "[llength $cells] cells lie within 2 um of $macro, such as [lindex $cells 0]"
}

# pin sides
set sides {
  west {req_* cpl_*}
  east {out_* axi_* kcn_*}
  north {apb_* core_clk core_rst_n scan_* test_mode}
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$x < 0.5} {
    set side west
  } elseif {$x > $die_width - 0.5} {
    set side east
  } elseif {$y > $die_height - 0.5} {
    set side north
  } else {
    set side south
  }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, not the $wanted edge"
  }
  if {$layer ni {M4 M5}} {
    fail "port $name is on $layer"
  }
  if {$name eq "core_clk" && abs($x - $die_width / 2) > 0.05 * $die_width} {
    fail [format "core_clk enters %.1f um from the middle of the north edge" [expr {$x - $die_width / 2}]]
  }
}

# routing layers
# Signals route on M2 to M7 by the platform's setting, which the flow configuration must not move. The supplies
# have their mesh on M8 and M9 and their block pins on M9, and no signal has a special wire.
set platform_config [exec cat $::env(FLOW_HOME)/platforms/asap7/config.mk]
if {![regexp {MAX_ROUTING_LAYER\s*\?=\s*M7\M} $platform_config] || ![regexp {MIN_ROUTING_LAYER\s*\?=\s*M2\M} $platform_config]} {
  fail "the platform no longer routes signals on M2 to M7"
}
if {[regexp {ROUTING_LAYER} [exec cat flow/config.mk]]} {
  fail "the flow configuration changes the routing layers"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wires"
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    fail "no $supply net"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$supply has no wires on $layer"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne "M9"} {
    fail "$supply has block pins on [dict keys $pin_layers], not on M9 alone"
  }
}

# scan chains
# Each scan_in[i] reaches scan_out[i] through SI and QN, every scan flop is on one chain, and no chain ends on a
# synchronizer's first stage. Every scan enable and clock gate test enable hangs on scan_en or
# its buffer tree.

# The nets that a port or scan output reaches, through the buffers that repair added.
proc buffered {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

set scan_enable_nets {}
foreach net [buffered [[$block findBTerm scan_en] getNet]] {
  dict set scan_enable_nets [$net getName] 1
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
    if {![string match spare_* [$inst getName]] && ![dict exists $scan_enable_nets [[[$inst findITerm SE] getNet] getName]]} {
      fail "[$inst getName] has its SE pin off scan_en"
    }
  }
}

for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    if {$net ne "NULL"} {
      foreach reached [buffered $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          }
        }
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain meets $name twice or off the scan flops"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $name
    set net [[$next findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$length == 0 || $out_net ni [buffered $net]} {
    fail "chain $chain does not run from scan_in to scan_out"
  }
  if {[string match */sync_stage1* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  puts "chain $chain: $length flops"
}
set unchained {}
dict for {name seen} $scan_flops {
  if {!$seen} {
    lappend unchained $name
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, such as [lindex $unchained 0]"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
