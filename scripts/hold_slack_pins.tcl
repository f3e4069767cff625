source flow/corners.tcl
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
source $platform/setRC.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef -corner slow $::env(HOLD_SPEF)
  read_spef -corner fast $::env(HOLD_SPEF)
} else {
  source flow/wire_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# worst hold slack of every register and memory input
set stream [open $::env(HOLD_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^(SDF|DFF)} $cell]} {
    set names {D SI}
  } elseif {[$master isBlock]} {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk [[$iterm getMTerm] getName]]} {
        lappend names [[$iterm getMTerm] getName]
      }
    }
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/$name"]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set kind [expr {[$master isBlock] ? "memory" : ($name eq "SI" ? "scan" : "data")}]
    puts $stream "[$inst getName]/$name\t$kind\t$slack"
    incr count
  }
}
close $stream
if {$count == 0} {
  error "no register or memory input found"
}
puts "pins written: $count"
