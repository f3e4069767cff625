set platform $::env(FLOW_HOME)/platforms/asap7
set odb_file $::env(CENSUS_ODB)
set out_file $::env(CENSUS_OUT)
set spef_file [expr {[info exists ::env(CENSUS_SPEF)] ? $::env(CENSUS_SPEF) : ""}]
set power_file [expr {[info exists ::env(CENSUS_POWER)] ? $::env(CENSUS_POWER) : ""}]
foreach file [list $odb_file $spef_file $power_file] {
  if {$file ne "" && ![file readable $file]} {
    error "census: cannot read $file"
  }
}

# corners
# The power engine gives wrong figures once a second corner has been used in a session, so the main session loads
# TT alone, and SS leakage comes from a second session of this script, started here and read at the end.
set corner [expr {[info exists ::env(CENSUS_CORNER)] ? $::env(CENSUS_CORNER) : "tt"}]
set tag [dict get {ss SS tt TT} $corner]
if {$corner eq "tt"} {
  set ::env(CENSUS_CORNER) ss
  set ss_leakage_file $out_file.ss_leakage
  file delete $ss_leakage_file
  set ss_session [open "|openroad -no_init -no_splash -exit -threads 2 [info script] 2>@1" r]
  unset ::env(CENSUS_CORNER)
}
set libraries [lsort [glob -nocomplain -directory $platform/lib/NLDM \
  asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2{11120,20122,20123}*]]
if {[llength $libraries] != 15} {
  error "census: [llength $libraries] cell libraries found for $tag, 15 expected"
}
foreach library $libraries {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} else {
  source $platform/setRC.tcl
  source flow/wire_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# leakage of one corner alone
if {$corner ne "tt"} {
  set_power_activity -global -activity 0.1
  set stream [open $out_file.${corner}_leakage.new w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    puts $stream "[$inst getName]\t[lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 2]"
  }
  close $stream
  file rename -force $out_file.${corner}_leakage.new $out_file.${corner}_leakage
  exit
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_flop {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# clock network
# The tree is walked from each clock port. Every clock buffer, inverter and gate on the way is kept with its
# output net, and each register's and memory's clock leaf is the last buffer net above it (a clock gate sits at
# its leaf and does not start a new one, while a delay buffer below a gate does).
set clock_role {}
set leaf_of {}
set clock_sinks 0
proc walk_clock {net leaf} {
  global clock_role leaf_of clock_sinks
  set has_sink 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict set leaf_of [plain [$inst getName]] $leaf
      incr clock_sinks
      set has_sink 1
    } elseif {[string match ICG* $master_name] && $pin_name eq "CLK"} {
      dict set clock_role [plain [$inst getName]] gate
      set has_sink 1
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        walk_clock $output $leaf
      }
    } elseif {[is_flop $master_name] && $pin_name eq "CLK"} {
      dict set leaf_of [plain [$inst getName]] $leaf
      incr clock_sinks
      set has_sink 1
    } elseif {[is_buffer $master_name]} {
      set output ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set output [$out getNet]
        }
      }
      if {$output eq ""} {
        dict set clock_role [plain [$inst getName]] load
      } else {
        if {[walk_clock $output [$output getName]]} {
          dict set clock_role [plain [$inst getName]] leaf
        } else {
          dict set clock_role [plain [$inst getName]] branch
        }
      }
    } else {
      error "census: clock net [$net getName] reaches [$inst getName]/$pin_name ($master_name)"
    }
  }
  return $has_sink
}
foreach clock {core_clk apb_pclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "census: no clock port $clock"
  }
  walk_clock [$bterm getNet] [[$bterm getNet] getName]
}

# roles
# Buffers that repair_timing added for hold are named hold*, those of the ports input* and output*, and the scan
# enable tree's scan_enable_*.
set role_of {}
set flavour_count [dict create L 0 R 0 SL 0]
set fillers 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    dict set role_of $name memory
    continue
  }
  if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    incr fillers
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    error "census: cell $name ($master_name) has no threshold flavour"
  }
  dict incr flavour_count $flavour
  if {[dict exists $clock_role $name]} {
    set role "clock [dict get $clock_role $name]"
  } elseif {[string match TAPCELL* $master_name]} {
    set role tap
  } elseif {[string match TIE* $master_name]} {
    set role tie
  } elseif {[is_flop $master_name]} {
    set role flop
  } elseif {[regexp {^hold[0-9]+$} [lindex [split $name /] end]]} {
    set role hold
  } elseif {[string match spare_* $name]} {
    set role spare
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set role port_buffer
  } elseif {[string match scan_enable_* $name]} {
    set role scan_enable
  } elseif {[is_buffer $master_name]} {
    set role buffer
  } else {
    set role logic
  }
  dict set role_of $name $role
}

