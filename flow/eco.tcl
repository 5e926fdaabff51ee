# ----------------------------------------------------------------
# eco.tcl    Setup, hold and slew repair on the routed database
# ----------------------------------------------------------------

# The stage runs in rounds, each in OpenROAD sessions of its own:
#
#   eco_time.tcl    extracts the routed wires of 5_eco.odb, times them
#                   at both corners and writes the round's status;
#   eco_repair.tcl  reads 5_eco.odb and that extraction, repairs and
#                   takes the wires off the nets whose pins changed or
#                   moved;
#   eco_route.tcl   routes those nets again and writes 5_eco.odb.
#
# Extraction drops the router's patches (the metal added for minimum
# area and via enclosure) from the database in memory. A repair in the
# same session as an extraction therefore routes against wires without
# their patches, and the router's first pass then finds violations all
# over the block and reroutes it whole. Keeping extraction and routing
# in separate sessions keeps the unchanged wires and their patches.

set flow_dir   [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_settings.tcl

set pnr_dir    $::env(PNR_DIR)
set report_dir $pnr_dir/reports
set log_dir    $pnr_dir/logs
file mkdir $report_dir $log_dir

set openroad [info nameofexecutable]

proc session {script log} {
  global openroad flow_dir
  set start [clock seconds]
  if {[catch {exec $openroad -no_init -exit $flow_dir/$script > $log 2>@1} message]} {
    puts "eco: $script failed, see $log"
    puts $message
    exit 1
  }
  return [expr {[clock seconds] - $start}]
}

# The rst_fabric_n bound (1,176 ps from the port to the clk_core
# synchroniser) counts the port's AHB-Lite budget of 1,000 ps from the
# mean clk_fabric arrival at the registers, so every picosecond of the
# clk_fabric tree's insertion delay comes off the 176 ps left for the
# port, its input buffer, the wire and the flip-flop's setup. The tree
# builder's buffers are RVT. Before the first round every buffer of the
# clk_fabric tree therefore takes its SLVT flavour, which cuts the
# tree's delay by about a quarter: the flavours share footprint and pins, so no cell moves
# and no wire changes, and every fabric register moves by about the same
# time, so that the tree's skew and the port budgets, which count from
# the mean arrival, stay as they were. The swap runs on a database of
# its own, which is freed before the rounds start.
proc fabric_tree_to_slvt {odb_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set block [[$db getChip] getBlock]
  set nets [list [$block findNet clk_fabric]]
  set swapped {}
  set kept {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)\S*_ASAP7_75t_(R|L|SL)$} $master_name]} continue
      # The tree builder's dummy loads (clkload*) drive nothing and keep
      # the flavour that balanced their branch.
      set driven {}
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend driven [$out getNet]
        }
      }
      if {[llength $driven] == 0} continue
      lappend nets {*}$driven
      set slvt_name [regsub {_(R|L)$} $master_name _SL]
      if {$slvt_name eq $master_name} {
        lappend kept [$inst getName]
        continue
      }
      set slvt [$db findMaster $slvt_name]
      if {$slvt eq "NULL" || ![$inst swapMaster $slvt]} {
        error "eco: [$inst getName] could not take $slvt_name"
      }
      lappend swapped [$inst getName]
    }
  }
  if {[llength $swapped] + [llength $kept] == 0} {
    error "eco: no buffer found on the clk_fabric tree"
  }
  odb::write_db $db $odb_file
  odb::dbDatabase_destroy $db
  return [format "clk_fabric tree: %d buffers to SLVT, %d already SLVT" [llength $swapped] [llength $kept]]
}

# ECO_FIRST_ROUND, when above 0, continues the rounds on the 5_eco.odb
# that the build folder holds, whose earlier rounds are already in the
# rounds report; a run record says when a database was made so.
set first_round [expr {[info exists ::env(ECO_FIRST_ROUND)] ? $::env(ECO_FIRST_ROUND) : 0}]
if {$first_round == 0} {
  file copy -force $pnr_dir/4_route.odb $pnr_dir/5_eco.odb
  set rounds_log [open $report_dir/5_eco_rounds.rpt w]
  puts $rounds_log "Routed ECO rounds of iguana_sre, written by flow/eco.tcl"
  puts $rounds_log [fabric_tree_to_slvt $pnr_dir/5_eco.odb]
} else {
  if {![file exists $pnr_dir/5_eco.odb]} {
    error "eco: ECO_FIRST_ROUND is $first_round but $pnr_dir/5_eco.odb is missing"
  }
  set rounds_log [open $report_dir/5_eco_rounds.rpt a]
  puts $rounds_log "continued at round $first_round on the 5_eco.odb of the build folder"
}
puts $rounds_log [format "margins: setup %s ps, hold %s ps, slew %s%%, capacitance %s%%; at most %d rounds; repairs by round: %s" \
                    $eco_setup_margin $eco_hold_margin $eco_slew_margin $eco_cap_margin $eco_rounds $eco_round_repair]
flush $rounds_log

for {set round $first_round} {1} {incr round} {
  set ::env(ECO_ROUND) $round
  set seconds [session eco_time.tcl $log_dir/5_eco_time$round.log]
  set status_file [open $report_dir/5_eco_round$round.status r]
  set status [read $status_file]
  close $status_file
  puts $rounds_log [format "round %d timing (%d s): %s" $round $seconds [string trim $status]]
  flush $rounds_log
  if {[dict get $status clean] || $round >= $eco_rounds} {
    break
  }
  set seconds [session eco_repair.tcl $log_dir/5_eco_repair$round.log]
  set summary_file [open $report_dir/5_eco_repair$round.summary r]
  puts $rounds_log [format "round %d repair (%d s): %s" $round $seconds [string trim [read $summary_file]]]
  close $summary_file
  flush $rounds_log

  # The router can stop with DRT-1231 (a pin without an access point)
  # on a cell that the repair did not touch. The next attempt starts
  # again from the repaired database, with that cell and the cells that
  # abut it in its row unrouted as well. Round 0 starts with the cells
  # of eco_access_cells so unrouted.
  set access_file $pnr_dir/5_eco_access$round.txt
  file delete $access_file
  if {$round == 0 && [llength $eco_access_cells]} {
    set access [open $access_file w]
    puts $access [join $eco_access_cells \n]
    close $access
  }
  for {set attempt 1} {1} {incr attempt} {
    set log $log_dir/5_eco_route$round[expr {$attempt > 1 ? "_$attempt" : ""}].log
    set start [clock seconds]
    set failed [catch {exec $openroad -no_init -exit $flow_dir/eco_route.tcl > $log 2>@1} message]
    set seconds [expr {[clock seconds] - $start}]
    if {!$failed} {
      break
    }
    set log_file [open $log r]
    set pin ""
    regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $log_file] -> pin
    close $log_file
    if {$pin eq "" || $attempt >= $eco_route_attempts} {
      puts $rounds_log [format "round %d route attempt %d (%d s) failed, see %s" $round $attempt $seconds $log]
      close $rounds_log
      puts "eco: eco_route.tcl failed, see $log"
      puts $message
      exit 1
    }
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set access [open $access_file a]
    puts $access $instance
    close $access
    puts $rounds_log [format "round %d route attempt %d (%d s) stopped by DRT-1231 on %s" $round $attempt $seconds $pin]
    flush $rounds_log
  }
  file delete $access_file
  puts $rounds_log [format "round %d route (%d s)" $round $seconds]
  flush $rounds_log
}
close $rounds_log
