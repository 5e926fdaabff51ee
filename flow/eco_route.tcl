# ----------------------------------------------------------------
# eco_route.tcl    Detailed route of one routed ECO round
# ----------------------------------------------------------------

# Run by eco.tcl after eco_repair.tcl. Routes the nets that the repair
# left without wires, puts the fillers back and writes 5_eco.odb.

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/5_eco_repaired.odb
source [file join [file dirname [info script]] setup.tcl]

set round $::env(ECO_ROUND)
set block [ord::get_db_block]
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------
# Neighbours of the repaired cells
# ----------------------------------------------------------------

# A first run stopped in its third pass with DRT-1231 (a pin without an
# access point) on an untouched flip-flop beside two new hold buffers,
# whose old wire the router had ripped up. The cells that abut a cell of
# an unrouted net in its row therefore lose their wires too, so that the
# router reaches their pins afresh. Taking the rows above and below as
# well unrouted 69,422 nets, nearly a full route.
set bucket_width 1000
set row_height   270
set abut_gap     100
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  for {set column [expr {[$box xMin] / $bucket_width}]} {$column <= [$box xMax] / $bucket_width} {incr column} {
    dict lappend buckets $row,$column $inst
  }
}

# The nets that eco_repair.tcl took the wires off
set unrouted_file [open $pnr_dir/5_eco_unrouted$round.txt r]
set unrouted [lsearch -all -inline -not [split [read $unrouted_file] "\n"] {}]
close $unrouted_file
set touched [dict create]
foreach name $unrouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of 5_eco_unrouted$round.txt is not in the database"
  }
  foreach iterm [$net getITerms] {
    dict set touched [[$iterm getInst] getName] [$iterm getInst]
  }
}

# Cells named by an earlier attempt's DRT-1231
set access_file $pnr_dir/5_eco_access$round.txt
if {[file exists $access_file]} {
  set access [open $access_file r]
  foreach name [lsearch -all -inline -not [split [read $access] "\n"] {}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_route: cell $name of 5_eco_access$round.txt is not in the database"
    }
    dict set touched $name $inst
  }
  close $access
}

set neighbour_nets [dict create]
dict for {name inst} $touched {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set left  [expr {[$box xMin] - $abut_gap}]
  set right [expr {[$box xMax] + $abut_gap}]
  for {set column [expr {$left / $bucket_width}]} {$column <= $right / $bucket_width} {incr column} {
    if {![dict exists $buckets $row,$column]} continue
    foreach other [dict get $buckets $row,$column] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $left || [$other_box xMin] > $right} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set neighbour_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $neighbour_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set summary [open $report_dir/5_eco_route$round.summary w]
puts $summary [format "nets_unrouted_by_repair %d cells_on_them %d neighbour_nets_unrouted %d" [llength $unrouted] [dict size $touched] [dict size $neighbour_nets]]
close $summary

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------

# A round that left every wire in place (a vt_swap round) has nothing
# to route, and the router would still visit the whole block.
if {[llength $unrouted] > 0} {
  detailed_route \
    -output_drc      $report_dir/5_eco_drc_round$round.rpt \
    -droute_end_iter 64 \
    -verbose         1
} else {
  puts "eco_route: every net keeps its wires, detailed_route not run"
}
filler_placement $filler_masters
global_connect
check_placement -verbose
source $flow_dir/wire_check.tcl
if {![check_wires $block]} {
  error "eco_route: signal nets without wires, 5_eco.odb not written"
}

write_db $pnr_dir/5_eco.odb
file delete $pnr_dir/5_eco_repaired.odb $pnr_dir/5_eco_unrouted$round.txt
