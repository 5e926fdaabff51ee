# ----------------------------------------------------------------
# fix_edit.tcl    Hold and slew edits of the fix stage
# ----------------------------------------------------------------

# First session of the fix stage (fix.tcl, header). It reads the skew
# stage's database and the parasitics that skew_time.tcl extracted from
# the same wires (the skew stage swaps masters only), and edits it:
#
#   hold   each endpoint whose hold slack at SS or FF is under the
#          stage's margin gets a hold buffer in front of its pin, where
#          its setup slack at SS leaves room for it;
#   slew   each net with a load pin over the slew limit less the
#          stage's margin gets a repeater halfway between its driver and
#          the centre of those load pins, which it then drives;
#   clock  the register clock pins of one net that fix_clock.tcl found
#          over the clock-pin slew bound at TT get a leaf buffer at
#          their centre, which then drives them.
#
# insert_buffer appends a number to the cell and net names that it is
# given, so the report names them with a '*'. The new cells are
# legalised with every other cell locked, the wires of
# the nets whose pins changed are taken off, and the database is written
# as 5_fix_edited.odb with the list of those nets for fix_route.tcl.

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/5_skew.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/fix_settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

foreach corner $corners {
  read_spef -corner $corner $pnr_dir/5_skew.spef
}
# The SDC's port budgets count from the mean clock arrival at the
# registers, which it takes when it is read, so it is read again with
# the parasitics loaded (eco_time.tcl).
read_sdc $::env(FLOW_SDC)

# Every cell that the stage adds must be on the approved list, which
# setup.tcl read as the list of cells not to use.
foreach master [list $fix_hold_buffer $fix_repeater $fix_clock_buffer] {
  if {$master in $dont_use} {
    error "fix_edit: $master is not on the approved list ($::env(DONT_USE_FILE))"
  }
}

set report [open $report_dir/5_fix.rpt w]
puts $report "Fix stage of iguana_sre, written by flow/fix_edit.tcl"
puts $report [format "margins: hold %.1f ps at %s, a %s for each %.1f ps short, at most %d; slew %.0f%% of the limit; setup room %.1f ps a buffer" \
                $fix_hold_margin [join $fix_hold_corners " and "] $fix_hold_buffer $fix_hold_step $fix_hold_most $fix_slew_margin $fix_setup_room]

