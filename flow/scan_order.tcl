# chain order by clock leaf
# The placement stage stitches the chains in stripes before the tree exists, so consecutive flops often hang on
# different clock leaves, and the skew between leaves at the fast corner makes the hold repair buffer the shift
# path. Here the flops of one leaf (one clock gate output or leaf buffer net) follow one another, and each leaf is
# entered once per chain. Chain i keeps its ports, its stripe (cut west to east by leaf centre, a leaf on a boundary
# split by flop location, so lengths stay within two flops) and its clock domain; chain 15 keeps the register bus
# flops. Leaves run down the west half of a stripe and up the east half, flops within a leaf go nearest first, and
# the last leaf is ordered back from the scan output.
# A synchronizer's first stage stays followed by its own second stage, so that it never ends a chain.
# The order goes to reports/scan_chains.txt, one flop a line, for the ECO that adds flops to leaves and chains.

# The flops of a chain, from its scan_in port through SI and QN. Buffers between a QN and the next SI are followed.
# Returns the net that reaches the first SI, the flops, and the pin or port that the last QN drives towards
# scan_out.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  set flops {}
  while {1} {
    set next ""
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && $next eq ""} {incr i} {
      foreach iterm [[lindex $nets $i] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          set reached [lindex $nets $i]
          break
        }
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    if {$head eq ""} {
      set head $reached
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "scan chain $chain has no flops"
  }
  # The pin that moves with the end of the chain is found from scan_out upwards: the input of the highest buffer on
  # the path whose net feeds nothing else, or the port itself. A buffer between the last QN and scan_out can also
  # drive functional loads, which must stay on the old last flop: on run r11's first tree stage the whole buffer
  # moved, and a walk cache gate that had read the old last flop read the new one (sign-off equiv and gatesim).
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set below $out_net
  while {$below ne $net} {
    set driver [$below getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set tail ""
      break
    }
    set input [[$driver getInst] findITerm A]
    set above [$input getNet]
    set loads [llength [$above getBTerms]]
    foreach iterm [$above getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set tail $input
    if {$loads > 1} break
    set below $above
  }
  if {$tail eq ""} {
    error "scan chain $chain: the last flop [[lindex $flops end] getName] does not reach scan_out"
  }
  return [list $head $flops $tail]
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Flop-to-flop wire (Manhattan, in um) and leaf changes along a list of chains.
proc chain_figures {chains} {
  set wire 0
  set hops 0
  foreach flops $chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
      lassign [flop_location [lindex $flops [expr {$i - 1}]]] x0 y0
      lassign [flop_location [lindex $flops $i]] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[leaf_net [lindex $flops [expr {$i - 1}]]] ne [leaf_net [lindex $flops $i]]} {
        incr hops
      }
    }
  }
  return [format "%.0f um of flop-to-flop wire, %d changes of clock leaf" [ord::dbu_to_microns $wire] $hops]
}

# Units of one chain in its present order: a synchronizer's first stage with the flop that follows it, which must be
# its own second stage; every other flop alone. Each unit is {x y flops}, at its first flop.
proc chain_units {flops} {
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    set name [$inst getName]
    set unit [list $inst]
    if {[regexp {^(.*/)sync_stage1[^/]*$} $name -> prefix]} {
      incr i
      set second [lindex $flops $i]
      if {$second eq "" || [string first $prefix [$second getName]] != 0} {
        error "synchronizer stage $name is not followed by its own second stage"
      }
      lappend unit $second
    }
    lappend units [list {*}[flop_location $inst] $unit]
  }
  return $units
}

# Each unit is followed by the nearest unit left, starting from the one nearest to the point x y.
proc nearest_order {units x y} {
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance {}
    for {set i 0} {$i < [llength $units]} {incr i} {
      lassign [lindex $units $i] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

# Location of the cell or port that drives a net.
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [flop_location [$iterm getInst]]
    }
  }
  return [port_location [lindex [$net getBTerms] 0]]
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Location of the cell of an instance pin, or of a port.
proc load_location {load} {
  if {[string match *dbBTerm $load]} {
    return [port_location $load]
  }
  return [flop_location [$load getInst]]
}

