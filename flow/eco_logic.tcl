# Netlist comparison of the ECO stage (sourced by flow/eco.tcl)
#
# Three netlists take part: the base synthesized netlist and the patched synthesized netlist, both read from BLIF
# that flow/eco_blif.tcl writes with their hierarchy, and the base final database, read through odb. Each is
# simulated with the same random values on its sources: ports, register states (registers matched by name, the
# suffix that synthesis gives a flop's name left out), memory outputs and constants. Functional mode holds
# scan_en and test_mode at 0. Values are 64-bit words, one pattern a bit, over several rounds.
#
# Names follow the database: the hierarchy is joined with '/', and '[', ']' and '/' inside a name are escaped.

namespace eval eco {
  # The rounds come in four quarters. The first draws every source bit alone. In the second, each bus (the bits of
  # one name) takes one of four words that the round shares among all buses (all zeros, all ones and two random
  # words), and each of its bits keeps that word's bit with a probability of 3/4 to 31/32. Equality compares between
  # buses (a tag against a request's frame) and against constants (an address decode) then hold in a fair share of
  # the patterns, where under independent bits they almost never do. In the third, bits are sparse (a one with a
  # probability of 1/4 to 1/32), and in the fourth dense (a zero as rarely), so that states with few set bits (no
  # valid entry, no request, a zero address) come up too; in both, half the buses are all zeros or all ones for the
  # whole round. On run r6's revision, 16 rounds of the first two kinds alone matched nets that differ in such
  # states, and the resulting database differed from the patched netlist in three registers.
  variable rounds 32
  # a net whose patterns hold fewer ones or zeros than this is not matched by its patterns alone
  variable least_count 16
}

# --- BLIF with hierarchy -------------------------------------------------------------------------------------------

# Returns a dict: model -> {inputs outputs subckts conns}; each subckt is {type name pins}, pins a list of pin net.
proc eco::read_blif {file} {
  set channel [open $file]
  set models {}
  set model ""
  set last ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      .model {
        set model [lindex $words 1]
        set inputs {}
        set outputs {}
        set subckts {}
        set conns {}
      }
      .inputs {
        lappend inputs {*}[lrange $words 1 end]
      }
      .outputs {
        lappend outputs {*}[lrange $words 1 end]
      }
      .subckt {
        set pins {}
        foreach pair [lrange $words 2 end] {
          set split [string first = $pair]
          lappend pins [string range $pair 0 [expr {$split - 1}]] [string range $pair [expr {$split + 1}] end]
        }
        lappend subckts [list [lindex $words 1] "" $pins]
        set last subckt
      }
      .cname {
        set index [expr {[llength $subckts] - 1}]
        lset subckts $index 1 [lindex $words 1]
      }
      .conn {
        lappend conns [lrange $words 1 2]
      }
      .names {
        # a plain buffer between two wires is a connection; anything else is not expected here
        if {[llength $words] != 3 || [gets $channel cover] < 0 || [string trim $cover] ne "1 1"} {
          error "eco: unexpected .names in $file: $line"
        }
        lappend conns [lrange $words 1 2]
      }
      .end {
        dict set models $model [list $inputs $outputs $subckts $conns]
        set model ""
      }
      default {
        error "eco: unexpected BLIF line in $file: $line"
      }
    }
  }
  close $channel
  return $models
}

proc eco::escape {name} {
  return [string map {[ \\[ ] \\] / \\/} $name]
}

# A register's name without the cell type that synthesis appends ($_DFFE_PP_ and the like).
proc eco::register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# union-find over net numbers
proc eco::find {tag id} {
  upvar #0 eco::parent_$tag parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}

proc eco::new_net {tag name} {
  upvar #0 eco::parent_$tag parent eco::count_$tag count eco::names_$tag names
  set id [incr count]
  set parent($id) $id
  set names($id) $name
  return $id
}

# Flattens the model top of models into the netlist tag: eco::cells_$tag is a list of {name type pins} with pins a
# list of pin net-number; eco::boundary_$tag lists {instance port net} for each input port of each module instance.
proc eco::flatten {tag models top} {
  variable count_$tag 0
  variable port_names_$tag {}
  variable cells_$tag {}
  variable boundary_$tag {}
  variable ports_$tag {}
  upvar #0 eco::parent_$tag parent eco::names_$tag names
  array unset parent
  array unset names
  lassign [dict get $models $top] inputs outputs
  set portmap {}
  foreach port [concat $inputs $outputs] {
    dict set portmap $port [new_net $tag $port]
  }
  set eco::ports_$tag [list $inputs $outputs $portmap]
  flatten_model $tag $models $top "" $portmap
  # each cell pin on its net's representative
  set cells {}
  foreach cell [set eco::cells_$tag] {
    lassign $cell name type pins
    set resolved {}
    foreach {pin id} $pins {
      lappend resolved $pin [find $tag $id]
    }
    lappend cells [list $name $type $resolved]
  }
  set eco::cells_$tag $cells
  set boundary {}
  foreach entry [set eco::boundary_$tag] {
    lassign $entry instance port id
    lappend boundary [list $instance $port [find $tag $id]]
  }
  set eco::boundary_$tag $boundary
  set resolved {}
  dict for {port id} $portmap {
    dict set resolved $port [find $tag $id]
  }
  set eco::ports_$tag [list $inputs $outputs $resolved]
}

proc eco::flatten_model {tag models model path portmap} {
  variable cells_$tag
  variable boundary_$tag
  lassign [dict get $models $model] inputs outputs subckts conns
  set local $portmap
  set prefix [expr {$path eq "" ? "" : "$path/"}]
  foreach constant {$false $true $undef} {
    if {![dict exists $local $constant]} {
      dict set local $constant [constant_net $tag $constant]
    }
  }
  foreach pair $conns {
    set ids {}
    foreach wire $pair {
      if {![dict exists $local $wire]} {
        dict set local $wire [new_net $tag $prefix[escape $wire]]
      }
      lappend ids [find $tag [dict get $local $wire]]
    }
    upvar #0 eco::parent_$tag parent
    set parent([lindex $ids 0]) [lindex $ids 1]
  }
  foreach subckt $subckts {
    lassign $subckt type name pins
    set ids {}
    foreach {pin wire} $pins {
      if {![dict exists $local $wire]} {
        dict set local $wire [new_net $tag $prefix[escape $wire]]
      }
      lappend ids $pin [dict get $local $wire]
    }
    set instance $prefix[escape $name]
    if {[dict exists $models $type]} {
      set child_inputs [lindex [dict get $models $type] 0]
      set child_map {}
      foreach {pin id} $ids {
        dict set child_map $pin $id
        dict set eco::port_names_$tag $instance/[escape $pin] 1
        if {$pin in $child_inputs} {
          lappend boundary_$tag [list $instance $pin $id]
        }
      }
      flatten_model $tag $models $type $instance $child_map
    } else {
      lappend cells_$tag [list $instance $type $ids]
    }
  }
}

proc eco::constant_net {tag constant} {
  variable constants_$tag
  if {![info exists constants_$tag] || ![dict exists [set constants_$tag] $constant]} {
    dict set constants_$tag $constant [new_net $tag $constant]
  }
  return [dict get [set constants_$tag] $constant]
}

# --- cell functions ------------------------------------------------------------------------------------------------

# Output pins of a master with their Liberty functions as Tcl expressions over %PIN% placeholders. Sequential cells
# and memories return no function; their outputs are sources.
proc eco::cell_functions {type} {
  variable functions
  if {[info exists functions($type)]} {
    return $functions($type)
  }
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} {
    error "eco: no master $type"
  }
  set result {}
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT {lappend outputs [$mterm getName]}
      default {error "eco: pin [$mterm getName] of $type is neither input nor output"}
    }
  }
  set cell [sta::find_liberty_cell $type]
  set expressions {}
  if {$cell ne "NULL" && $cell ne "" && ![$master isBlock]} {
    foreach pin $outputs {
      set port [$cell find_liberty_port $pin]
      set function [$port function]
      if {$function eq "" || [regexp {^I[A-Z]+$} $function]} {
        set expressions {}
        break
      }
      set expression [string map {! ~ * & + |} $function]
      regsub -all {\m1\M} $expression {(-1)} expression
      regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $expression {%\1%} expression
      dict set expressions $pin $expression
    }
  }
  set functions($type) [list $inputs $outputs $expressions]
  return $functions($type)
}

