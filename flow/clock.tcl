# ----------------------------------------------------------------
# clock.tcl    Clock stage swaps on the trim database
# ----------------------------------------------------------------

# Second session of the clock stage. It reads 5_trim.odb with the
# extraction of clock_time.tcl, makes the swaps of 5_clock_swaps.txt and
# writes 5_clock.odb. A swap changes no wire, and this session extracts
# nothing, so the router's patches stay in the database.

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/5_trim.odb
source [file join [file dirname [info script]] setup.tcl]

foreach corner $corners {
  read_spef -corner $corner $pnr_dir/5_clock.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc slacks {} {
  set found {}
  foreach corner $::corners {
    foreach side {max min} {
      dict set found $corner $side [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
    }
  }
  return $found
}

proc slack_text {found} {
  set words {}
  dict for {corner sides} $found {
    lappend words [format "%s setup %.1f hold %.1f" $corner [dict get $sides max] [dict get $sides min]]
  }
  return [join $words "; "]
}

# ----------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------

set before [slacks]
set db [ord::get_db]
set block [ord::get_db_block]
set swaps_file [open $pnr_dir/5_clock_swaps.txt r]
set count 0
foreach line [split [read $swaps_file] \n] {
  if {[string trim $line] eq ""} continue
  # Database names escape brackets with a backslash, which a Tcl list
  # would take away, so the fields are split as words.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    error "clock: cannot read the line '$line' of 5_clock_swaps.txt"
  }
  lassign $fields name master_name
  set instance [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$instance eq "NULL" || $master eq "NULL"} {
    error "clock: $name or $master_name is not in the database"
  }
  set old [$instance getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "clock: $master_name does not share the footprint of [$old getName]"
  }
  if {![$instance swapMaster $master]} {
    error "clock: $name could not take $master_name"
  }
  incr count
}
close $swaps_file
set after [slacks]

set report [open $report_dir/5_clock.rpt a]
puts $report "flow SDC, before the swaps: [slack_text $before]"
puts $report "flow SDC, after $count swaps: [slack_text $after]"
close $report

# A met slack that the swaps took under zero stops the stage.
set broken {}
dict for {corner sides} $after {
  dict for {side slack} $sides {
    if {$slack < 0 && $slack < [dict get $before $corner $side] - 0.05} {
      lappend broken "$corner [dict get {max setup min hold} $side] [format %.1f $slack] ps"
    }
  }
}
if {[llength $broken]} {
  error "clock: under the flow SDC the swaps broke [join $broken {, }] (reports/5_clock.rpt)"
}

write_db $pnr_dir/5_clock.odb
