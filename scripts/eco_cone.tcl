foreach name {CONE_ODB CONE_CHANGES CONE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco cone: $name is not set"
  }
}
foreach file [concat [list $::env(CONE_ODB)] $::env(CONE_CHANGES)] {
  if {![file readable $file]} {
    error "eco cone: cannot read $file"
  }
}

source flow/corners.tcl
read_db $::env(CONE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc

# changed nets and cells
# Names keep the escaped brackets of the database, so a line is cut into words by regexp and never read as a Tcl
# list. A spare flop taken into use is renamed after its register and its spare name is gone; it is skipped, since
# its data and scan nets come in as net lines and its clock pin was on its leaf before.
set seed_nets {}
set seed_cells {}
set renamed_spares {}
foreach file $::env(CONE_CHANGES) {
  set stream [open $file]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [regexp {^[a-z_]+ \d+$} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    # a released net's list holds bare names
    if {[llength $words] == 1} {
      set words [list net [lindex $words 0]]
    }
    lassign $words kind name type
    switch -- $kind {
      net {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco cone: $file:$number names net $name, which is not in $::env(CONE_ODB)"
        }
        dict set seed_nets $net 1
      }
      added - resized - moved - spare {
        set inst [$block findInst $name]
        if {$inst eq "NULL" && $kind eq "spare" && [regexp {^(DFF|SDF)} $type]} {
          lappend renamed_spares $name
          continue
        }
        if {$inst eq "NULL"} {
          error "eco cone: $file:$number names cell $name, which is not in $::env(CONE_ODB)"
        }
        dict set seed_cells $inst 1
      }
      removed {}
      default {
        error "eco cone: $file:$number: cannot read '$line'"
      }
    }
  }
  close $stream
}
if {[llength $renamed_spares] > 0} {
  puts "eco cone: spare flops renamed after their registers: $renamed_spares"
}

dict for {inst unused} $seed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set seed_nets $net 1
    }
  }
}
if {[dict size $seed_nets] == 0} {
  error "eco cone: no changed net or cell in $::env(CONE_CHANGES)"
}

# seed pins
set seed_pins {}
set clock_pins {}
dict for {net unused} $seed_nets {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco cone: no timing pin $name on net [$net getName]"
    }
    dict set seed_pins $pin 1
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_pins $pin 1
    }
  }
}
if {[dict size $seed_pins] == 0} {
  error "eco cone: the changed nets have no pins"
}
set seed_pins [dict keys $seed_pins]

# forward cone
# The arcs that the functional constants turn off are traced as well, so that the cone also holds for the shift
# mode, whose scan enable is live.
set reached [get_fanout -from $seed_pins -flat -trace_arcs all]
set endpoints [get_fanout -from $seed_pins -flat -endpoints_only -trace_arcs all]

# clocked cells
# A register, memory or clock gate whose clock pin lies in the cone (a changed clock net, or logic that feeds the
# clock tree) sees every check move and launches every path anew, so all of its other pins join the cone.
set clocked {}
foreach pin $reached {
  if {([sta::is_clock $pin] || [dict exists $clock_pins $pin]) && ![sta::Pin_is_top_level_port $pin]} {
    dict set clocked [$pin instance] 1
  }
}
set clocked_pins {}
dict for {inst unused} $clocked {
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin] && [sta::pin_direction $pin] in {input output bidirect}} {
      lappend clocked_pins $pin
    }
  }
}
if {[llength $clocked_pins] > 0} {
  set endpoints [concat $endpoints [get_fanout -from $clocked_pins -flat -endpoints_only -trace_arcs all]]
}

# get_fanout also counts clock pins, which carry pulse width checks, and cell outputs that drive nothing (the idle
# spare cells); neither ends a timing path.
set names {}
foreach pin $endpoints {
  if {[sta::is_clock $pin]} continue
  if {![sta::Pin_is_top_level_port $pin] && [sta::pin_direction $pin] eq "output"} continue
  dict set names [get_full_name $pin] 1
}
if {[dict size $names] == 0} {
  error "eco cone: the cone of [llength $seed_pins] seed pins holds no endpoint"
}

set stream [open $::env(CONE_OUT) w]
puts $stream "# written by scripts/eco_cone.tcl from $::env(CONE_ODB) and $::env(CONE_CHANGES)"
foreach name [lsort [dict keys $names]] {
  puts $stream $name
}
close $stream
puts "eco cone: [dict size $seed_nets] nets and [dict size $seed_cells] cells changed, [llength $seed_pins] seed pins\
  ([dict size $clock_pins] on clock nets), [dict size $clocked] clocked cells, [dict size $names] endpoints"