# --- netlist from the database ---------------------------------------------------------------------------------------

# The database's netlist in the same form as a flattened BLIF netlist, as the netlist tag F. Net numbers are the
# database's net ids; cells without signal pins (filler, taps) are left out.
proc eco::read_database {} {
  variable cells_F {}
  upvar #0 eco::names_F names
  array unset names
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend pins [[$iterm getMTerm] getName] [$net getId]
    }
    if {[llength $pins] == 0} continue
    lappend cells_F [list [$inst getName] [[$inst getMaster] getName] $pins]
  }
  foreach net [$block getNets] {
    set names([$net getId]) [$net getName]
  }
  set inputs {}
  set outputs {}
  set portmap {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getName]
    } else {
      lappend outputs [$bterm getName]
    }
    dict set portmap [$bterm getName] [$net getId]
  }
  variable ports_F [list $inputs $outputs $portmap]
}

# --- simulation ----------------------------------------------------------------------------------------------------

# Random 63-bit words for each source key, the same in every netlist of one run.
proc eco::source_word {key round} {
  variable words
  switch -glob -- $key {
    constant:0 - clock:* - undriven {return 0}
    constant:1 {return -1}
  }
  if {![info exists words($key)]} {
    variable rounds
    variable common
    variable bus_choice
    if {![info exists common]} {
      expr {srand(1)}
      set common {}
      for {set i 0} {$i < $rounds} {incr i} {
        lappend common [list 0 -1 [random_word] [random_word]]
      }
    }
    regsub {\\\[\d+\\\]$|\[\d+\]$} $key {} bus
    if {![info exists bus_choice($bus)]} {
      set choice {}
      for {set i 0} {$i < $rounds} {incr i} {
        lappend choice [expr {int(rand() * 4)}]
      }
      set bus_choice($bus) $choice
    }
    set list {}
    for {set i 0} {$i < $rounds} {incr i} {
      set word [random_word]
      set quarter [expr {4 * $i / $rounds}]
      if {$quarter == 1} {
        # a mask of density 1 - 2^-(2 + i mod 4)
        set mask [random_word]
        for {set j 0} {$j < 1 + $i % 4} {incr j} {
          set mask [expr {$mask | [random_word]}]
        }
        set shared [lindex $common $i [lindex $bus_choice($bus) $i]]
        set word [expr {($mask & $shared) | (~$mask & $word)}]
      } elseif {$quarter >= 2} {
        # sparse ones (third quarter) or sparse zeros (fourth), of density 2^-(2 + i mod 4); a bus whose choice is 0
        # or 1 is all zeros or all ones for the round
        for {set j 0} {$j < 1 + $i % 4} {incr j} {
          set word [expr {$word & [random_word]}]
        }
        if {$quarter == 3} {
          set word [expr {~$word}]
        }
        switch -- [lindex $bus_choice($bus) $i] {
          0 {set word 0}
          1 {set word -1}
        }
      }
      lappend list $word
    }
    set words($key) $list
  }
  return [lindex $words($key) $round]
}

proc eco::random_word {} {
  return [expr {(int(rand() * 2147483648) << 32) ^ int(rand() * 4294967296)}]
}

# Classifies the cells of netlist tag and writes its evaluation code. Sets, in namespace eco:
#   sources_$tag   list of {net key invert}: nets that a port, register, memory, clock gate or constant drives
#   registers_$tag dict register key -> cell index; gates_$tag and memories_$tag dict name -> cell index
#   driver_$tag    array net -> {cell index, pin}; loads_$tag array net -> list of {cell index, pin}
#   code_$tag      the evaluation of the combinational cells, in order
# overrides is a dict "cell-index/pin" -> value name: that input reads eco::override(value name) instead of its net.
proc eco::analyse {tag {overrides {}}} {
  upvar #0 eco::cells_$tag cells eco::driver_$tag driver eco::loads_$tag loads
  array unset driver
  array unset loads
  set db [ord::get_db]
  set sources {}
  set registers {}
  set gates {}
  set memories {}
  lassign [set eco::ports_$tag] inputs outputs portmap
  foreach port $inputs {
    set key port:$port
    if {$port in {scan_en test_mode}} {
      set key constant:0
    }
    lappend sources [list [dict get $portmap $port] $key 0]
  }
  set combinational {}
  set index 0
  foreach cell $cells {
    lassign $cell name type pins
    lassign [cell_functions $type] cell_inputs cell_outputs expressions
    foreach {pin id} $pins {
      if {$pin in $cell_outputs} {
        set driver($id) [list $index $pin]
      } else {
        lappend loads($id) [list $index $pin]
      }
    }
    if {[dict size $expressions] > 0} {
      lappend combinational $index
    } else {
      if {[[$db findMaster $type] isBlock]} {
        set kind memory
        dict set memories $name $index
      } elseif {[string match ICG* $type]} {
        set kind clock
        dict set gates $name $index
      } else {
        set kind reg
        set key [register_key $name]
        if {[dict exists $registers $key]} {
          error "eco: two registers of netlist $tag have the key $key"
        }
        dict set registers $key $index
      }
      foreach {pin id} $pins {
        if {$pin ni $cell_outputs} continue
        switch $kind {
          memory {lappend sources [list $id memory:$name/$pin 0]}
          clock {lappend sources [list $id clock:$name 0]}
          reg {lappend sources [list $id reg:$key [expr {$pin eq "QN"}]]}
        }
      }
    }
    incr index
  }
  if {$tag ne "F"} {
    variable constants_$tag
    foreach {constant id} [set constants_$tag] {
      lappend sources [list [find $tag $id] [expr {$constant eq {$true} ? "constant:1" : "constant:0"}] 0]
    }
  }
  # evaluation order: each cell after the cells that drive its inputs
  set pending {}
  set queue {}
  foreach cell_index $combinational {
    set count 0
    foreach {pin id} [lindex $cells $cell_index 2] {
      if {[info exists driver($id)] && [lindex $driver($id) 1] ne $pin} {
        set source [lindex $driver($id) 0]
        if {[dict exists $pending $source] || [lsearch -exact -sorted -integer $combinational $source] >= 0} {
          incr count
        }
      }
    }
    dict set pending $cell_index $count
    if {$count == 0} {
      lappend queue $cell_index
    }
  }
  set code {}
  set driven {}
  foreach source $sources {
    dict set driven [lindex $source 0] 1
  }
  set undriven {}
  set done 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell_index]
    incr done
    lassign [lindex $cells $cell_index] name type pins
    lassign [cell_functions $type] cell_inputs cell_outputs expressions
    set map {}
    foreach pin $cell_inputs {
      dict set map %$pin% 0
    }
    foreach {pin id} $pins {
      if {$pin in $cell_outputs} continue
      if {[dict exists $overrides $cell_index/$pin]} {
        dict set map %$pin% "\$::eco::override([dict get $overrides $cell_index/$pin])"
      } else {
        dict set map %$pin% "\$v($id)"
        if {![info exists driver($id)] && ![dict exists $driven $id]} {
          dict set undriven $id 1
        }
      }
    }
    foreach {pin id} $pins {
      if {$pin ni $cell_outputs} continue
      lappend code "set v($id) \[expr {[string map $map [dict get $expressions $pin]]}\]"
      foreach load [expr {[info exists loads($id)] ? $loads($id) : {}}] {
        set load_index [lindex $load 0]
        if {![dict exists $pending $load_index]} continue
        set count [expr {[dict get $pending $load_index] - 1}]
        dict set pending $load_index $count
        if {$count == 0} {
          lappend queue $load_index
        }
      }
    }
  }
  if {$done != [llength $combinational]} {
    error "eco: netlist $tag has a combinational loop ([expr {[llength $combinational] - $done}] cells left)"
  }
  foreach id [dict keys $undriven] {
    lappend sources [list $id undriven 0]
  }
  variable sources_$tag $sources
  variable registers_$tag $registers
  variable gates_$tag $gates
  variable memories_$tag $memories
  proc ::eco::evaluate_$tag {} "upvar #0 ::eco::v_$tag v\n[join $code \n]"
}