# hold buffers by what they feed
# Each chain of hold buffers is followed to the pins that it ends on. A chain that ends on a flop's data pin is
# placed by the worst hold path into that pin: from a register on the same clock leaf, on another leaf, from a
# memory or from an input port.
proc chain_ends {inst} {
  global role_of
  set ends {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set sink_name [plain [$sink getName]]
      if {[dict exists $role_of $sink_name] && [dict get $role_of $sink_name] eq "hold"} {
        lappend ends {*}[chain_ends $sink]
      } elseif {[dict exists $role_of $sink_name] && [dict get $role_of $sink_name] eq "port_buffer"} {
        lappend ends {*}[chain_ends $sink]
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

# The worst hold path through the pin that a chain ends on decides its class: by the path's endpoint (a scan
# input, a memory, an output port or a flop's data pin) and, for a flop's data, by where the path starts.
proc path_class {path} {
  global role_of leaf_of
  if {$path eq ""} {
    return "untimed"
  }
  set end [$path pin]
  if {[sta::Pin_is_top_level_port $end]} {
    return "output ports"
  }
  set end_inst [plain [get_full_name [$end instance]]]
  set end_pin [get_property $end lib_pin_name]
  if {[dict get $role_of $end_inst] eq "memory"} {
    return "memory inputs"
  }
  if {$end_pin eq "SI"} {
    return "scan inputs only"
  }
  set start [lindex [[$path path] pins] 0]
  if {[sta::Pin_is_top_level_port $start]} {
    return "flop data from input ports"
  }
  set start_inst [plain [get_full_name [$start instance]]]
  if {[dict get $role_of $start_inst] eq "memory"} {
    return "flop data from memories"
  }
  if {[dict exists $leaf_of $start_inst] && [dict exists $leaf_of $end_inst] && \
    [dict get $leaf_of $start_inst] eq [dict get $leaf_of $end_inst]} {
    return "flop data inside one leaf"
  }
  return "flop data across leaves"
}

set hold_class {}
set pin_class {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $role_of $name] || [dict get $role_of $name] ne "hold"} continue
  set classes {}
  foreach end [chain_ends $inst] {
    lassign $end kind object
    if {$kind eq "port"} {
      lappend classes "output ports"
      continue
    }
    set sink [$object getInst]
    set pin_full "[$sink getName]/[[$object getMTerm] getName]"
    if {![dict exists $pin_class $pin_full]} {
      set pins [get_pins $pin_full]
      if {[[$sink getMaster] isBlock] || [is_flop [[$sink getMaster] getName]]} {
        set paths [find_timing_paths -to $pins -path_delay min -group_path_count 1]
      } else {
        set paths [find_timing_paths -through $pins -path_delay min -group_path_count 1]
      }
      dict set pin_class $pin_full [path_class [lindex $paths 0]]
    }
    lappend classes [dict get $pin_class $pin_full]
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    error "census: hold buffer $name drives nothing"
  }
  if {[llength $classes] > 1} {
    set class "several kinds"
  } else {
    set class [lindex $classes 0]
  }
  dict set hold_class $name $class
}

# power at the workload
# The table is one row an instance (name, cell, internal, switching, leakage and total power in watts), as the
# sign-off's power check writes it. Every standard cell and memory of the database must have a row.
set workload {}
if {$power_file ne ""} {
  set stream [open $power_file]
  set header [gets $stream]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "census: $power_file has an unknown header"
  }
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "census: $power_file line $line_number cannot be read"
    }
    dict set workload [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  if {[dict size $workload] == 0} {
    error "census: $power_file has no rows"
  }
}

