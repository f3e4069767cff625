# Clock wire check of the ECO revision (sourced by flow/eco_route_touched.tcl, flow/eco_final.tcl and
# scripts/eco_clock_wires.tcl): every clock net of a block has exactly the wires of the same net in the base's final
# database, shape for shape, and the two hold the same clock nets. The clock tree is frozen with its wires, so the
# ECO routes around them. `make eco-clock-wires-check` runs the check on a database in which one clock net's wire
# has been moved, where it must fail.
namespace eval eco_clock_wires {}

# Shapes of a net's wire, sorted: "via NAME x1 y1 x2 y2" or "LAYER x1 y1 x2 y2".
proc eco_clock_wires::shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set result {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend result "via [$via getName] $box"
      } else {
        lappend result "[[$shape getTechLayer] getName] $box"
      }
    }
  }
  return [lsort $result]
}

proc eco_clock_wires::clock_nets {block} {
  set result {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set result [$net getName] $net
    }
  }
  return $result
}

# Compares block's clock nets with the base database's; returns the count of nets compared, or fails.
proc eco_clock_wires::check {block base_file} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_file
  set base_block [[$base_db getChip] getBlock]
  set base_nets [clock_nets $base_block]
  set nets [clock_nets $block]
  if {[dict size $base_nets] == 0} {
    error "eco clock wires: no clock net in $base_file"
  }
  set differ {}
  set shapes 0
  dict for {name base_net} $base_nets {
    set base_shapes [shapes $base_net]
    if {[llength $base_shapes] == 0} {
      error "eco clock wires: clock net $name has no wires in $base_file"
    }
    incr shapes [llength $base_shapes]
    if {![dict exists $nets $name]} {
      lappend differ "$name (not a clock net of the revision)"
    } elseif {[shapes [dict get $nets $name]] ne $base_shapes} {
      lappend differ $name
    }
  }
  dict for {name net} $nets {
    if {![dict exists $base_nets $name]} {
      lappend differ "$name (not a clock net of the base)"
    }
  }
  odb::dbDatabase_destroy $base_db
  puts "eco clock wires: [dict size $base_nets] clock nets of the base with $shapes shapes, [llength $differ] differ"
  if {[llength $differ] > 0} {
    error "eco clock wires: [llength $differ] clock nets differ from the base's: [lrange $differ 0 9]"
  }
  return [dict size $base_nets]
}