# Runs every round on netlist tag; eco::signature_$tag(net) is then the list of the net's words.
proc eco::simulate {tag {override_nets {}}} {
  variable rounds
  upvar #0 eco::v_$tag v eco::signature_$tag signature
  variable sources_$tag
  array unset signature
  for {set round 0} {$round < $rounds} {incr round} {
    array unset v
    foreach source [set sources_$tag] {
      lassign $source id key invert
      set word [source_word $key $round]
      set v($id) [expr {$invert ? ~$word : $word}]
    }
    # overridden inputs read the patched netlist's words
    foreach {name net} $override_nets {
      set ::eco::override($name) [lindex $::eco::signature_N($net) $round]
    }
    evaluate_$tag
    foreach id [array names v] {
      lappend signature($id) $v($id)
    }
  }
}

# Words of a net, with 0 for a net that nothing drives.
proc eco::words {tag id} {
  upvar #0 eco::signature_$tag signature
  if {[info exists signature($id)]} {
    return $signature($id)
  }
  variable rounds
  return [lrepeat $rounds 0]
}

proc eco::complement {words} {
  set result {}
  foreach word $words {
    lappend result [expr {~$word}]
  }
  return $result
}

# Number of ones in the 63 patterns of each word.
proc eco::ones {words} {
  set count 0
  foreach word $words {
    set word [expr {$word & 0x7FFFFFFFFFFFFFFF}]
    while {$word != 0} {
      set word [expr {$word & ($word - 1)}]
      incr count
    }
  }
  return $count
}

# The net on a pin of a cell, or "" if the pin is open.
proc eco::pin_net {tag cell_index pin} {
  upvar #0 eco::cells_$tag cells
  set pins [lindex $cells $cell_index 2]
  if {[dict exists $pins $pin]} {
    return [dict get $pins $pin]
  }
  return ""
}

# Clock gate enables on the clock path of a register, up to the clock port.
proc eco::enables {tag cell_index} {
  upvar #0 eco::cells_$tag cells eco::driver_$tag driver
  set enables {}
  set net [pin_net $tag $cell_index CLK]
  for {set depth 0} {$net ne "" && $depth < 64} {incr depth} {
    if {![info exists driver($net)]} break
    lassign $driver($net) source pin
    lassign [lindex $cells $source] name type
    if {[string match ICG* $type]} {
      lappend enables [pin_net $tag $source ENA]
      set net [pin_net $tag $source CLK]
    } elseif {[string match BUF* $type] || [string match INV* $type]} {
      set net [pin_net $tag $source A]
    } else {
      break
    }
  }
  return $enables
}

# Next state of a register: D where its clock gates are open, else its state.
proc eco::next_state {tag key} {
  upvar #0 eco::registers_$tag registers
  set cell_index [dict get $registers $key]
  set data [words $tag [pin_net $tag $cell_index D]]
  set enable [lrepeat [llength $data] -1]
  foreach net [enables $tag $cell_index] {
    set gate_words [words $tag $net]
    set combined {}
    foreach a $enable b $gate_words {
      lappend combined [expr {$a & $b}]
    }
    set enable $combined
  }
  set result {}
  set round 0
  foreach d $data e $enable {
    set state [source_word reg:$key $round]
    lappend result [expr {($e & $d) | (~$e & $state)}]
    incr round
  }
  return $result
}

# --- comparison ------------------------------------------------------------------------------------------------------

proc eco::cell_index_by_name {tag} {
  upvar #0 eco::cells_$tag cells
  set result {}
  set index 0
  foreach cell $cells {
    dict set result [lindex $cell 0] $index
    incr index
  }
  return $result
}

# Words of patched net id when the nets in changed (dict net -> words) carry other words: only the cells between
# them and id are evaluated again.
proc eco::evaluate_with {id changed {memo_name ""}} {
  upvar #0 eco::cells_N cells eco::driver_N driver eco::loads_N loads
  if {$memo_name eq ""} {
    set memo_name ::eco::memo_[incr ::eco::memo_serial]
    upvar #0 $memo_name memo
    set memo {}
    # the nets that the changed nets reach
    set reached {}
    set work [dict keys $changed]
    while {[llength $work] > 0} {
      set work [lassign $work net]
      if {[dict exists $reached $net] || ![info exists loads($net)]} continue
      dict set reached $net 1
      foreach load $loads($net) {
        lassign [lindex $cells [lindex $load 0]] name type pins
        lassign [cell_functions $type] cell_inputs cell_outputs expressions
        if {[dict size $expressions] == 0} continue
        foreach {pin out} $pins {
          if {$pin in $cell_outputs && ![dict exists $reached $out]} {
            lappend work $out
          }
        }
      }
    }
    set ::eco::reached $reached
    set result [evaluate_with $id $changed $memo_name]
    unset memo
    return $result
  }
  upvar #0 $memo_name memo
  if {[dict exists $changed $id]} {
    return [dict get $changed $id]
  }
  if {![dict exists $::eco::reached $id] || ![info exists driver($id)]} {
    return [words N $id]
  }
  if {[dict exists $memo $id]} {
    return [dict get $memo $id]
  }
  lassign $driver($id) cell_index out_pin
  lassign [lindex $cells $cell_index] name type pins
  lassign [cell_functions $type] cell_inputs cell_outputs expressions
  if {[dict size $expressions] == 0} {
    return [words N $id]
  }
  set inputs {}
  foreach {pin net} $pins {
    if {$pin ni $cell_outputs} {
      dict set inputs $pin [evaluate_with $net $changed $memo_name]
    }
  }
  set result {}
  variable rounds
  for {set round 0} {$round < $rounds} {incr round} {
    set map {}
    foreach pin $cell_inputs {
      dict set map %$pin% [expr {[dict exists $inputs $pin] ? [lindex [dict get $inputs $pin] $round] : 0}]
    }
    lappend result [expr [string map $map [dict get $expressions $out_pin]]]
  }
  dict set memo $id $result
  return $result
}

