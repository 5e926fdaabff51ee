# ----------------------------------------------------------------
# eco_repair.tcl    Repair and incremental reroute of one ECO round
# ----------------------------------------------------------------

# Run by eco.tcl after eco_time.tcl. A full round repairs slew,
# capacitance, setup and hold on the round's extracted parasitics,
# legalises only the new and resized cells, and takes the wires off
# every net whose pins changed or moved; unchanged nets keep their
# wires. A vt_swap round repairs setup by threshold-voltage swaps alone
# and keeps every wire (eco_settings.tcl).

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/5_eco.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_settings.tcl

set round $::env(ECO_ROUND)
set repair [lindex $eco_round_repair [expr {min($round, [llength $eco_round_repair] - 1)}]]
if {$repair ni {full vt_swap}} {
  error "eco_repair: unknown repair '$repair' for round $round"
}
puts "eco_repair: round $round, $repair repair"
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

foreach corner $corners {
  read_spef -corner $corner $pnr_dir/5_eco_round$round.spef
}
# The SDC's port budgets count from the mean clock arrival at the
# registers, which it takes when it is read. setup.tcl read it before
# the wires had parasitics, so it is read again now, as sign-off reads
# it with the SPEF loaded.
read_sdc $::env(FLOW_SDC)

# Location, orientation and master of every cell
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

# Pins of every signal net, so that a net that gains or loses a pin
# when repair removes or inserts a buffer is found even where the
# cells on it did not move
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set before      [cell_state]
set nets_before [net_state]
set wired_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# Every placed cell is locked, so that legalisation moves only the
# cells that repair adds or resizes.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
if {$repair eq "full"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  # Hold repair keeps the setup margin too. Without it, in run eco-1, a
  # hold buffer on the west_req_ready trunk took 26 ps from paths that
  # the setup repair had just left at its margin, and setup missed again.
  repair_timing -hold  -hold_margin  $eco_hold_margin -setup_margin $eco_setup_margin

  # A resized cell can overlap its neighbours, so it is unlocked too.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set name [$inst getName]
    if {[lindex [dict get $before $name] 3] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Footprint of a master: its name without the threshold-voltage suffix,
# and its size. Flavours of one cell share pins and layout.
proc footprint {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}] [$master getWidth] [$master getHeight]]
}

# Nets of new, resized or moved cells, and nets whose pins changed,
# lose their wires
set after   [cell_state]
set changed 0
set swapped 0
set nets    [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed
  # A flavour swap in place keeps the cell's wires.
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {[lrange $old 0 2] eq [lrange $state 0 2]
        && [footprint [lindex $old 3]] eq [footprint [lindex $state 3]]} {
      incr swapped
      continue
    }
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
dict for {name pins} [net_state] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  dict set nets $name [$block findNet $name]
}
if {$repair eq "vt_swap"} {
  # repair_timing takes the wires off the nets of every cell that it
  # swaps, although a swap in place changes no pin: in a run of this
  # round the swapped cells' 25 nets lost their wires. The swaps are
  # therefore made again on a fresh copy of the round's database, whose
  # wires stay as they are, and that copy is written.
  if {$changed != $swapped || $removed != 0} {
    error "eco_repair: a vt_swap round changed $changed cells and removed $removed, of which only $swapped are flavour swaps"
  }
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $stage_input
  set copy_block [[$copy getChip] getBlock]
  dict for {name state} $after {
    if {[dict get $before $name] eq $state} continue
    set master [$copy findMaster [lindex $state 3]]
    if {$master eq "NULL" || ![[$copy_block findInst $name] swapMaster $master]} {
      error "eco_repair: swap of $name to [lindex $state 3] failed in the copy"
    }
  }
  set nets [dict create]
  set lost 0
} else {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Any net that lost its wire here is routed again, whatever took it.
  set lost 0
  dict for {name _} $wired_before {
    if {[dict exists $nets $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      dict set nets $name $net
      incr lost
    }
  }
}

# The route session takes its work from this list.
set unrouted_file [open $pnr_dir/5_eco_unrouted$round.txt w]
puts -nonewline $unrouted_file [join [lsort [dict keys $nets]] "\n"]
close $unrouted_file

# The router runs in a session of its own (eco_route.tcl), without the
# timing data and parasitics held here, because its first pass over the
# block otherwise needs more memory than the machine has.
if {$repair eq "vt_swap"} {
  odb::write_db $copy $pnr_dir/5_eco_repaired.odb
} else {
  write_db $pnr_dir/5_eco_repaired.odb
}

set summary [open $report_dir/5_eco_repair$round.summary w]
puts $summary [format "repair %s cells_changed %d flavour_swaps %d cells_removed %d nets_rerouted %d wires_lost_otherwise %d" $repair $changed $swapped $removed [dict size $nets] $lost]
close $summary