# table rows
set row_names {
  logic "logic"
  buffer "repair buffers"
  port_buffer "port buffers"
  scan_enable "scan enable tree"
  spare "spare cells"
  flop "flops"
  "clock branch" "clock trunk and branches"
  "clock leaf" "clock leaf buffers"
  "clock gate" "clock gates"
  "clock load" "clock dummy loads"
  tap "taps"
  tie "ties"
  hold "hold buffers"
}
# leakage
# The SS session's table must have a row for every instance of this one.
set_power_activity -global -activity 0.1
set leakage {}
set sum 0.0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $role_of $name]} continue
  set value [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 2]
  dict set leakage tt $name $value
  set sum [expr {$sum + $value}]
}
if {$sum <= 0.0} {
  error "census: no leakage found at TT"
}
if {[catch {close $ss_session} message]} {
  error "census: SS leakage session failed: [string range $message end-2000 end]"
}
set stream [open $ss_leakage_file]
set sum 0.0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
    error "census: $ss_leakage_file cannot be read: $line"
  }
  dict set leakage ss [plain [lindex $fields 0]] [lindex $fields 1]
  set sum [expr {$sum + [lindex $fields 1]}]
}
close $stream
if {$sum <= 0.0} {
  error "census: no leakage found at SS"
}
foreach name [dict keys $role_of] {
  if {![dict exists $leakage ss $name]} {
    error "census: no SS leakage for $name"
  }
}

set stats {}
set workload_missing 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $role_of $name]} continue
  set role [dict get $role_of $name]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set leakage_ss [dict get $leakage ss $name]
  set leakage_tt [dict get $leakage tt $name]
  set power 0.0
  if {$power_file ne ""} {
    set key $name
    if {[dict exists $workload $key]} {
      set power [dict get $workload $key]
    } else {
      incr workload_missing
    }
  }
  set keys [list $role]
  if {$role eq "hold"} {
    lappend keys "hold: [dict get $hold_class $name]"
  }
  foreach key $keys {
    if {![dict exists $stats $key]} {
      dict set stats $key [list 0 0.0 0.0 0.0 0.0]
    }
    lassign [dict get $stats $key] count sum_area sum_ss sum_tt sum_power
    dict set stats $key [list [incr count] [expr {$sum_area + $area}] [expr {$sum_ss + $leakage_ss}] \
      [expr {$sum_tt + $leakage_tt}] [expr {$sum_power + $power}]]
  }
}
if {$workload_missing > 0} {
  error "census: $workload_missing instances of the database have no row in $power_file"
}
if {$power_file ne ""} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [plain [$inst getName]] 1
  }
  set strangers 0
  foreach name [dict keys $workload] {
    if {![dict exists $names $name]} {
      incr strangers
    }
  }
  if {$strangers > 0} {
    error "census: $strangers rows of $power_file name no instance of the database"
  }
}

# clock network power
# Every data pin is held still and only the clocks toggle, so that the flops' internal power is that of their
# clock pins. The wire's share of each clock net's switching power is its share of the net's capacitance.
set_power_activity -global -activity 0.0
set_power_activity -input -activity 0.0
set tt [sta::cmd_scene]
set clock_power [dict create branch 0.0 leaf 0.0 gate 0.0 load 0.0 flop_pins 0.0 wire 0.0]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $role_of $name]} continue
  set role [dict get $role_of $name]
  if {[string match "clock *" $role]} {
    set sta_inst [sta::find_instance [$inst getName]]
    lassign [sta::instance_power $sta_inst $tt] internal switching leakage total
    set wire_share 0.0
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set sta_net [sta::find_net [[$out getNet] getName]]
      set wire [$sta_net wire_capacitance $tt max]
      set pins [$sta_net pin_capacitance $tt max]
      if {$wire + $pins > 0} {
        set wire_share [expr {$wire / ($wire + $pins)}]
      }
    }
    set kind [lindex $role 1]
    dict set clock_power $kind [expr {[dict get $clock_power $kind] + $internal + $leakage + \
      $switching * (1.0 - $wire_share)}]
    dict set clock_power wire [expr {[dict get $clock_power wire] + $switching * $wire_share}]
  } elseif {$role eq "flop"} {
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $tt] internal switching leakage total
    dict set clock_power flop_pins [expr {[dict get $clock_power flop_pins] + $internal}]
  }
}