# Registers of the patched netlist without a register of the same key in the database take the database register
# whose next state they share, where synthesis of the base had merged equal registers: first by next state alone,
# then, for a register that reads its own state, by its next state with its state taken as that of a register of
# the same module. Only a register whose name is a net of the base synthesized netlist can have been merged there;
# any other is new in the patched RTL. (Random patterns alone do not tell a new register bus register from an old
# one that takes the same data bit, because their address decodes are rare.) A partner must also change state in
# enough patterns. Takes and returns the dict N key -> F key of the matched registers; the others are new.
proc eco::update_count {key next} {
  set count 0
  set round 0
  foreach word $next {
    incr count [ones [list [expr {$word ^ [source_word reg:$key $round]}]]]
    incr round
  }
  return $count
}

# Whether name is a net or a module port of the base synthesized netlist.
proc eco::base_name {name} {
  variable base_names
  if {![info exists base_names]} {
    set base_names $eco::port_names_B
    foreach {id net_name} [array get ::eco::names_B] {
      dict set base_names $net_name 1
    }
  }
  return [dict exists $base_names $name]
}

proc eco::match_registers {matched} {
  variable registers_N
  variable registers_F
  variable least_count
  upvar #0 eco::cells_N cells_N
  set partners {}
  dict for {key partner} $matched {
    dict set partners $partner 1
  }
  set unmatched {}
  dict for {key index} $registers_N {
    if {![dict exists $matched $key]} {
      lappend unmatched $key
    }
  }
  set by_state {}
  dict for {key index} $registers_F {
    set next [next_state F $key]
    if {[update_count $key $next] >= $least_count} {
      dict lappend by_state $next $key
    }
  }
  set found {}
  foreach key $unmatched {
    if {![base_name $key]} continue
    set next [next_state N $key]
    if {[dict exists $by_state $next]} {
      dict set found $key [lindex [dict get $by_state $next] 0]
      continue
    }
    set index [dict get $registers_N $key]
    set output [pin_net N $index QN]
    set data [pin_net N $index D]
    set module [string range $key 0 [string last / [string map {\\/ __} $key]]]
    set enable [lrepeat $eco::rounds -1]
    foreach net [enables N $index] {
      set enable [lmap a $enable b [words N $net] {expr {$a & $b}}]
    }
    dict for {other partner_key} $matched {
      if {[string first $module $other] != 0 || [string first / [string range [string map {\\/ __} $other] [string length $module] end]] >= 0} continue
      set own_state {}
      for {set round 0} {$round < $eco::rounds} {incr round} {
        lappend own_state [source_word reg:$partner_key $round]
      }
      set data_words [evaluate_with $data [dict create $output [complement $own_state]]]
      set next [lmap d $data_words e $enable s $own_state {expr {($e & $d) | (~$e & $s)}}]
      if {$next eq [next_state F $partner_key] && [update_count $partner_key $next] >= $least_count} {
        dict set found $key $partner_key
        break
      }
    }
  }
  dict for {key partner} $found {
    dict set matched $key $partner
    set ::eco::words(reg:$key) [set ::eco::words(reg:$partner)]
    puts "eco: register $key takes the state of $partner"
  }
  return $matched
}

# Nets of the patched netlist that the given registers reach through logic: no database net can carry them, and
# a register or output that reads one has changed, however rarely its patterns show it (a register bus read, whose
# address decode is rare). The reach stops at module inputs whose loads already read the patched net
# (eco::entered_instances); within such a module the patterns decide.
proc eco::taint {keys {result tainted}} {
  variable entered_instances
  variable registers_N
  upvar #0 eco::cells_N cells eco::loads_N loads
  set reached {}
  set work {}
  foreach key $keys {
    lappend work [pin_net N [dict get $registers_N $key] QN]
  }
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {$net eq "" || [dict exists $reached $net]} continue
    dict set reached $net 1
    if {![info exists loads($net)]} continue
    set stops {}
    if {[dict exists $entered_instances $net]} {
      set stops [dict keys [dict get $entered_instances $net]]
    }
    foreach load $loads($net) {
      lassign [lindex $cells [lindex $load 0]] name type pins
      set stopped 0
      foreach instance $stops {
        if {[string first $instance/ $name] == 0} {
          set stopped 1
        }
      }
      if {$stopped} continue
      lassign [cell_functions $type] cell_inputs cell_outputs expressions
      if {[dict size $expressions] == 0} continue
      foreach {pin out} $pins {
        if {$pin in $cell_outputs} {
          lappend work $out
        }
      }
    }
  }
  variable $result $reached
}

# Inputs of module instances whose net in the patched netlist differs from the net that feeds the same loads in the
# database, found through the base synthesized netlist, whose cell names the database keeps. Returns a dict
# "F cell index/pin" -> N net for each such load.
proc eco::boundary_changes {} {
  variable boundary_N
  variable boundary_B
  upvar #0 eco::cells_B cells_B eco::cells_F cells_F
  set base {}
  foreach entry $boundary_B {
    lassign $entry instance port id
    dict set base $instance/$port $id
  }
  set loads_B {}
  foreach cell $cells_B {
    lassign $cell name type pins
    lassign [cell_functions $type] cell_inputs
    foreach {pin id} $pins {
      if {$pin in $cell_inputs} {
        dict lappend loads_B $id [list $name $pin]
      }
    }
  }
  set index_F [cell_index_by_name F]
  set entries {}
  foreach entry $boundary_N {
    lassign $entry instance port id
    lappend entries [list [regexp -all {/} [string map {\\/ {}} $instance]] $instance $port $id]
  }
  set changes {}
  set entered {}
  set missing 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry depth instance port id
    if {![dict exists $base $instance/$port]} continue
    set base_id [dict get $base $instance/$port]
    if {![dict exists $loads_B $base_id]} continue
    set words_N [words N $id]
    foreach load [dict get $loads_B $base_id] {
      lassign $load name pin
      if {[string first $instance/ $name] != 0} continue
      if {![dict exists $index_F $name]} {
        incr missing
        continue
      }
      set cell_index [dict get $index_F $name]
      if {[dict exists $changes $cell_index/$pin]} continue
      set net [pin_net F $cell_index $pin]
      if {[dict exists $eco::undecided $id]} continue
      if {$net eq "" || [dict exists $eco::tainted $id] || [words F $net] ne $words_N} {
        dict set changes $cell_index/$pin $id
        dict set entered $id $instance 1
      }
    }
  }
  variable entered_instances $entered
  puts "eco: [dict size $changes] module input loads take a new net; $missing base cells not in the database"
  return $changes
}