proc worst {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
proc slack_line {} {
  set words {}
  foreach corner $::corners {
    lappend words [format "%s setup %.1f hold %.1f" $corner [worst $corner max] [worst $corner min]]
  }
  return [join $words "; "]
}
puts $report "before: [slack_line]"

# Location of a pin in microns
proc pin_xy {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Setup slack at SS through a pin, in ps
proc setup_slack {pin_name} {
  set ends [find_timing_paths -through [get_pins $pin_name] -path_delay max -scenes slow \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return 1e6 }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# ----------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Nets by their database names, which escape the brackets that the
# timer's names leave bare
set touched_nets [dict create]
proc touch_net {net} {
  dict set ::touched_nets [[sta::sta_to_db_net $net] getName] 1
}
proc touch {pin_name} {
  touch_net [get_nets -of_objects [get_pins $pin_name]]
}

# ----------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------

# Pins from fix_clock.tcl, by the net that drives them. The leaf buffers
# go in first, so that the hold search below times their registers with
# the later clock.
set clock_file [open $pnr_dir/5_fix_clock.txt r]
set clock_loads [dict create]
foreach line [split [read $clock_file] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> pin slew] || ![llength [get_pins -quiet $pin]]} {
    error "fix_edit: cannot read the line '$line' of 5_fix_clock.txt"
  }
  dict lappend clock_loads [get_full_name [get_nets -of_objects [get_pins $pin]]] [list $pin $slew]
}
close $clock_file
set clock_count 0
dict for {net loads} $clock_loads {
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach load $loads {
    lassign [pin_xy [lindex $load 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [lindex $load 0]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  touch_net [get_nets $net]
  set name fix_clock_$clock_count
  insert_buffer -buffer_cell $fix_clock_buffer -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  puts $report [format "clock: net %s, %s: %s* (%s) at (%.1f, %.1f) um" $net \
                  [join [lmap load $loads {format "%s %.1f ps" {*}$load}] ", "] $name $fix_clock_buffer $x $y]
  incr clock_count
}

# ----------------------------------------------------------------
# Hold
# ----------------------------------------------------------------

set hold_pins [dict create]
foreach corner $fix_hold_corners {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $fix_hold_margin] {
    set pin [get_full_name [[$end path] pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $hold_pins $pin] || [dict get $hold_pins $pin] > $slack} {
      dict set hold_pins $pin $slack
    }
  }
}
set hold_count 0
set hold_skipped {}
dict for {pin slack} $hold_pins {
  set count [expr {min($fix_hold_most, int(ceil(($fix_hold_margin - $slack) / $fix_hold_step)))}]
  set room [setup_slack $pin]
  if {$room < $count * $fix_setup_room} {
    lappend hold_skipped [format "%s (hold %.1f ps, setup %.1f ps)" $pin $slack $room]
    continue
  }
  touch $pin
  # Each buffer goes between the pin and the buffer before it.
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    set name fix_hold_$hold_count
    insert_buffer -buffer_cell $fix_hold_buffer -load_pins [get_pins $pin] -location [pin_xy $pin] \
      -buffer_name $name -net_name ${name}_net
    lappend names $name*
    incr hold_count
  }
  puts $report [format "hold: %s at %.1f ps, setup %.1f ps: %s (%s)" $pin $slack $room [join $names ", "] $fix_hold_buffer]
}
foreach line $hold_skipped {
  puts $report "hold: no room for a buffer at $line"
}

# ----------------------------------------------------------------
# Slew
# ----------------------------------------------------------------

# The Liberty limit of the kit's cells is the same on every input, so
# the design-wide limit less the margin finds every pin near it.
set slew_limit [expr {$fix_slew_limit * (1.0 - $fix_slew_margin / 100.0)}]
set_max_transition $slew_limit [current_design]
tee -quiet -variable slew_text {report_check_types -max_slew -violators -digits 2}
set slew_loads [dict create]
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} continue
  set pin_object [get_pins -quiet $pin]
  if {![llength $pin_object] || [get_property $pin_object direction] ne "input"} {
    puts $report "slew: $pin at $slew ps is not a load pin, left as it is"
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin_object]]
  dict lappend slew_loads $net [list $pin $slew]
}
set repeater_count 0
dict for {net loads} $slew_loads {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts $report "slew: net $net has [llength $driver] drivers, left as it is"
    continue
  }
  lassign [pin_xy [get_full_name $driver]] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach load $loads {
    lassign [pin_xy [lindex $load 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [lindex $load 0]
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  touch_net [get_nets $net]
  set name fix_slew_$repeater_count
  insert_buffer -buffer_cell $fix_repeater -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  puts $report [format "slew: net %s, %s: %s* (%s) at (%.1f, %.1f) um" $net \
                  [join [lmap load $loads {format "%s %.1f ps" {*}$load}] ", "] $name $fix_repeater $x $y]
  incr repeater_count
}

# ----------------------------------------------------------------
# Legalisation and wires
# ----------------------------------------------------------------

detailed_placement
check_placement -verbose
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] != $hold_count + $repeater_count + $clock_count} {
  error "fix_edit: [llength $new_cells] new cells, but $hold_count hold buffers, $repeater_count repeaters and $clock_count clock buffers were inserted"
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
  set location [$inst getLocation]
  puts $report [format "placed: %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
                  [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
dict for {name _} $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

puts $report [format "hold buffers %d, repeaters %d, clock buffers %d, nets rerouted %d" $hold_count $repeater_count \
                $clock_count [dict size $touched_nets]]
close $report

set unrouted_file [open $pnr_dir/5_fix_unrouted.txt w]
puts -nonewline $unrouted_file [join [lsort [dict keys $touched_nets]] "\n"]
close $unrouted_file
write_db $pnr_dir/5_fix_edited.odb
puts [exec cat $report_dir/5_fix.rpt]
