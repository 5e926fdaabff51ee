# ----------------------------------------------------------------
# trim.tcl    Threshold-voltage swaps after the fix stage's route
# ----------------------------------------------------------------

# The fix stage reroutes the changed nets and the nets of the cells that
# abut their cells, and a rerouted net can come out longer or lower than
# before. The trim stage extracts 5_fix.odb, reads the SDC again with the
# parasitics loaded (as sign-off does), and meets what is left by swaps
# of threshold voltage alone, which move no cell and change no wire:
#
#   slew   the driver of each net with a load over the slew limit less
#          the margin takes its next faster flavour (R, L, SL);
#   hold   the driver of each endpoint pin under the hold margin at SS
#          or FF takes its next slower flavour, where setup at SS keeps
#          the room; where the driver has none (a port's R input
#          buffer), the endpoint's register tries its other flavours and
#          then its leaf clock buffer a faster one, which clocks it
#          earlier, and the first that raises the endpoint's slack
#          stands. A faster leaf moves its registers towards the mean
#          arrival, since the registers that miss hold from a port are
#          the late ones.
#
# A swap stands only if the worst setup and hold slack at SS and FF and
# the slew misses are no worse after it. The swaps are made in memory
# and timed there; extraction drops the router's patches (eco.tcl,
# header), so they are then made again on a fresh copy of 5_fix.odb,
# which is written as 5_trim.odb.

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/5_fix.odb
source [file join [file dirname [info script]] setup.tcl]

# Margins as in the fix stage (fix_settings.tcl): hold in ps at SS and
# FF, slew in percent of the kit's 320 ps input limit; setup room in ps
# at SS that a slower flavour must leave on the paths through the cell.
set trim_hold_margin   5.0
set trim_slew_limit    320.0
set trim_slew_margin   8.0
set trim_setup_room    30.0
set trim_passes        4
set trim_corners       {slow fast}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_trim.spef
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/5_trim.spef
}
read_sdc $::env(FLOW_SDC)

set report [open $report_dir/5_trim.rpt w]
puts $report "Trim stage of iguana_sre, written by flow/trim.tcl"
puts $report [format "margins: hold %.1f ps at %s; slew %.0f%% of %.0f ps; setup room %.1f ps" \
                $trim_hold_margin [join $trim_corners " and "] $trim_slew_margin $trim_slew_limit $trim_setup_room]

proc worst {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

set slew_threshold [expr {$trim_slew_limit * (1.0 - $trim_slew_margin / 100.0)}]
proc slew_pins {} {
  set_max_transition $::slew_threshold [current_design]
  tee -quiet -variable text {report_check_types -max_slew -violators -digits 2}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      dict set found $pin $slew
    } elseif {[regexp {VIOLATED} $line]} {
      error "trim: cannot read the slew line '$line'"
    }
  }
  return $found
}

proc hold_pins {} {
  set found {}
  foreach corner $::trim_corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $::trim_hold_margin] {
      set pin [get_full_name [[$end path] pin]]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $found $pin] || [dict get $found $pin] > $slack} {
        dict set found $pin $slack
      }
    }
  }
  return $found
}

proc state {} {
  set words {}
  foreach corner $::trim_corners {
    lappend words [format "%s setup %.1f hold %.1f" $corner [worst $corner max] [worst $corner min]]
  }
  return "[join $words {; }]; [dict size [slew_pins]] slew pins and [dict size [hold_pins]] hold endpoints inside the margins"
}

proc driver_of {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} { return "" }
  set inst [[lindex $drivers 0] instance]
  # Registers, clock gates and macros keep their flavour.
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [get_property $inst ref_name]]} { return "" }
  return [get_full_name $inst]
}