# --- cut points, proved -----------------------------------------------------------------------------------------------

# A patched net is joined to a database net only where the two are proved equal (or complementary) over the sources
# that both netlists share: ports, registers matched by name, memory outputs and constants. Equal words on the
# random patterns only nominate a pair; each nominated pair is then proved with Yosys's SAT solver. A pair that fails,
# or whose proof does not finish, is refuted, and the patched net's cone is followed further down. On run r6's
# revision, pairs chosen by patterns alone left three registers that differed from the patched netlist in states
# that the patterns never reached.

# Ids of the database nets whose words equal those of patched net id (invert 1: their complement) and that the proof
# accepted.
proc eco::proven_candidates {id invert} {
  variable hash
  variable proven
  set words [words N $id]
  if {$invert} {
    set words [complement $words]
  }
  if {![dict exists $hash $words]} {
    return {}
  }
  set result {}
  foreach candidate [dict get $hash $words] {
    if {[dict exists $proven $id,$candidate,$invert]} {
      lappend result $candidate
    }
  }
  return $result
}

# The pairs still to prove below the roots: the walk stops at a patched net that has a proved partner or unproved
# candidates, and goes on through the cells of the patched netlist otherwise.
proc eco::plan_cuts {roots} {
  variable hash
  variable proven
  variable refuted
  variable rounds
  variable least_count
  upvar #0 eco::cells_N cells eco::driver_N driver
  set total [expr {63 * $rounds}]
  set visited {}
  set pairs {}
  set work $roots
  while {[llength $work] > 0} {
    set work [lassign $work id]
    if {$id eq "" || [dict exists $visited $id]} continue
    dict set visited $id 1
    set words [words N $id]
    set count [ones $words]
    if {$count >= $least_count && $count <= $total - $least_count && ![dict exists $eco::tainted $id]} {
      set open {}
      set accepted 0
      foreach invert {0 1} {
        set key [expr {$invert ? [complement $words] : $words}]
        if {![dict exists $hash $key]} continue
        foreach candidate [lrange [dict get $hash $key] 0 7] {
          if {[dict exists $proven $id,$candidate,$invert]} {
            set accepted 1
          } elseif {![dict exists $refuted $id,$candidate,$invert]} {
            lappend open [list $id $candidate $invert]
          }
        }
      }
      if {$accepted} continue
      if {[llength $open] > 0} {
        lappend pairs {*}$open
        continue
      }
    }
    if {![info exists driver($id)]} continue
    lassign $driver($id) cell_index pin
    lassign [lindex $cells $cell_index] name type cell_pins
    lassign [cell_functions $type] cell_inputs cell_outputs expressions
    if {[dict size $expressions] == 0} continue
    foreach {input input_id} $cell_pins {
      if {$input ni $cell_outputs} {
        lappend work $input_id
      }
    }
  }
  return $pairs
}

# Verilog of net id of netlist tag (N or F), as a wire expression; the cells of its cone go to eco::verilog_lines.
proc eco::emit {tag id} {
  variable emitted
  if {[info exists emitted($tag,$id)]} {
    return $emitted($tag,$id)
  }
  variable source_map_$tag
  upvar #0 eco::cells_$tag cells eco::driver_$tag driver eco::source_map_$tag sources
  variable verilog_lines
  variable verilog_inputs
  if {[info exists sources($id)]} {
    lassign $sources($id) key invert
    switch -glob -- $key {
      constant:0 - clock:* - undriven {set value 1'b0}
      constant:1 {set value 1'b1}
      default {
        if {![dict exists $verilog_inputs $key]} {
          dict set verilog_inputs $key s_[dict size $verilog_inputs]
        }
        set value [dict get $verilog_inputs $key]
      }
    }
    if {$invert} {
      set value "~$value"
    }
    set emitted($tag,$id) $value
    return $value
  }
  if {![info exists driver($id)]} {
    set emitted($tag,$id) 1'b0
    return 1'b0
  }
  lassign $driver($id) cell_index out_pin
  lassign [lindex $cells $cell_index] name type pins
  lassign [cell_functions $type] cell_inputs cell_outputs expressions
  if {[dict size $expressions] == 0} {
    error "eco: net $id of netlist $tag is driven by $name, which is neither a source nor logic"
  }
  variable current_overrides
  variable current_override_nets
  set map {}
  foreach pin $cell_inputs {
    dict set map %$pin% 1'b0
  }
  foreach {pin net} $pins {
    if {$pin in $cell_outputs} continue
    if {$tag eq "F" && [dict exists $current_overrides $cell_index/$pin]} {
      set name_o [dict get $current_overrides $cell_index/$pin]
      dict set map %$pin% [emit N [dict get $current_override_nets $name_o]]
    } else {
      dict set map %$pin% [emit $tag $net]
    }
  }
  set wire [string tolower $tag]_$id
  lappend verilog_lines "  wire $wire = [string map $map [dict get $expressions $out_pin]];"
  set emitted($tag,$id) $wire
  return $wire
}

# Proves each pair {patched_id database_id invert} with Yosys's SAT solver, in one miter: each round shows the pairs
# that its model tells apart, which are refuted and left out of the next round, until a round finds no model. A
# round that does not finish refutes every pair left.
proc eco::prove_pairs {pairs folder} {
  variable proven
  variable refuted
  variable emitted
  variable verilog_lines {}
  variable verilog_inputs {}
  array unset emitted
  foreach tag {N F} {
    upvar #0 eco::source_map_$tag map
    array unset map
    foreach source [set eco::sources_$tag] {
      lassign $source id key invert
      set map($id) [list $key $invert]
    }
  }
  set outputs {}
  foreach pair $pairs {
    lassign $pair id candidate invert
    set left [emit N $id]
    set right [emit F $candidate]
    lappend outputs "([expr {$invert ? "~" : ""}]$left ^ $right)"
  }
  set count [llength $pairs]
  set file [open $folder/eco_cuts.v w]
  puts $file "// cut-point miter of the ECO stage, written by flow/eco_logic.tcl"
  puts $file "module eco_cuts ("
  foreach {key name} $verilog_inputs {
    puts $file "  input $name,"
  }
  puts $file "  input \[$count-1:0\] excluded,"
  puts $file "  output \[$count-1:0\] differs,"
  puts $file "  output any"
  puts $file ");"
  puts $file [join $verilog_lines \n]
  set index 0
  foreach output $outputs {
    puts $file "  assign differs\[$index\] = $output;"
    incr index
  }
  puts $file "  assign any = |(differs & ~excluded);"
  puts $file "endmodule"
  close $file
  set excluded [lrepeat $count 0]
  for {set round 0} {1} {incr round} {
    set mask [join [lreverse $excluded] ""]
    set script [open $folder/eco_cuts.ys w]
    puts $script "read_verilog $folder/eco_cuts.v"
    puts $script "hierarchy -top eco_cuts"
    puts $script "sat -timeout 300 -set excluded $count'b$mask -prove any 0 -show differs"
    close $script
    set status [catch {exec yosys -q -l $folder/eco_cuts.log -s $folder/eco_cuts.ys} message]
    set file [open $folder/eco_cuts.log]
    set log [read $file]
    close $file
    if {[string match "*SUCCESS!*" $log] && ![string match "*FAIL!*" $log]} {
      break
    }
    if {![regexp {\\differs\s+\S+\s+\S+\s+([01]+)} $log -> bits] || [string length $bits] != $count} {
      # no model to read: the proof did not finish, and nothing left is accepted
      puts "eco: cut-point proof round $round did not finish; [llength [lsearch -all $excluded 0]] pairs left unproved"
      set excluded [lrepeat $count 1]
      break
    }
    set bits [string reverse $bits]
    set found 0
    for {set i 0} {$i < $count} {incr i} {
      if {[string index $bits $i] eq "1" && [lindex $excluded $i] == 0} {
        lset excluded $i 1
        incr found
      }
    }
    if {$found == 0} {
      error "eco: cut-point proof found a model that tells no pair apart"
    }
  }
  set accepted 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pairs $i] id candidate invert
    if {[lindex $excluded $i]} {
      dict set refuted $id,$candidate,$invert 1
    } else {
      dict set proven $id,$candidate,$invert 1
      incr accepted
    }
  }
  return $accepted
}

