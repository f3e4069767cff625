# usage: INSERTION_ODB=db [INSERTION_SPEF=spef] [INSERTION_LIMIT=ps] openroad -exit scripts/insertion_delay.tcl
source flow/corners.tcl
read_db $::env(INSERTION_ODB)
set ::clock_tree_built 1
read_sdc constraints/lahore_iommu.func.sdc
source $platform/setRC.tcl
if {[info exists ::env(INSERTION_SPEF)] && $::env(INSERTION_SPEF) ne ""} {
  read_spef -corner slow $::env(INSERTION_SPEF)
  read_spef -corner fast $::env(INSERTION_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]

# The latency row of the report gives the earliest and latest arrival of the rising edge over every clock pin,
# memories included.
set failed 0
foreach clock {core_clk apb_pclk} {
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_clock_latency -clocks $clock -scenes $corner -digits 1
    set report [utl::teeStringEnd]

    # every register and memory samples on the rising edge, so the falling edge's rows are left out
    set fall [string first "fall -> fall" $report]
    if {$fall < 0} {
      error "no falling edge section for $clock at $corner"
    }
    set report [string range $report 0 $fall]
    set rows [regexp -all -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $report]
    if {[llength $rows] == 0} {
      error "no latency row for $clock at $corner"
    }
    set earliest 1e9
    set latest -1e9
    foreach {line min max} $rows {
      set earliest [expr {min($earliest, $min)}]
      set latest [expr {max($latest, $max)}]
    }
    set verdict pass
    if {$clock eq "core_clk" && $latest > $limit} {
      set verdict FAIL
      set failed 1
    }
    puts [format "insertion %-8s %-4s earliest %6.1f ps latest %6.1f ps skew %6.1f ps %s" \
      $clock $corner $earliest $latest [expr {$latest - $earliest}] $verdict]
    foreach {line time pin} [regexp -all -inline -line {^\s*(-?[\d.]+)\s+network latency (\S+)$} $report] {
      puts "  $time $pin"
    }
  }
}
if {$failed} {
  error "core_clk insertion delay above $limit ps"
}
puts "insertion delay within $limit ps at every corner"