proc flavour {inst_name step} {
  set master [get_property [get_cells $inst_name] ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set order {R L SL}
  set at [expr {[lsearch -exact $order $vt] + $step}]
  if {$at < 0 || $at >= [llength $order]} { return "" }
  # Only flavours on the approved list (setup.tcl reads the others)
  set name $stem[lindex $order $at]
  if {$name in $::dont_use} { return "" }
  return $name
}

# Worst hold slack of an endpoint pin over the corners, in ps
proc endpoint_hold {pin_name} {
  set worst 1e6
  foreach corner $::trim_corners {
    foreach end [find_timing_paths -to [get_pins $pin_name] -path_delay min -scenes $corner \
                   -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

# The buffer that drives a register's clock pin, if it is one
proc clock_driver {clock_pin} {
  set net [get_nets -of_objects $clock_pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} { return "" }
  set inst [[lindex $drivers 0] instance]
  if {![regexp {^BUF} [get_property $inst ref_name]]} { return "" }
  return [get_full_name $inst]
}

proc setup_room {inst_name} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==output"] {
    foreach end [find_timing_paths -through $pin -path_delay max -scenes slow \
                   -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

proc measure {} {
  set found {}
  foreach corner $::trim_corners {
    dict set found $corner,max [worst $corner max]
    dict set found $corner,min [worst $corner min]
  }
  dict set found slew [dict size [slew_pins]]
  return $found
}

# A swap stands if no worst slack that it lowers goes under zero or
# under where it was, and the slew misses do not grow.
proc no_worse {before after} {
  foreach key [dict keys $before] {
    set old [dict get $before $key]
    set new [dict get $after $key]
    if {$key eq "slew"} {
      if {$new > $old} { return 0 }
    } elseif {$new < $old - 0.05 && $new < 0} {
      return 0
    }
  }
  return 1
}

puts $report "before: [state]"
set swaps {}
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
  set wanted {}
  dict for {pin slew} [slew_pins] {
    if {[get_property [get_pins $pin] direction] ne "input"} continue
    set driver [driver_of $pin]
    if {$driver ne "" && ![dict exists $wanted $driver]} {
      dict set wanted $driver [list 1 [format "slew %.1f ps at %s" $slew $pin]]
    }
  }
  set register_pins {}
  dict for {pin slack} [hold_pins] {
    set driver [driver_of $pin]
    if {$driver eq "" || [dict exists $wanted $driver] || [flavour $driver -1] eq ""} {
      dict set register_pins $pin $slack
      continue
    }
    set room [setup_room $driver]
    if {$room < $trim_setup_room} {
      puts $report [format "pass %d: hold %.1f ps at %s, driver %s has %.1f ps of setup room, not swapped" \
                      $pass $slack $pin $driver $room]
      continue
    }
    dict set wanted $driver [list -1 [format "hold %.1f ps at %s" $slack $pin]]
  }
  set swapped 0
  # Where the driver has no slower flavour, the endpoint's own register
  # may take another flavour (its hold time differs), or the leaf clock
  # buffer above it a faster one, which clocks it earlier. The first
  # that raises the endpoint's slack and leaves every worst slack and
  # the slew count no worse stands.
  dict for {pin slack} $register_pins {
    set register [get_full_name [[get_pins $pin] instance]]
    set clock_pin [get_pins -quiet $register/CLK]
    set leaf [expr {[llength $clock_pin] ? [clock_driver $clock_pin] : ""}]
    set tries {}
    foreach step {-1 1 -2 2} {
      set new [flavour $register $step]
      if {$new ne ""} { lappend tries $register $new }
    }
    if {$leaf ne ""} {
      set new [flavour $leaf 1]
      if {$new ne ""} { lappend tries $leaf $new }
    }
    set done 0
    foreach {cell new} $tries {
      set old [get_property [get_cells $cell] ref_name]
      set before [measure]
      replace_cell $cell $new
      set after [measure]
      set now [endpoint_hold $pin]
      if {$now > $slack + 0.05 && [no_worse $before $after]} {
        dict set swaps $cell $new
        puts $report [format "pass %d: hold %.1f ps at %s, %s %s -> %s: %.1f ps" $pass $slack $pin $cell $old $new $now]
        incr swapped
        set done 1
        break
      }
      replace_cell $cell $old
    }
    if {!$done} {
      puts $report [format "pass %d: hold %.1f ps at %s, no swap of its driver, register or leaf raised it" $pass $slack $pin]
    }
  }
  if {![dict size $wanted] && !$swapped} break
  dict for {driver entry} $wanted {
    lassign $entry step reason
    set old [get_property [get_cells $driver] ref_name]
    set new [flavour $driver $step]
    if {$new eq ""} {
      puts $report "pass $pass: $reason, driver $driver ($old) has no flavour left"
      continue
    }
    set before [measure]
    replace_cell $driver $new
    set after [measure]
    if {![no_worse $before $after]} {
      replace_cell $driver $old
      puts $report "pass $pass: $reason, $driver $old -> $new undone: [dict get $before slow,max]/[dict get $after slow,max] setup"
      continue
    }
    dict set swaps $driver $new
    puts $report "pass $pass: $reason, $driver $old -> $new"
    incr swapped
  }
  if {!$swapped} break
}
puts $report "after: [state]"
foreach pin [dict keys [slew_pins]] {
  puts $report "  slew left: $pin"
}
dict for {pin slack} [hold_pins] {
  puts $report [format "  hold left: %s %.1f ps" $pin $slack]
}

# The swaps again on a fresh copy of the database, whose wires and
# patches are as the router left them
set copy [odb::dbDatabase_create]
odb::read_db $copy $stage_input
set copy_block [[$copy getChip] getBlock]
dict for {name master_name} $swaps {
  set inst [$copy_block findInst [[sta::sta_to_db_inst [get_cells $name]] getName]]
  set master [$copy findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "trim: $name or $master_name is not in the copy of 5_fix.odb"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "trim: $master_name does not share the footprint of [$old getName]"
  }
  if {![$inst swapMaster $master]} {
    error "trim: $name could not take $master_name"
  }
}
puts $report "[dict size $swaps] cells swapped"
close $report
odb::write_db $copy $pnr_dir/5_trim.odb
puts [exec cat $report_dir/5_trim.rpt]
