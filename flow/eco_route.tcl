# Routing of the nets that the ECO changed (sourced by flow/eco.tcl and flow/eco_route_nets.tcl)
#
# The router, run on the whole routed block, visits every tile in its first pass and holds as much memory as a full
# route, even when only a few nets lack wires. The changed nets are therefore routed in a scratch design read from
# DEF, in which every other signal net is a special net whose wires are special wires: the router keeps them as
# they are and routes only the regular nets. The changed nets' wiring is then copied into the DEF of the patched
# block, which is read again as the ECO's database.

namespace eval eco_route {}

# Entries of a DEF section, as a list of {name text}; text is the entry's lines from "- name" to its ";".
proc eco_route::entries {text} {
  set result {}
  set name ""
  set lines {}
  foreach line [split $text \n] {
    if {$name eq ""} {
      if {![regexp {^\s*- (\S+)} $line -> name]} continue
      set lines {}
    }
    lappend lines $line
    if {[regexp {;\s*$} $line]} {
      lappend result $name [join $lines \n]
      set name ""
    }
  }
  if {$name ne ""} {
    error "eco_route: unterminated DEF entry $name"
  }
  return $result
}

# Splits a DEF into the text before its NETS section, the NETS entries and the text after them.
proc eco_route::split_def {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "eco_route: no NETS section in $file"
  }
  set body_start [expr {[string first \n $text [expr {$start + 1}]] + 1}]
  return [list [string range $text 0 $start] [entries [string range $text $body_start $end]] \
    [string range $text [expr {$end + 1}] end]]
}