# report
set out [open $out_file w]
proc emit {out line} {
  puts $out $line
  puts $line
}
emit $out "Census of [file tail $odb_file] ($parasitics[expr {$power_file ne "" ? ", workload power from [file tail $power_file]" : ""}])"
emit $out ""
set rule "================================ ======== ========== ============ ============ ============"
emit $out $rule
emit $out [format "%-32s %8s %10s %12s %12s %12s" role cells "area um2" "leak SS uW" "leak TT uW" "work mW"]
emit $out $rule
set totals [list 0 0.0 0.0 0.0 0.0]
foreach {key label} $row_names {
  if {![dict exists $stats $key]} {
    set values [list 0 0.0 0.0 0.0 0.0]
  } else {
    set values [dict get $stats $key]
  }
  lassign $values count area ss_w tt_w power_w
  emit $out [format "%-32s %8d %10.1f %12.1f %12.2f %12s" $label $count $area [expr {$ss_w * 1e6}] \
    [expr {$tt_w * 1e6}] [expr {$power_file ne "" ? [format %.3f [expr {$power_w * 1e3}]] : "--"}]]
  set totals [lmap total $totals value $values {expr {$total + $value}}]
  if {$key eq "hold"} {
    foreach class {"scan inputs only" "memory inputs" "flop data inside one leaf" "flop data across leaves" \
      "flop data from memories" "flop data from input ports" "output ports" "untimed" "several kinds"} {
      set subkey "hold: $class"
      if {![dict exists $stats $subkey]} continue
      lassign [dict get $stats $subkey] count area ss_w tt_w power_w
      emit $out [format "%-32s %8d %10.1f %12.1f %12.2f %12s" "  $class" $count $area [expr {$ss_w * 1e6}] \
        [expr {$tt_w * 1e6}] [expr {$power_file ne "" ? [format %.3f [expr {$power_w * 1e3}]] : "--"}]]
    }
  }
}
lassign $totals count area ss_w tt_w power_w
emit $out $rule
emit $out [format "%-32s %8d %10.1f %12.1f %12.2f %12s" "standard cells" $count $area [expr {$ss_w * 1e6}] \
  [expr {$tt_w * 1e6}] [expr {$power_file ne "" ? [format %.3f [expr {$power_w * 1e3}]] : "--"}]]
lassign [dict get $stats tap] tap_count tap_area
emit $out [format "%-32s %8d %10.1f" "standard cells without taps" [expr {$count - $tap_count}] \
  [expr {$area - $tap_area}]]
if {[dict exists $stats memory]} {
  lassign [dict get $stats memory] mcount marea mss mtt mpower
  emit $out [format "%-32s %8d %10.1f %12.1f %12.2f %12s" "memories" $mcount $marea [expr {$mss * 1e6}] \
    [expr {$mtt * 1e6}] [expr {$power_file ne "" ? [format %.3f [expr {$mpower * 1e3}]] : "--"}]]
}
emit $out $rule
emit $out ""
set cells [expr {[dict get $flavour_count L] + [dict get $flavour_count R] + [dict get $flavour_count SL]}]
emit $out [format "flavours: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%); fillers %d; clock sinks %d" \
  [dict get $flavour_count L] [dict get $flavour_count R] [dict get $flavour_count SL] $cells \
  [expr {100.0 * [dict get $flavour_count SL] / $cells}] $fillers $clock_sinks]
emit $out ""
emit $out "clock network at TT, clocks only (mW): trunk and branches [format %.3f [expr {[dict get $clock_power branch] * 1e3}]],\
leaf buffers [format %.3f [expr {[dict get $clock_power leaf] * 1e3}]],\
clock gates [format %.3f [expr {[dict get $clock_power gate] * 1e3}]],\
dummy loads [format %.3f [expr {[dict get $clock_power load] * 1e3}]],\
flop clock pins [format %.3f [expr {[dict get $clock_power flop_pins] * 1e3}]],\
wire [format %.3f [expr {[dict get $clock_power wire] * 1e3}]]"

# clock cells by role and master, with their mean fanout
set clock_masters {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $clock_role $name]} continue
  set fanout 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
    }
  }
  set key "[dict get $clock_role $name] [[$inst getMaster] getName]"
  dict lappend clock_masters $key $fanout
}
emit $out ""
foreach key [lsort [dict keys $clock_masters]] {
  set fanouts [dict get $clock_masters $key]
  emit $out [format "clock %-36s %5d cells, mean fanout %.1f" $key [llength $fanouts] \
    [expr {[tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}]]
}
close $out
