# PICTURE_MARKS (optional): a file whose lines 'added NAME ...' and 'resized NAME ...' name cells to mark, as the
# ECO's change lists write them. PICTURE_NETS (optional): files whose lines 'net NAME', or bare names, name nets
# whose wires are drawn.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set marks {}
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
  foreach path $::env(PICTURE_MARKS) {
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^(added|resized) (\S+)} $line -> kind name]} {
        dict set marks $name 1
      }
    }
    close $file
  }
  if {[dict size $marks] == 0} {
    error "layout picture: no cell to mark in $::env(PICTURE_MARKS)"
  }
}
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
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $marks $name]} {
    set kind mark
    dict unset marks $name
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    continue
  }
  puts $out "$kind,$unit,[expr {[$box xMin] / double($units)}],[expr {[$box yMin] / double($units)}],[expr {[$box xMax] / double($units)}],[expr {[$box yMax] / double($units)}]"
}

# wires of the named nets: layer and box in um
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  source flow/eco_clock_wires.tcl
  set drawn 0
  foreach path $::env(PICTURE_NETS) {
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[string match #* $line] || ![regexp {^(?:net )?(\S+)$} $line -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "layout picture: net $name of $path is not in the database"
      }
      foreach shape [eco_clock_wires::shapes $net] {
        if {[lindex $shape 0] eq "via"} continue
        lassign $shape layer x1 y1 x2 y2
        puts $out "wire,$layer,[expr {$x1 / double($units)}],[expr {$y1 / double($units)}],[expr {$x2 / double($units)}],[expr {$y2 / double($units)}]"
      }
      incr drawn
    }
    close $file
  }
  if {$drawn == 0} {
    error "layout picture: no net to draw in $::env(PICTURE_NETS)"
  }
  puts "layout picture: wires of $drawn nets"
}
close $out
if {[dict size $marks] > 0} {
  error "layout picture: [dict size $marks] cells to mark are not in the database: [lrange [dict keys $marks] 0 9]"
}