proc eco_route::extend {box x1 y1 x2 y2} {
  if {$box eq {}} {
    return [list $x1 $y1 $x2 $y2]
  }
  lassign $box a1 b1 a2 b2
  return [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
}

proc eco_route::intersects {box window} {
  lassign $box x1 y1 x2 y2
  lassign $window w1 v1 w2 v2
  return [expr {$x1 <= $w2 && $x2 >= $w1 && $y1 <= $v2 && $y2 >= $v1}]
}

# Statements of a net's wiring (the tokens after its connections): each is {keyword kind text box}, kind "path" for
# a layer, width and points (a regular net's wiring is given its layer's default width) or "shape" for a RECT.
# A patch of regular wiring (RECT relative to a point) becomes a shape.
proc eco_route::statements {tokens widths regular} {
  set result {}
  set count [llength $tokens]
  set keyword ROUTED
  set path {}
  set box {}
  set x 0
  set y 0
  set width 0
  set layer ""
  set expect_layer 0
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "+" && [lindex $tokens [expr {$i + 1}]] in {ROUTED FIXED COVER SHIELD NEW_PATH}} {
      if {[llength $path] > 0} {
        lappend result [list $keyword path [join $path { }] $box]
      }
      set path {}
      set box {}
      incr i
      set keyword [lindex $tokens $i]
      if {$keyword eq "SHIELD"} {
        incr i
        set keyword "SHIELD [lindex $tokens $i]"
      }
      if {[lindex $tokens [expr {$i + 1}]] eq "+" && [lindex $tokens [expr {$i + 2}]] eq "RECT"} {
        lassign [lrange $tokens [expr {$i + 3}] [expr {$i + 12}]] rect_layer open1 x1 y1 close1 open2 x2 y2
        lappend result [list $keyword shape "+ RECT $rect_layer ( $x1 $y1 ) ( $x2 $y2 )" [list $x1 $y1 $x2 $y2]]
        incr i 11
        continue
      }
      set expect_layer 1
      continue
    }
    if {$token eq "NEW"} {
      if {[llength $path] > 0} {
        lappend result [list $keyword path [join $path { }] $box]
      }
      set path {}
      set box {}
      set expect_layer 1
      continue
    }
    if {$token eq ";"} break
    if {$expect_layer} {
      set layer $token
      set path [list $layer]
      if {$regular} {
        set width [dict get $widths $layer]
        lappend path $width
      } else {
        incr i
        set width [lindex $tokens $i]
        lappend path $width
      }
      set expect_layer 0
      continue
    }
    if {$token eq "("} {
      set close [lsearch -exact -start $i $tokens )]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      if {$regular && [lindex $tokens [expr {$i - 1}]] eq "RECT"} {
        lassign $values x1 y1 x2 y2
        set rect [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        lappend result [list $keyword shape "+ RECT $layer ( [lindex $rect 0] [lindex $rect 1] ) ( [lindex $rect 2] [lindex $rect 3] )" $rect]
      } else {
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        # A regular wire extends half its width past a point that gives no extension, and a special wire does
        # not, so the held copy states the extension: without it the router saw every held wire end 9 nm short
        # on M2 and left two corner spacing violations against them on run r14.
        if {$regular && [llength $values] == 2} {
          lappend values [expr {$width / 2}]
        }
        lappend path "( [join $values { }] )"
        set half [expr {max($width, 1000)}]
        set box [extend $box [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
      set i $close
      continue
    }
    if {$regular && $token eq "RECT"} continue
    lappend path $token
  }
  if {[llength $path] > 0} {
    lappend result [list $keyword path [join $path { }] $box]
  }
  # a path that holds only the point of a patch carries nothing
  set kept {}
  foreach statement $result {
    lassign $statement keyword kind text
    if {$kind eq "path" && [regexp {^\S+ \S+ \( [^()]* \)$} $text]} continue
    lappend kept $statement
  }
  return $kept
}

# A net's DEF entry as a special net inside window: the connections to kept cells and pins, and the wiring that
# meets the window. Returns "" when nothing of the net is left.
proc eco_route::special_entry {entry widths regular window components pins} {
  set tokens [regexp -all -inline {\S+} $entry]
  set name [lindex $tokens 1]
  set connections {}
  set count [llength $tokens]
  set i 2
  while {$i < $count && [lindex $tokens $i] eq "("} {
    lassign [lrange $tokens $i [expr {$i + 3}]] open owner pin close
    if {$owner eq "*" || ($owner eq "PIN" && [dict exists $pins $pin]) || [dict exists $components $owner]} {
      lappend connections "( $owner $pin )"
    }
    incr i 4
  }
  set attributes {}
  while {$i < $count} {
    set token [lindex $tokens $i]
    if {$token eq ";" || ($token eq "+" && [lindex $tokens [expr {$i + 1}]] in {ROUTED FIXED COVER SHIELD})} break
    lappend attributes $token
    incr i
  }
  set lines {}
  set previous ""
  foreach statement [statements [lrange $tokens $i end] $widths $regular] {
    lassign $statement keyword kind text box
    if {![intersects $box $window]} {
      set previous ""
      continue
    }
    if {$kind eq "path" && $previous eq $keyword} {
      lappend lines "      NEW $text"
    } else {
      lappend lines "      + $keyword $text"
    }
    set previous [expr {$kind eq "path" ? $keyword : ""}]
  }
  if {[llength $lines] == 0 && [llength $connections] == 0} {
    return ""
  }
  return "    - $name [join $connections { }] [join $attributes { }]\n[join $lines \n]\n    ;"
}

# Placement box of a component line of DEF, or {} if it has no place.
proc eco_route::component_box {line sizes} {
  if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    return {}
  }
  lassign [dict get $sizes $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# The scratch DEF: the part of the design inside window, in which every net that is not in routed_nets (a dict)
# becomes a special net with its wires, and the nets of routed_nets lose theirs. Filler cells (the masters in the dict fillers) are left out: they hold no
# shape on a routing layer but their supply rails, which the supply nets' own wiring covers, and without them the
# router's pin access and shape queries take a seventh of the cells. Returns the numbers of cells, held nets and
# nets to route, and the die.
proc eco_route::write_scratch_def {full_def scratch_def routed_nets widths window sizes fillers} {
  set channel [open $full_def]
  set text [read $channel]
  close $channel
  set sections {}
  foreach name {COMPONENTS PINS SPECIALNETS NETS} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text]
    if {$start < 0 || $end < 0} {
      error "eco_route: no $name section in $full_def"
    }
    set body_start [expr {[string first \n $text [expr {$start + 1}]] + 1}]
    dict set sections $name [list $start $body_start $end [expr {[string first \n $text [expr {$end + 1}]] + 1}]]
  }
  # Cells that meet the window. The die is the window widened until it holds each such cell whole (the global router
  # takes no pin outside the die), so a memory that meets the window widens it to the memory's size.
  lassign [dict get $sections COMPONENTS] start body_start end after
  set boxes {}
  foreach line [split [string range $text $body_start [expr {$end - 1}]] \n] {
    if {[regexp {^\s*- \S+ (\S+)} $line -> master] && [dict exists $fillers $master]} continue
    set box [component_box $line $sizes]
    if {$box ne {}} {
      lappend boxes [list $box $line]
    }
  }
  set die $window
  for {set pass 0} {1} {incr pass} {
    set grown $die
    foreach entry $boxes {
      set box [lindex $entry 0]
      if {[intersects $box $die]} {
        set grown [extend $grown {*}$box]
      }
    }
    if {$grown eq $die} break
    set die $grown
  }
  set components {}
  set component_lines {}
  foreach entry $boxes {
    lassign $entry box line
    if {![intersects $box $die]} continue
    regexp {^\s*- (\S+)} $line -> name
    dict set components $name 1
    lappend component_lines $line
  }
  set window $die
  # pins inside the window
  lassign [dict get $sections PINS] start body_start end after
  set pins {}
  set pin_entries {}
  foreach {name entry} [entries [string range $text $body_start $end]] {
    if {[regexp {\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)} $entry -> x y] &&
        [intersects [list $x $y $x $y] $window]} {
      dict set pins $name 1
      lappend pin_entries $entry
    }
  }
  # special nets, with the held nets
  lassign [dict get $sections SPECIALNETS] start body_start end after
  set special_entries {}
  foreach {name entry} [entries [string range $text $body_start $end]] {
    set converted [special_entry $entry $widths 0 $window $components $pins]
    if {$converted ne ""} {
      lappend special_entries $converted
    }
  }
  lassign [dict get $sections NETS] start body_start end after
  set routed_entries {}
  set held 0
  foreach {name entry} [entries [string range $text $body_start $end]] {
    if {[dict exists $routed_nets $name]} {
      # a released net keeps its connections and is routed afresh
      regsub {\s\+ (ROUTED|FIXED|COVER)\M.*$} $entry " ;" entry
      lappend routed_entries $entry
    } else {
      set converted [special_entry $entry $widths 1 $window $components $pins]
      if {$converted ne ""} {
        lappend special_entries $converted
        incr held
      }
    }
  }
  # the header, with the die and the rows inside it
  lassign $die d1 e1 d2 e2
  set header {}
  foreach line [split [string range $text 0 [lindex [dict get $sections COMPONENTS] 0]] \n] {
    if {[regexp {^DIEAREA} $line]} {
      set line "DIEAREA ( $d1 $e1 ) ( $d2 $e2 ) ;"
    } elseif {[regexp {^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;} $line -> row site x y orient count step]} {
      if {$y < $e1 || $y >= $e2} continue
      set first [expr {max(0, ($d1 - $x + $step - 1) / $step)}]
      set last [expr {min($count, ($d2 - $x) / $step)}]
      if {$last <= $first} continue
      set line "ROW $row $site [expr {$x + $first * $step}] $y $orient DO [expr {$last - $first}] BY 1 STEP $step 0 ;"
    }
    lappend header $line
  }
  set channel [open $scratch_def w]
  puts $channel [join $header \n]
  puts $channel "COMPONENTS [llength $component_lines] ;"
  puts $channel [join $component_lines \n]
  puts $channel "END COMPONENTS"
  puts $channel "PINS [llength $pin_entries] ;"
  foreach entry $pin_entries {
    puts $channel $entry
  }
  puts $channel "END PINS"
  puts $channel "SPECIALNETS [llength $special_entries] ;"
  foreach entry $special_entries {
    puts $channel $entry
  }
  puts $channel "END SPECIALNETS"
  puts $channel "NETS [llength $routed_entries] ;"
  foreach entry $routed_entries {
    puts $channel $entry
  }
  puts $channel "END NETS"
  puts $channel "END DESIGN"
  close $channel
  return [list [llength $component_lines] $held [llength $routed_entries] $die]
}

