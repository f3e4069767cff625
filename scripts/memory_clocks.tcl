source flow/corners.tcl
read_db $::env(MEMORY_ODB)
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
source $platform/setRC.tcl
if {[info exists ::env(MEMORY_SPEF)] && $::env(MEMORY_SPEF) ne ""} {
  read_spef -corner slow $::env(MEMORY_SPEF)
  read_spef -corner fast $::env(MEMORY_SPEF)
} else {
  source flow/wire_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc clock_arrival {pin corner} {
  sta::set_cmd_scene [sta::find_scene $corner]
  if {$corner eq "slow"} {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

proc register_clock_pin {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || [sta::Pin_is_top_level_port $pin]} {
    return ""
  }
  set clock [get_pins -quiet "[get_full_name $inst]/CLK"]
  return $clock
}

# One row a memory: its clock arrival at SS and FF, the mean arrival at the registers on the worst setup paths into
# and out of it, the hold buffers in front of its inputs, and the worst setup slack into and out of it.
set out [open $::env(MEMORY_OUT) w]
set header [format "%-48s %9s %9s %9s %9s %6s %9s %9s %9s" memory "clk SS" "near SS" "clk FF" "near FF" hold \
  "in setup" "out setup" "in hold"]
puts $out $header
puts $header
set memories 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr memories
  set name [$inst getName]
  set clock_pin ""
  set neighbours {}
  set hold_buffers 0
  set in_setup 1e9
  set in_hold 1e9
  set out_setup 1e9
  set input_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    set pin [sta::find_pin "$name/$pin_name"]
    if {[string match *clk $pin_name]} {
      set clock_pin $pin
      continue
    }
    if {[$iterm isInputSignal]} {
      set in_setup [expr {min($in_setup, [get_property $pin slack_max])}]
      set in_hold [expr {min($in_hold, [get_property $pin slack_min])}]
      set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
      if {$path ne ""} {
        set start [register_clock_pin [lindex [[$path path] pins] 0]]
        if {$start ne ""} {
          lappend neighbours $start
        }
      }
      lappend input_nets $net
    } elseif {[$iterm isOutputSignal]} {
      set out_setup [expr {min($out_setup, [get_property $pin slack_max])}]
      set path [lindex [find_timing_paths -from $pin -path_delay max -group_path_count 1] 0]
      if {$path ne ""} {
        set end [register_clock_pin [$path pin]]
        if {$end ne ""} {
          lappend neighbours $end
        }
      }
    }
  }
  # hold buffers in the fan-in of the inputs, back to the registers
  set seen {}
  while {[llength $input_nets] > 0} {
    set input_nets [lassign $input_nets net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[dict exists $seen [$cell getName]] || [$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
    dict set seen [$cell getName] 1
    if {[regexp {^hold[0-9]+$} [lindex [split [$cell getName] /] end]]} {
      incr hold_buffers
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend input_nets [$input getNet]
      }
    }
  }
  if {$clock_pin eq "" || [llength $neighbours] == 0} {
    error "memory $name: no clock pin or no register on its paths"
  }
  set near {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach neighbour $neighbours {
      set sum [expr {$sum + [clock_arrival $neighbour $corner]}]
    }
    lappend near [expr {$sum / [llength $neighbours]}]
  }
  set line [format "%-48s %9.1f %9.1f %9.1f %9.1f %6d %9.1f %9.1f %9.1f" [string map {\\ {}} $name] \
    [clock_arrival $clock_pin slow] [lindex $near 0] [clock_arrival $clock_pin fast] [lindex $near 1] $hold_buffers \
    $in_setup $out_setup $in_hold]
  puts $out $line
  puts $line
}
close $out
if {$memories != 17} {
  error "$memories memories found, 17 expected"
}