# Rounds of planning and proof, until no pair is left to prove below the roots.
proc eco::prove_cuts {roots folder} {
  variable proven {}
  variable refuted {}
  set start [clock seconds]
  for {set round 0} {1} {incr round} {
    if {$round == 20} {
      error "eco: cut-point proof did not settle in 20 rounds"
    }
    set pairs [plan_cuts $roots]
    if {[llength $pairs] == 0} break
    set accepted [prove_pairs $pairs $folder]
    puts "eco: cut-point round $round: $accepted of [llength $pairs] pairs proved"
  }
  puts "eco: cut points: [dict size $proven] pairs proved, [dict size $refuted] refuted ([expr {[clock seconds] - $start}] s)"
}

# --- the patch -------------------------------------------------------------------------------------------------------

proc eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the database, with the words of the patched simulation, by their words. Clock nets and nets whose words
# are too one-sided to tell nets apart are left out.
proc eco::build_hash {} {
  variable hash {}
  variable rounds
  variable least_count
  set block [ord::get_db_block]
  set total [expr {63 * $rounds}]
  upvar #0 eco::signature_F signature
  foreach id [array names signature] {
    if {$id < 0} continue
    set net [odb::dbNet_getNet $block $id]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set count [ones $signature($id)]
    if {$count < $least_count || $count > $total - $least_count} continue
    dict lappend hash $signature($id) $id
  }
}