# The patched DEF with the wiring of the routed nets taken from the scratch design's routed DEF.
proc eco_route::splice_def {full_def routed_def out_def routed_nets} {
  lassign [split_def $full_def] before nets after
  lassign [split_def $routed_def] routed_before routed_entries routed_after
  set wiring {}
  foreach {name entry} $routed_entries {
    if {[dict exists $routed_nets $name]} {
      dict set wiring $name $entry
    }
  }
  set missing {}
  set channel [open $out_def w]
  puts -nonewline $channel $before
  puts $channel "NETS [expr {[llength $nets] / 2}] ;"
  foreach {name entry} $nets {
    if {[dict exists $routed_nets $name]} {
      if {![dict exists $wiring $name]} {
        lappend missing $name
        puts $channel $entry
      } else {
        puts $channel [dict get $wiring $name]
      }
    } else {
      puts $channel $entry
    }
  }
  puts -nonewline $channel $after
  close $channel
  return $missing
}

# Writes the wiring of a regular net's DEF entry into the database net, as the DEF reader does.
proc eco_route::encode_wire {net entry} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set routed [string first "+ ROUTED" $entry]
  if {$routed < 0} {
    error "eco_route: net [$net getName] has no wiring in the routed design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\S+} [string range $entry [expr {$routed + 8}] end]]
  set count [llength $tokens]
  set x 0
  set y 0
  set new_path 1
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$new_path} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "eco_route: unknown layer $token in net [$net getName]"
      }
      $encoder newPath $layer ROUTED
      set new_path 0
      continue
    }
    switch -- $token {
      NEW {
        set new_path 1
      }
      ";" {}
      RECT {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr i 6
      }
      ( {
        set close [lsearch -exact -start $i $tokens )]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set i $close
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "eco_route: unknown via $token in net [$net getName]"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

# Vias of a DEF's VIAS section (in header, the text before its NETS) that this block lacks: the router generates
# vias of a via rule for pin access, and the scratch design's are new to the patched block.
proc eco_route::add_vias {header} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set start [string first "\nVIAS " $header]
  set end [string first "\nEND VIAS" $header]
  if {$start < 0} {
    return 0
  }
  set added 0
  foreach {name entry} [entries [string range $header [expr {[string first \n $header [expr {$start + 1}]] + 1}] $end]] {
    if {[$block findVia $name] ne "NULL" || [$tech findVia $name] ne "NULL"} continue
    set tokens [regexp -all -inline {\S+} $entry]
    set values {}
    for {set i 2} {$i < [llength $tokens]} {incr i} {
      if {[lindex $tokens $i] eq "+"} {
        set key [lindex $tokens [expr {$i + 1}]]
        set list {}
        for {set j [expr {$i + 2}]} {$j < [llength $tokens] && [lindex $tokens $j] ni {+ ;}} {incr j} {
          lappend list [lindex $tokens $j]
        }
        dict set values $key $list
        set i [expr {$j - 1}]
      }
    }
    if {![dict exists $values VIARULE]} {
      error "eco_route: via $name of the scratch route has no via rule"
    }
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule [dict get $values VIARULE]]
    set params [odb::dbViaParams]
    lassign [dict get $values CUTSIZE] x y
    $params setXCutSize $x
    $params setYCutSize $y
    lassign [dict get $values LAYERS] bottom cut top
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    lassign [dict get $values CUTSPACING] x y
    $params setXCutSpacing $x
    $params setYCutSpacing $y
    lassign [dict get $values ENCLOSURE] xb yb xt yt
    $params setXBottomEnclosure $xb
    $params setYBottomEnclosure $yb
    $params setXTopEnclosure $xt
    $params setYTopEnclosure $yt
    if {[dict exists $values ROWCOL]} {
      lassign [dict get $values ROWCOL] rows columns
      $params setNumCutRows $rows
      $params setNumCutCols $columns
    }
    if {[dict exists $values ORIGIN]} {
      lassign [dict get $values ORIGIN] x y
      $params setXOrigin $x
      $params setYOrigin $y
    }
    if {[dict exists $values OFFSET]} {
      lassign [dict get $values OFFSET] xb yb xt yt
      $params setXBottomOffset $xb
      $params setYBottomOffset $yb
      $params setXTopOffset $xt
      $params setYTopOffset $yt
    }
    $via setViaParams $params
    incr added
  }
  return $added
}
