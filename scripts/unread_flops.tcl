if {![info exists ::env(UNREAD_ODB)]} {
  puts "unread_flops: set UNREAD_ODB to the synthesized database"
  exit 1
}
set database $::env(UNREAD_ODB)
if {![file exists $database]} {
  puts "unread_flops: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "unread_flops: no block in $database"
  exit 1
}

# cell classes
# Clock gates pass their enable on like logic: a register that only enables a gate is read through the flops that
# the gate clocks.
set kinds [dict create]
set flops {}
set unknown [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $name {} function
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $function]} {
    set kind flop
    lappend flops $inst
  } elseif {[regexp {^(ICG|A2O1A1|AND|AO|BUF|CKINV|FA|HA|HB|INV|MAJ|NAND|NOR|O2A1O1|OA|OR|TIE|XNOR|XOR)} $function]} {
    set kind logic
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $function]} {
    continue
  } else {
    dict incr unknown $name
    continue
  }
  dict set kinds $inst $kind
}
if {[dict size $unknown] > 0} {
  foreach name [lsort [dict keys $unknown]] {
    puts "unread_flops: cannot classify cell $name ([dict get $unknown $name] instances)"
  }
  puts "unread_flops: FAIL"
  exit 1
}
if {[llength $flops] == 0} {
  puts "unread_flops: no flops in $database"
  exit 1
}

# observed nets
# Output ports and memory pins are observed. The walk goes backwards from them; a flop that it reaches is read,
# and its inputs are observed in turn, so a flop read only by itself or by unread flops stays unread.
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
dict for {inst kind} $kinds {
  if {$kind ne "macro"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

set read [dict create]
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $kinds $inst] || [dict get $kinds $inst] eq "macro"} {
        continue
      }
      if {[dict get $kinds $inst] eq "flop"} {
        dict set read $inst 1
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set queue $next
}

# verdict
set unread {}
foreach inst $flops {
  if {![dict exists $read $inst]} {
    lappend unread [$inst getName]
  }
}
puts "flops [llength $flops], read [dict size $read], unread [llength $unread]"
if {[llength $unread] > 0} {
  foreach name [lsort -dictionary $unread] {
    puts "unread $name"
  }
  puts "unread_flops: FAIL"
  exit 1
}
puts "unread_flops: PASS"
