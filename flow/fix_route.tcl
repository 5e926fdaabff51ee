# ----------------------------------------------------------------
# fix_route.tcl    Detailed route of the fix stage's edits
# ----------------------------------------------------------------

# Run by fix.tcl after fix_edit.tcl. Routes the nets that the edits
# left without wires, with the nets of the cells that abut their cells
# in a row (eco_route.tcl, which this follows), puts the fillers back
# and writes 5_fix.odb.

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/5_fix_edited.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer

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

set unrouted_file [open $pnr_dir/5_fix_unrouted.txt r]
set unrouted [lsearch -all -inline -not [split [read $unrouted_file] "\n"] {}]
close $unrouted_file
if {![llength $unrouted]} {
  error "fix_route: 5_fix_unrouted.txt names no net"
}
set touched [dict create]
foreach name $unrouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix_route: net $name of 5_fix_unrouted.txt is not in the database"
  }
  foreach iterm [$net getITerms] {
    dict set touched [[$iterm getInst] getName] [$iterm getInst]
  }
}

# Cells named by an earlier attempt's DRT-1231
set access_file $pnr_dir/5_fix_access.txt
if {[file exists $access_file]} {
  set access [open $access_file r]
  foreach name [lsearch -all -inline -not [split [read $access] "\n"] {}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "fix_route: cell $name of 5_fix_access.txt is not in the database"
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
puts [format "fix_route: nets_unrouted_by_edits %d cells_on_them %d neighbour_nets_unrouted %d" \
        [llength $unrouted] [dict size $touched] [dict size $neighbour_nets]]

file delete $report_dir/5_fix_drc.rpt
detailed_route \
  -output_drc      $report_dir/5_fix_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1
# A clean route leaves the report empty; anything in it stops the stage.
set drc_file [open $report_dir/5_fix_drc.rpt r]
set drc_text [read $drc_file]
close $drc_file
if {[string trim $drc_text] ne ""} {
  set violations [regexp -all -line {violation type:} $drc_text]
  error "fix_route: the router's report lists $violations violations (reports/5_fix_drc.rpt), 5_fix.odb not written"
}
filler_placement $filler_masters
global_connect
check_placement -verbose
source $flow_dir/wire_check.tcl
if {![check_wires $block]} {
  error "fix_route: signal nets without wires, 5_fix.odb not written"
}
write_db $pnr_dir/5_fix.odb