# The database net among ids that costs least to join at x y: the distance from its driver, plus half the span of
# its pins, since a net that gains a pin is routed again whole.
proc eco::nearest_net {ids x y} {
  set block [ord::get_db_block]
  set best ""
  set best_cost {}
  foreach id $ids {
    set net [odb::dbNet_getNet $block $id]
    set driver [$net getFirstOutput]
    set cost 0
    if {$driver ne "NULL"} {
      lassign [centre [$driver getInst]] dx dy
      set cost [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      lappend xs $px
      lappend ys $py
    }
    if {[llength $xs] > 0} {
      set cost [expr {$cost + 0.5 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    }
    if {$best_cost eq {} || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return [behind_port_buffer $best]
}

# An input port's net feeds only its port buffer, which the flow puts between every input and the logic. A new cell
# that needs the port's value takes the buffer's output, which carries the same value, and never the port's net.
proc eco::behind_port_buffer {net} {
  set input 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set input 1
    }
  }
  if {!$input} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  error "eco: input port net [$net getName] has no port buffer to take its value from"
}

# A new cell of master type near x y: a spare cell of the same function within reach, or a new instance.
proc eco::new_cell {type x y} {
  variable spares
  variable created
  variable used_spares
  variable serial
  set block [ord::get_db_block]
  set function [lrange [cell_functions $type] 0 2]
  set best ""
  set best_distance [ord::microns_to_dbu 30]
  foreach {name master} $spares {
    if {[dict exists $used_spares $name]} continue
    if {[lrange [cell_functions $master] 0 2] ne $function} continue
    lassign [centre [$block findInst $name]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set inst [$block findInst $best]
    dict set used_spares $best $type
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    return $inst
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $type] eco_cell_[incr serial]]
  dict set created [$inst getName] [list $x $y]
  return $inst
}

proc eco::add_net {} {
  variable serial
  return [odb::dbNet_create [ord::get_db_block] eco_net_[incr serial]]
}

# The database net that carries patched net id, built from the patched netlist where no database net has its words.
proc eco::realize {id x y} {
  variable realized
  variable hash
  variable rounds
  variable least_count
  if {[dict exists $realized $id]} {
    return [dict get $realized $id]
  }
  upvar #0 eco::cells_N cells eco::driver_N driver
  set block [ord::get_db_block]
  set words [words N $id]
  set count [ones $words]
  set total [expr {63 * $rounds}]
  if {$count >= $least_count && $count <= $total - $least_count && ![dict exists $eco::tainted $id]} {
    set direct [proven_candidates $id 0]
    if {[llength $direct] > 0} {
      set net [nearest_net $direct $x $y]
      dict set realized $id $net
      return $net
    }
    set inverted_candidates [proven_candidates $id 1]
    if {[llength $inverted_candidates] > 0} {
      # one inverter for each database net that is needed inverted
      set source [nearest_net $inverted_candidates $x $y]
      variable inverted
      if {![dict exists $inverted [$source getName]]} {
        set inst [new_cell INVx1_ASAP7_75t_L $x $y]
        set net [add_net]
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $net
        dict set inverted [$source getName] $net
      }
      set net [dict get $inverted [$source getName]]
      dict set realized $id $net
      return $net
    }
  }
  if {![info exists driver($id)]} {
    foreach source $eco::sources_N {
      lassign $source source_id key
      if {$source_id == $id && $key in {constant:0 constant:1}} {
        set inst [new_cell [expr {$key eq "constant:1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] $x $y]
        set net [add_net]
        [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] connect $net
        dict set realized $id $net
        return $net
      }
    }
    error "eco: patched net $eco::names_N($id) has no driver and no database net with its patterns"
  }
  lassign $driver($id) cell_index pin
  lassign [lindex $cells $cell_index] name type pins
  lassign [cell_functions $type] cell_inputs cell_outputs expressions
  if {[dict size $expressions] == 0} {
    set key [register_key $name]
    if {[dict exists $eco::new_keys $key]} {
      set inst [realize_register $key]
      set net [[$inst findITerm $pin] getNet]
      dict set realized $id $net
      return $net
    }
    error "eco: patched net $eco::names_N($id), output of $name, has no database net with its patterns"
  }
  set inst [new_cell $type $x $y]
  variable copied
  dict set copied [$inst getName] $name
  set net [add_net]
  [$inst findITerm $pin] connect $net
  dict set realized $id $net
  foreach {input input_id} $pins {
    if {$input in $cell_outputs} continue
    [$inst findITerm $input] connect [realize $input_id $x $y]
  }
  return $net
}

# The clock port that a register of netlist tag hangs on.
proc eco::clock_root {tag cell_index} {
  upvar #0 eco::cells_$tag cells eco::driver_$tag driver
  set net [pin_net $tag $cell_index CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists driver($net)]} {
      lassign [set eco::ports_$tag] inputs outputs portmap
      dict for {port id} $portmap {
        if {$id == $net} {
          return $port
        }
      }
      return ""
    }
    lassign $driver($net) source
    lassign [lindex $cells $source] name type
    set net [pin_net $tag $source [expr {[string match ICG* $type] ? "CLK" : "A"}]]
  }
  return ""
}

# The ungated database register on clock root nearest to x y (spare flops left out).
proc eco::nearest_register {root x y} {
  variable registers_F
  upvar #0 eco::cells_F cells_F
  set block [ord::get_db_block]
  set best ""
  set best_distance {}
  dict for {key index} $registers_F {
    set name [lindex $cells_F $index 0]
    if {[string match spare_* $name] || ![string match SDF* [lindex $cells_F $index 1]]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [centre $inst] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best_distance ne {} && $distance >= $best_distance} continue
    if {[llength [enables F $index]] > 0 || [clock_root F $index] ne $root} continue
    set best $inst
    set best_distance $distance
  }
  return $best
}

# A new register of the patched netlist in the database. Its place is that of the database register whose name
# shares the longest start with its own (its counterpart in a sibling unit, such as another control bit or another
# synchronizer). A spare scan flop on the same clock within 100 um of that place is taken and renamed after the
# register; it already hangs on a clock leaf, so the clock tree gains no sink. Otherwise a new scan flop goes to that
# place, on that register's clock leaf. The flop's scan enable and scan chain are those of the scan flop nearest to
# it on the same clock.
proc eco::realize_register {key} {
  variable new_registers
  if {[dict exists $new_registers $key]} {
    return [lindex [dict get $new_registers $key] 0]
  }
  variable registers_N
  variable registers_F
  upvar #0 eco::cells_N cells_N eco::cells_F cells_F
  set block [ord::get_db_block]
  set cell_index [dict get $registers_N $key]
  lassign [lindex $cells_N $cell_index] name type pins
  if {[llength [enables N $cell_index]] > 0} {
    error "eco: new register $name is behind a clock gate, which this stage does not build"
  }
  set root [clock_root N $cell_index]
  set best ""
  set best_length -1
  dict for {other index} $registers_F {
    if {[string match spare_* $other]} continue
    set length 0
    set limit [expr {min([string length $other], [string length $key])}]
    while {$length < $limit && [string index $other $length] eq [string index $key $length]} {
      incr length
    }
    if {$length <= $best_length} continue
    if {[llength [enables F $index]] > 0 || [clock_root F $index] ne $root} continue
    set best $other
    set best_length $length
  }
  if {$best eq ""} {
    error "eco: no database register on $root for new register $name"
  }
  set sibling [$block findInst [lindex $cells_F [dict get $registers_F $best] 0]]
  lassign [centre $sibling] x y
  variable spares
  variable used_spares
  set spare ""
  set best_distance [ord::microns_to_dbu 100]
  foreach {spare_name master} $spares {
    if {[dict exists $used_spares $spare_name] || ![string match SDF* $master]} continue
    set spare_index [dict get $registers_F $spare_name]
    if {[clock_root F $spare_index] ne $root} continue
    lassign [centre [$block findInst $spare_name]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set spare $spare_name
      set best_distance $distance
    }
  }
  if {$spare ne ""} {
    set inst [$block findInst $spare]
    dict set used_spares $spare $type
    foreach pin {D SI SE} {
      [$inst findITerm $pin] disconnect
    }
    $inst rename $name
    lassign [centre $inst] x y
  } else {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $type -> size flavour]} {
      error "eco: new register $name is a $type, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    variable created
    dict set created $name [list $x $y]
    [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  }
  module_path $name
  set neighbour [nearest_register $root $x $y]
  if {$neighbour eq ""} {
    error "eco: no scan flop on $root near new register $name"
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set output [add_net]
  [$inst findITerm QN] connect $output
  dict set new_registers $key [list $inst [$neighbour getName] $spare]
  [$inst findITerm D] connect [realize [dict get $pins D] $x $y]
  return $inst
}

# The database keeps the module instances of the synthesized netlist (empty modules; every cell is in the top
# module, under its full name). OpenSTA finds a cell by a name with dividers, as in a SPEF name map, by walking those
# module instances: a new register under a module instance that the base does not have (the new synchronizer) is
# not found, and the SPEF reader drops its parasitics (warning STA-1650). So the module instances along a new
# register's name are created where missing, with an empty module named as the database names its own
# ("eco$<top>.<path>", where the synthesized netlist has "<type>$<top>.<path>").
proc eco::module_path {name} {
  set block [ord::get_db_block]
  set module [$block getTopModule]
  set path [$module getName]
  set parts [split $name /]
  foreach part [lrange $parts 0 end-1] {
    append path . $part
    set child [$module findModInst $part]
    if {$child eq "NULL" || $child eq ""} {
      set master [odb::dbModule_create $block "eco\$$path"]
      if {$master eq "NULL" || $master eq ""} {
        error "eco: module eco\$$path for new register $name could not be created"
      }
      set child [odb::dbModInst_create $module $master $part]
      puts "eco: module instance [$child getHierarchicalName] created for new register $name"
    }
    set module [$child getMaster]
  }
}

# Connects iterm to net, and keeps the net it leaves for the sweep.
proc eco::reconnect {iterm net} {
  variable left_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    dict set left_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

# Removes the cells that drive nothing any more, back from the nets that lost loads, and those nets.
proc eco::sweep {} {
  variable left_nets
  variable removed {}
  set block [ord::get_db_block]
  set work [dict keys $left_nets]
  while {[llength $work] > 0} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} continue
    foreach inst $drivers {
      set type [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} $type] || [string match spare_* [$inst getName]]} continue
      set busy 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
              set busy 1
            }
          }
        }
      }
      if {$busy} continue
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      dict set removed [$inst getName] $type
      odb::dbInst_destroy $inst
      lappend work {*}$inputs
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# The whole netlist change. Returns a dict of what was done.
proc eco::apply {base_blif patched_blif {eco_dir .}} {
  variable created {}
  variable used_spares {}
  variable realized {}
  variable new_registers {}
  variable left_nets {}
  variable serial 0
  variable copied {}
  variable inverted {}
  set block [ord::get_db_block]
  set start [clock seconds]
  flatten B [read_blif $base_blif] lahore_iommu
  flatten N [read_blif $patched_blif] lahore_iommu
  read_database
  puts "eco: netlists read: base [llength $eco::cells_B] cells, patched [llength $eco::cells_N], database [llength $eco::cells_F] ([expr {[clock seconds] - $start}] s)"
  analyse N
  analyse F
  simulate N
  simulate F
  puts "eco: simulated [expr {63 * $eco::rounds}] patterns ([expr {[clock seconds] - $start}] s)"

  # Registers are matched by name, then by next state. Module inputs whose net changed are found, their loads in
  # the database read the patched net in a second simulation of the database, and registers are matched again,
  # until nothing changes.
  variable registers_N
  variable registers_F
  set matched {}
  dict for {key index} $registers_N {
    if {[dict exists $registers_F $key]} {
      dict set matched $key $key
    }
  }
  set overrides {}
  set override_nets {}
  # Registers that the base may have merged stay undecided until they find a partner or a pass finds none; the
  # module inputs that they reach are left alone meanwhile.
  # Registers of the database that the patched netlist lacks and whose next state is a constant (a register that
  # the patched RTL replaced by its constant) hold that constant in the simulation.
  set constant_registers {}
  dict for {key index} $registers_F {
    if {[dict exists $registers_N $key] || [string match spare_* $key]} continue
    set next [next_state F $key]
    set count [ones $next]
    if {$count == 0 || $count == 63 * $eco::rounds} {
      set ::eco::words(reg:$key) [lrepeat $eco::rounds [expr {$count == 0 ? 0 : -1}]]
      lappend constant_registers $key
    }
  }
  if {[llength $constant_registers] > 0} {
    puts "eco: database registers held at their constant: $constant_registers"
    simulate F
  }
  set undecided_left 1
  variable entered_instances {}
  set previous_changes {}
  for {set pass 0} {1} {incr pass} {
    if {$pass == 8} {
      error "eco: register matching did not settle"
    }
    set unmatched [lmap key [dict keys $registers_N] {expr {[dict exists $matched $key] ? [continue] : $key}}]
    set new {}
    set undecided {}
    foreach key $unmatched {
      if {$undecided_left && [base_name $key]} {
        lappend undecided $key
      } else {
        lappend new $key
      }
    }
    taint $new
    taint $undecided undecided
    set changes [boundary_changes]
    set overrides {}
    set override_nets {}
    set number 0
    dict for {pin id} $changes {
      dict set overrides $pin o$number
      lappend override_nets o$number $id
      incr number
    }
    analyse F $overrides
    simulate F $override_nets
    set before [dict size $matched]
    set matched [match_registers $matched]
    if {[dict size $matched] == $before} {
      if {[llength $undecided] == 0 && $changes eq $previous_changes} break
      if {[llength $undecided] > 0} {
        set undecided_left 0
      }
    }
    set previous_changes $changes
    simulate N
  }
  set unmatched [lmap key [dict keys $registers_N] {expr {[dict exists $matched $key] ? [continue] : $key}}]
  variable new_keys {}
  foreach key $unmatched {
    dict set new_keys $key 1
  }
  set aliased 0
  dict for {key partner} $matched {
    if {$key ne $partner} {
      incr aliased
    }
  }
  puts "eco: registers: [dict size $matched] matched ($aliased by next state), [llength $unmatched] new: $unmatched"

  # registers, outputs and memory inputs whose function changed
  variable registers_N
  variable registers_F
  upvar #0 eco::cells_N cells_N eco::cells_F cells_F
  set changed {}
  dict for {key partner} $matched {
    set index [dict get $registers_N $key]
    set tainted [dict exists $eco::tainted [pin_net N $index D]]
    foreach net [enables N $index] {
      if {[dict exists $eco::tainted $net]} {
        set tainted 1
      }
    }
    if {!$tainted && [next_state N $key] eq [next_state F $partner]} continue
    set enable_N [lmap net [enables N [dict get $registers_N $key]] {words N $net}]
    set enable_F [lmap net [enables F [dict get $registers_F $partner]] {words F $net}]
    if {[lsort $enable_N] ne [lsort $enable_F]} {
      error "eco: register $key changes its clock gate enable, which this stage does not rebuild"
    }
    lappend changed [list register $key $partner]
  }
  lassign $eco::ports_N inputs_N outputs_N ports_N
  lassign $eco::ports_F inputs_F outputs_F ports_F
  foreach port $outputs_N {
    # the scan outputs are tied in the synthesized netlists and joined to the chains in the database
    if {[string match scan_out* $port]} continue
    set id [dict get $ports_N $port]
    if {[dict exists $eco::tainted $id] || [words N $id] ne [words F [dict get $ports_F $port]]} {
      lappend changed [list output $port]
    }
  }
  set index_F [cell_index_by_name F]
  dict for {name index} $eco::memories_N {
    lassign [lindex $cells_N $index] name type pins
    lassign [cell_functions $type] cell_inputs
    foreach {pin id} $pins {
      if {$pin ni $cell_inputs || $pin in {clk rclk wclk}} continue
      set net [pin_net F [dict get $index_F $name] $pin]
      if {[dict exists $eco::tainted $id] || [words N $id] ne [words F $net]} {
        lappend changed [list memory $name $pin]
      }
    }
  }
  puts "eco: changed: [llength $changed] registers, outputs or memory pins; [dict size $changes] module input loads"
  foreach entry $changed {
    puts "eco:   [join $entry { }]"
  }

  # the change in the database
  build_hash
  set roots {}
  foreach key $unmatched {
    lappend roots [pin_net N [dict get $registers_N $key] D]
  }
  foreach entry $changed {
    switch [lindex $entry 0] {
      register {lappend roots [pin_net N [dict get $registers_N [lindex $entry 1]] D]}
      output {lappend roots [dict get $ports_N [lindex $entry 1]]}
      memory {lappend roots [pin_net N [dict get $eco::memories_N [lindex $entry 1]] [lindex $entry 2]]}
    }
  }
  dict for {pin id} $changes {
    lappend roots $id
  }
  variable current_overrides $overrides
  variable current_override_nets $override_nets
  prove_cuts $roots $eco_dir
  variable spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
      lappend spares [$inst getName] [[$inst getMaster] getName]
    }
  }
  foreach key $unmatched {
    realize_register $key
  }
  foreach entry $changed {
    switch [lindex $entry 0] {
      register {
        lassign $entry kind key partner
        set inst [$block findInst [lindex $cells_F [dict get $registers_F $partner] 0]]
        lassign [centre $inst] x y
        set data [pin_net N [dict get $registers_N $key] D]
        reconnect [$inst findITerm D] [realize $data $x $y]
      }
      output {
        set port [lindex $entry 1]
        set bterm [$block findBTerm $port]
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          error "eco: output $port has no port buffer to take its new net"
        }
        set buffer [$driver getInst]
        lassign [centre $buffer] x y
        reconnect [$buffer findITerm A] [realize [dict get $ports_N $port] $x $y]
      }
      memory {
        lassign $entry kind name pin
        set inst [$block findInst $name]
        lassign [centre $inst] x y
        reconnect [$inst findITerm $pin] [realize [pin_net N [dict get $eco::memories_N $name] $pin] $x $y]
      }
    }
  }
  dict for {pin id} $changes {
    lassign [split $pin /] index pin_name
    set inst [$block findInst [lindex $cells_F $index 0]]
    lassign [centre $inst] x y
    reconnect [$inst findITerm $pin_name] [realize $id $x $y]
  }
  set removed [sweep]
  puts "eco: [dict size $created] cells created, [dict size $used_spares] spare cells used, [dict size $removed] cells removed ([expr {[clock seconds] - $start}] s)"
  return [dict create created $created spares $used_spares removed $removed new_registers $new_registers copied $copied \
    changed $changed boundary [dict size $changes]]
}
