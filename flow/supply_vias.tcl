# The sign-off's DRC requires every cut to lie inside the metal of both its layers (V5.AUX.1 to V8.AUX.1 for the
# grid's vias). On run r5 the power grid drew an M7-M8 via array at (93.87, 116.558) whose cuts stuck out of the M8
# strap. check_supply_vias stops the stage if any cut of a supply via above M4 lies outside the union of its net's straps on its lower
# or upper layer, if the via's metal on a layer lies outside that layer's straps, or if a via has no cut. (M4 and
# below are left out: the macros' M4 pins and the cells' rails are not special wires.)
proc covered {rect candidates} {
  lassign $rect xl yl xh yh
  set xs [list $xl $xh]
  foreach candidate $candidates {
    lassign $candidate cxl cyl cxh cyh
    foreach x [list $cxl $cxh] {
      if {$x > $xl && $x < $xh} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach candidate $candidates {
      lassign $candidate cxl cyl cxh cyh
      if {$cxl <= $left && $cxh >= $right && $cyh > $yl && $cyl < $yh} {
        lappend spans [list $cyl $cyh]
      }
    }
    set reached $yl
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reached} break
      set reached [expr {max($reached, $high)}]
    }
    if {$reached < $yh} {
      return 0
    }
  }
  return 1
}

proc unenclosed_supply_vias {block} {
  set bin [ord::microns_to_dbu 5.0]
  set found {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "supply via check: no net $name"
    }
    # the net's straps, by layer and by 5 um bin
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
          for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            dict lappend straps "$layer $i $j" $rect
          }
        }
      }
    }
    set checked 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom in {M1 M2 M3 M4}} continue
        incr checked
        lassign [$box getViaXY] x y
        set outside {}
        set cuts 0
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          set rect [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
            [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
          if {$layer in [list $bottom $top]} {
            set metals [list $layer]
          } else {
            set metals [list $bottom $top]
            incr cuts
          }
          foreach metal $metals {
            set candidates {}
            lassign $rect xl yl xh yh
            for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
              for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
                if {[dict exists $straps "$metal $i $j"]} {
                  lappend candidates {*}[dict get $straps "$metal $i $j"]
                }
              }
            }
            if {![covered $rect [lsort -unique $candidates]]} {
              set what [expr {$layer eq $metal ? "$metal metal" : "$layer cut"}]
              if {"$what outside $metal" ni $outside} {
                lappend outside "$what outside $metal"
              }
            }
          }
        }
        if {$cuts == 0} {
          lappend outside "no cut"
        }
        if {[llength $outside] > 0} {
          lappend found [format "%s %s %s-%s at (%.3f, %.3f) - (%.3f, %.3f): %s" $name [$via getName] $bottom $top \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [join $outside ", "]]
        }
      }
    }
    if {$checked == 0} {
      error "supply via check: $name has no vias above M4"
    }
    puts "supply vias above M4 checked on $name: $checked"
  }
  return $found
}

proc check_supply_vias {block} {
  set found [unenclosed_supply_vias $block]
  foreach line $found {
    puts "supply via outside its straps: $line"
  }
  if {[llength $found] > 0} {
    error "[llength $found] supply vias have cuts or metal outside their net's straps"
  }
  puts "supply vias inside their straps: all"
}