# New order for the flops of one clock domain, cut into as many chains as ends has entries. Each entry holds the
# point where a chain starts (its scan input) and the point where it ends (the load towards its scan output).
proc order_by_leaf {units ends} {
  set count [llength $ends]
  # units by leaf, each leaf at the centre of its units
  set leaves {}
  foreach unit $units {
    dict lappend leaves [[leaf_net [lindex $unit 2 0]] getName] $unit
  }
  set placed_leaves {}
  dict for {leaf leaf_units} $leaves {
    set x 0
    set y 0
    foreach unit $leaf_units {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set size [llength $leaf_units]
    lappend placed_leaves [list [expr {$x / $size}] [expr {$y / $size}] [lsort -integer -index 0 $leaf_units]]
  }
  # stripes from west to east by leaf centre, cut at equal flop counts
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set stripes [lrepeat $count {}]
  set before 0
  foreach leaf [lsort -real -index 0 $placed_leaves] {
    lassign $leaf x y leaf_units
    set parts {}
    foreach unit $leaf_units {
      set stripe [expr {min($count - 1, ($before * $count) / $total)}]
      dict lappend parts $stripe $unit
      incr before [llength [lindex $unit 2]]
    }
    dict for {stripe part} $parts {
      lset stripes $stripe [linsert [lindex $stripes $stripe] end [list $x $y $part]]
    }
  }
  # down the west half of each stripe and up the east half; within a leaf, nearest first from the scan input on, and
  # backwards from the scan output in the last leaf
  set chains {}
  foreach stripe $stripes end $ends {
    lassign $end x y tail_x tail_y
    set stripe [lsort -real -index 0 $stripe]
    set half [expr {[llength $stripe] / 2}]
    set pieces [lsort -real -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    lappend pieces {*}[lsort -real -index 1 [lrange $stripe $half end]]
    set flops {}
    foreach piece $pieces {
      if {$piece eq [lindex $pieces end] && [llength $pieces] > 1} {
        set order [lreverse [nearest_order [lindex $piece 2] $tail_x $tail_y]]
      } else {
        set order [nearest_order [lindex $piece 2] $x $y]
      }
      foreach unit $order {
        lassign $unit x y
        lappend flops {*}[lindex $unit 2]
      }
    }
    lappend chains $flops
  }
  return $chains
}

# present chains
set scan_chain_count 16
set old_chains {}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [trace_chain $chain] head flops tail
  lappend heads $head
  lappend tails $tail
  lappend old_chains $flops
}
puts "scan chains at placement: [chain_figures $old_chains]"

# new order: chains 0 to 14 share the core flops, chain 15 keeps the register bus flops
set core_units {}
foreach flops [lrange $old_chains 0 14] {
  lappend core_units {*}[chain_units $flops]
}
set ends {}
foreach head $heads tail $tails {
  lappend ends [list {*}[net_source $head] {*}[load_location $tail]]
}
set new_chains [order_by_leaf $core_units [lrange $ends 0 14]]
lappend new_chains {*}[order_by_leaf [chain_units [lindex $old_chains 15]] [lrange $ends 15 15]]

set old_count 0
foreach flops $old_chains {
  incr old_count [llength $flops]
}
set new_names {}
foreach flops $new_chains {
  foreach inst $flops {
    dict set new_names [$inst getName] 1
  }
}
if {[dict size $new_names] != $old_count} {
  error "scan order: [dict size $new_names] flops in the new chains, $old_count in the old"
}

# restitching
# Every SI and every link to scan_out is taken off, then the chains are joined in the new order. A buffer that fed
# an SI before and drives nothing now is removed.
set old_si_nets {}
foreach flops $old_chains {
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend old_si_nets [$iterm getNet]
    $iterm disconnect
  }
}
foreach tail $tails {
  $tail disconnect
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [lindex $heads $chain]
  foreach inst [lindex $new_chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [lindex $tails $chain] connect $previous
}
set removed 0
foreach net [lsort -unique $old_si_nets] {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    odb::dbNet_destroy [[$driver findITerm Y] getNet]
    odb::dbInst_destroy $driver
    incr removed
  }
}
puts "scan chains by clock leaf: [chain_figures $new_chains], $removed buffers removed"

# chain order for the ECO
file mkdir $::env(FLOW_DIR)/reports
set order_file [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
puts $order_file "# Scan chain order, written by flow/scan_order.tcl at the clock tree stage."
puts $order_file "# chain position flop clock_leaf_net; position 0 is next to scan_in."
puts $order_file "# Fields are separated by one space, and names are as in the database."
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set position 0
  set leaves {}
  foreach inst [lindex $new_chains $chain] {
    set leaf [[leaf_net $inst] getName]
    puts $order_file "$chain $position [$inst getName] $leaf"
    dict set leaves $leaf 1
    incr position
  }
  puts "scan chain $chain: $position flops on [dict size $leaves] clock leaves"
}
close $order_file
