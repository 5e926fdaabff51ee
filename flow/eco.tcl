# ----------------------------------------------------------------
# eco.tcl    Setup and hold repair on the routed database
# ----------------------------------------------------------------

# Each round extracts the routed wires, repairs setup and hold on those
# parasitics at both corners, legalises only the new and resized cells,
# takes the wires off every net whose pins changed or moved and routes
# again. Rounds stop once nothing is left to repair.

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/4_route.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer

define_process_corner -ext_model_index 0 X

# Extracted parasitics of the routed wires for every corner
proc read_routed_parasitics {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Location, orientation and master of every cell
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

proc slack_line {label} {
  return [format "%-22s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  hold TNS %10.1f ps" $label \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
            [sta::time_sta_ui [sta::worst_slack_cmd min]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

set log [open $report_dir/5_eco_rounds.rpt w]
puts $log "Routed ECO rounds of iguana_sre, written by flow/eco.tcl"

# Extraction drops the router's patches (the metal that it adds for
# minimum area and via enclosure), so the database is written before
# every extraction: here, and after each round's route.
write_db $pnr_dir/5_eco.odb
read_routed_parasitics $pnr_dir/5_eco_round0.spef
puts $log [slack_line "routed"]
flush $log

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    puts $log "round $round: nothing to repair"
    break
  }

  remove_fillers
  set before [cell_state]

  # Every placed cell is locked, so that legalisation moves only the
  # cells that repair adds or resizes.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold  -hold_margin  $eco_hold_margin
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets of new, resized or moved cells lose their wires
  set after   [cell_state]
  set changed 0
  set nets    [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name before_state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route \
    -output_drc     $report_dir/5_eco_drc_round$round.rpt \
    -droute_end_iter 64 \
    -verbose        1
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  write_db $pnr_dir/5_eco.odb

  read_routed_parasitics $pnr_dir/5_eco_round$round.spef
  puts $log [format "round %d: %d cells new, resized or moved, %d removed, %d nets rerouted" \
               $round $changed $removed [dict size $nets]]
  puts $log [slack_line "after round $round"]
  flush $log
}
close $log

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# The report times the extracted wires of the database written above.
set stage_name 5_eco
source $flow_dir/report.tcl
