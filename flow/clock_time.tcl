# ----------------------------------------------------------------
# clock_time.tcl    Port-register arrival and clock-pin slew
# ----------------------------------------------------------------

# First session of the clock stage, on the trim stage's database. The
# fix stage reroutes the nets of every cell that abuts a changed cell,
# leaf clock nets among them, so the tree is timed again here on the
# wires that go to sign-off, at SS, TT and FF. The specification's clock
# limits are held with a margin:
#
#   port skew   each port register's clock within 5% of the period of
#               the mean arrival of its clock's registers, at every
#               corner;
#   clock slew  every register clock pin at most 60 ps at TT.
#
# A late port register's leaf and the other leaves under the same
# branch take a faster threshold voltage together, or the branch itself
# when none is left, as in the skew stage; an early one's take a slower
# one. A clock pin over the slew bound has its driver made faster. Each
# group of swaps stands only if it breaks no met setup or hold slack
# under the flow SDC, which times the paths of both modes; the clock
# arrivals are the same in both. The swaps are written to
# 5_clock_swaps.txt, which clock.tcl applies to the database. Extraction
# drops the router's patches (eco.tcl, header), so no database is
# written here.

set ::clock_tree_built 1
set flow_dir     [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pnr_dir      $::env(PNR_DIR)
set report_dir   $pnr_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------

set skew_share          0.05
set slew_limit          60.0
set slew_corner         typical
# Sign-off extracts with rules of its own. At TT it read a capture
# register's offset 5 ps above this extraction (skew stage, header).
set skew_margin         8.0
set slew_margin         6.0
set vt_order            {R L SL}
set clock_passes        4
# Ports with no port budget: the clocks, and the resets, which only
# set_max_delay bounds. Counted so, clk_core has the 1,709 port
# registers of sign-off's report of clean-3.
set skew_ports_skipped  {clk_core clk_fabric rst_core_n rst_fabric_n}
# A trial of the stage on an earlier database sets CLOCK_INPUT to it and
# CLOCK_ESTIMATE to 1 for placement parasitics, and CLOCK_SLEW_LIMIT or
# CLOCK_SKEW_SHARE to tighten a bound. The flow sets none of them.
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} { set slew_limit $::env(CLOCK_SLEW_LIMIT) }
if {[info exists ::env(CLOCK_SKEW_SHARE)]} { set skew_share $::env(CLOCK_SKEW_SHARE) }

set dont_use_file [open $::env(DONT_USE_FILE)]
set dont_use [lsearch -all -inline -not [split [read $dont_use_file] "\n"] {}]
close $dont_use_file

# ----------------------------------------------------------------
# Views, database and parasitics
# ----------------------------------------------------------------

set clock_corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $clock_corners]
set lib_dir $platform_dir/lib/NLDM
dict for {corner process} $clock_corners {
  foreach vt $vt_list {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set stage_input [expr {[info exists ::env(CLOCK_INPUT)] ? $::env(CLOCK_INPUT) : "$pnr_dir/5_trim.odb"}]
read_db $stage_input
set block [ord::get_db_block]

# The SDC is read once, after the parasitics, as sign-off reads it, so
# that its port budgets count from the routed tree's mean arrival.
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE)}]
if {$estimate} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $pnr_dir/5_clock.spef
  foreach corner [dict keys $clock_corners] {
    read_spef -corner $corner $pnr_dir/5_clock.spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------

proc skipped {port} {
  foreach pattern $::skew_ports_skipped {
    if {[string match $pattern [get_full_name $port]]} { return 1 }
  }
  return 0
}

set budget_inputs  [lmap port [all_inputs]  { expr {[skipped $port] ? [continue] : $port} }]
set budget_outputs [lmap port [all_outputs] { expr {[skipped $port] ? [continue] : $port} }]

# Macros are left out, as they are from the mean arrival.
set register_clock_pin {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[[$instance liberty_cell] name] in $macro_masters} continue
  dict set register_clock_pin [get_full_name $instance] $pin
  lappend clock_pins $pin
}

# Port registers are those of the func mode, in which scan_en is held
# at 0 (func SDC, Mode). The flow SDC leaves scan_en free, and its
# fanout then reaches the scan enable of every register, so the count
# holds it at 0 and frees it again for the timing.
set scan_en_port [get_ports -quiet scan_en]
if {[llength $scan_en_port] != 1} {
  error "clock: no scan_en port"
}
set_case_analysis 0 $scan_en_port
set port_registers {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[$pin is_top_level_port]} continue
  set instance [get_full_name [$pin instance]]
  if {[dict exists $register_clock_pin $instance]} {
    set clock_pin [dict get $register_clock_pin $instance]
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to $budget_outputs -startpoints_only -flat -trace_arcs enabled] {
  if {[$pin is_top_level_port]} continue
  set instance [get_full_name [$pin instance]]
  if {[dict exists $register_clock_pin $instance]} {
    set clock_pin [dict get $register_clock_pin $instance]
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
unset_case_analysis $scan_en_port
if {[dict size $port_registers] == 0 || [llength $clock_pins] == 0} {
  error "clock: no port register or no register clock pin found"
}
if {[dict size $port_registers] >= [llength $clock_pins]} {
  error "clock: every register counts as a port register ([dict size $port_registers])"
}

# ----------------------------------------------------------------
# Measures
# ----------------------------------------------------------------

# Offset of each port register from its clock's mean at each corner,
# from the library that the SDC sources: {label {clock corner offset
# limit}}, in seconds.
proc offsets {} {
  set offsets {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} continue
    set limit [expr {$::skew_share * [$clock period]}]
    dict for {label pin} $::port_registers {
      if {![dict exists $pins $pin]} continue
      dict for {corner time} [dict get $pins $pin] {
        dict lappend offsets $label [list $name $corner [expr {$time - [dict get $means $corner]}] $limit]
      }
    }
  }
  return $offsets
}

# Port registers outside the limit less the margin, the worst entry of
# each
proc skew_over {offsets} {
  set found {}
  dict for {label entries} $offsets {
    set worst ""
    foreach entry $entries {
      lassign $entry clock corner offset limit
      if {abs($offset) > $limit - $::skew_margin * 1e-12
          && ($worst eq "" || abs($offset) > abs([lindex $worst 2]))} {
        set worst $entry
      }
    }
    if {$worst ne ""} { dict set found $label $worst }
  }
  return $found
}

proc skew_worst {offsets} {
  set late 0.0
  set early 0.0
  dict for {label entries} $offsets {
    foreach entry $entries {
      set late  [expr {max($late, [lindex $entry 2])}]
      set early [expr {min($early, [lindex $entry 2])}]
    }
  }
  return [format "latest %+.1f ps, earliest %+.1f ps" [expr {$late * 1e12}] [expr {$early * 1e12}]]
}

# Worst transition at each register clock pin at the slew corner, in ps
set slew_scene [list [sta::find_scene $slew_corner]]
proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf $::slew_scene max 0 3]
      if {![string is double -strict $text]} {
        error "clock: cannot read the slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

proc slews {} {
  set found {}
  foreach pin $::clock_pins {
    dict set found [get_full_name $pin] [pin_slew $pin]
  }
  return $found
}

proc slew_over {slews bound} {
  return [dict filter $slews script {label slew} { expr {$slew > $bound} }]
}

proc slew_worst {slews} {
  set worst 0.0
  set at ""
  dict for {label slew} $slews {
    if {$slew > $worst} { set worst $slew; set at $label }
  }
  return [format "%.1f ps at %s" $worst $at]
}

# Worst setup and hold slack at each corner, in ps
proc slacks {} {
  set found {}
  foreach corner [dict keys $::clock_corners] {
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
# Tree walk and swaps
# ----------------------------------------------------------------

proc driver {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach source [get_pins -quiet -of_objects $net -filter "direction==output"] {
      return [get_full_name [$source instance]]
    }
  }
  return ""
}

# A buffer's clock comes in on A, a clock gate's on CLK.
proc clock_input {name} {
  set input [get_pins -quiet $name/A]
  if {![llength $input]} { set input [get_pins -quiet $name/CLK] }
  return $input
}

proc tree_cell {name} {
  return [regexp {^(BUF|ICG)} [get_property [get_cells $name] ref_name]]
}

# The buffers and clock gates that a branch drives
proc leaves {branch} {
  set found {}
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $branch] -filter "direction==output"]] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name [$load instance]]
      if {[tree_cell $name]} { lappend found $name }
    }
  }
  return [lsort -unique $found]
}

# The next flavour in the direction given (1 faster, -1 slower) that
# the approved list holds
proc flavour {name step} {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set at [expr {[lsearch -exact $::vt_order $vt] + $step}]
  if {$at < 0 || $at >= [llength $::vt_order]} { return "" }
  set next $stem[lindex $::vt_order $at]
  if {$next in $::dont_use} { return "" }
  return $next
}

# A swap drops the placement parasitics of the cell's nets, so a trial
# on them estimates them again after each group.
proc refresh_parasitics {} {
  if {$::estimate} { estimate_parasitics -placement }
}

# Met slacks that a change took under zero
proc broken {before after} {
  set found {}
  dict for {corner sides} $after {
    dict for {side slack} $sides {
      if {$slack < 0 && $slack < [dict get $before $corner $side] - 0.05} {
        lappend found "$corner [dict get {max setup min hold} $side] [format %.1f $slack] ps"
      }
    }
  }
  return $found
}

# Swaps one group of cells by a step together. The group stands only if
# it breaks no met slack, else every cell takes its old master again.
proc swap_group {names step reason pass} {
  set before [slacks]
  set done {}
  foreach name $names {
    if {![tree_cell $name]} continue
    set next [flavour $name $step]
    if {$next eq ""} continue
    lappend done [list $name [get_property [get_cells $name] ref_name] $next]
    replace_cell $name $next
  }
  if {![llength $done]} { return 0 }
  refresh_parasitics
  set broken [broken $before [slacks]]
  if {[llength $broken]} {
    foreach entry $done {
      replace_cell [lindex $entry 0] [lindex $entry 1]
    }
    refresh_parasitics
    puts $::report "pass $pass: [llength $done] swaps for $reason undone, they broke [join $broken {, }]"
    return 0
  }
  foreach entry $done {
    lassign $entry name master next
    dict set ::swaps [[sta::sta_to_db_inst [get_cells $name]] getName] $next
    puts $::report "pass $pass: $name $master -> $next ($reason)"
  }
  return [llength $done]
}

# ----------------------------------------------------------------
# Passes
# ----------------------------------------------------------------

set report [open $report_dir/5_clock.rpt w]
puts $report "Clock stage of iguana_sre, written by flow/clock_time.tcl"
puts $report [format "%d port registers and %d register clock pins; skew %.0f%% of the period less %.1f ps; slew %.1f ps at %s less %.1f ps" \
                [dict size $port_registers] [llength $clock_pins] [expr {$skew_share * 100}] $skew_margin \
                $slew_limit $slew_corner $slew_margin]

set slew_bound [expr {$slew_limit - $slew_margin}]
set offsets [offsets]
set slews [slews]
set before_slacks [slacks]
puts $report "before: [skew_worst $offsets]; [dict size [skew_over $offsets]] registers over; slew [slew_worst $slews], [dict size [slew_over $slews $slew_bound]] pins over; [slack_text $before_slacks]"

set swaps {}
for {set pass 1} {$pass <= $clock_passes} {incr pass} {
  set swapped 0

  # Late and early port registers, by the branch above their leaf
  set branches {}
  dict for {label entry} [skew_over $offsets] {
    lassign $entry clock corner offset
    set leaf [driver [dict get $port_registers $label]]
    if {$leaf eq ""} continue
    set input [clock_input $leaf]
    set branch [expr {[llength $input] ? [driver $input] : ""}]
    if {$branch eq ""} continue
    set step [expr {$offset > 0 ? 1 : -1}]
    if {[dict exists $branches $branch] && [dict get $branches $branch step] != $step} {
      puts $report "pass $pass: branch $branch holds both late and early port registers, left as it is"
      dict set branches $branch step 0
      continue
    }
    dict set branches $branch step $step
    dict set branches $branch reason [format "%s %s %+.1f ps at %s" $clock $corner [expr {$offset * 1e12}] $label]
  }
  dict for {branch entry} $branches {
    set step [dict get $entry step]
    if {$step == 0} continue
    set count [swap_group [leaves $branch] $step [dict get $entry reason] $pass]
    if {$count == 0} { set count [swap_group [list $branch] $step [dict get $entry reason] $pass] }
    incr swapped $count
  }

  # Clock pins over the slew bound, by their driver
  set drivers {}
  dict for {label slew} [slew_over $slews $slew_bound] {
    set name [driver [get_pins $label]]
    if {$name ne "" && ![dict exists $drivers $name]} {
      dict set drivers $name [format "slew %.1f ps at %s" $slew $label]
    }
  }
  dict for {name reason} $drivers {
    set count [swap_group [list $name] 1 $reason $pass]
    if {$count == 0} {
      puts $report "pass $pass: $reason, driver $name ([get_property [get_cells $name] ref_name]) not made faster"
    }
    incr swapped $count
  }

  if {!$swapped} break
  set offsets [offsets]
  set slews [slews]
}

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

set after_slacks [slacks]
set skew_left [skew_over $offsets]
set slew_left [slew_over $slews $slew_bound]
puts $report "after: [skew_worst $offsets]; [dict size $skew_left] registers over; slew [slew_worst $slews], [dict size $slew_left] pins over; [slack_text $after_slacks]"
dict for {label entry} $skew_left {
  lassign $entry clock corner offset limit
  puts $report [format "  skew over: %s %s %s %+.1f ps (limit %.1f ps less the margin)" $label $clock $corner \
                  [expr {$offset * 1e12}] [expr {$limit * 1e12}]]
}
dict for {label slew} $slew_left {
  puts $report [format "  slew over: %s %.1f ps at %s (limit %.1f ps less the margin)" $label $slew $slew_corner $slew_limit]
}

# Faster subtrees shorten hold on the paths that leave them and slower
# ones setup. Each group was checked alone, and the stage stops where
# all of them together leave a met slack no longer met.
set broken [broken $before_slacks $after_slacks]

# Over the specification's limits, not only the margins
set misses 0
dict for {label entry} $skew_left {
  if {abs([lindex $entry 2]) > [lindex $entry 3]} { incr misses }
}
dict for {label slew} $slew_left {
  if {$slew > $slew_limit} { incr misses }
}
puts $report "[dict size $swaps] cells swapped; $misses items over the specification's clock limits"
close $report
puts [exec cat $report_dir/5_clock.rpt]
if {[llength $broken]} {
  error "clock: the swaps broke [join $broken {, }] (reports/5_clock.rpt)"
}

set swaps_file [open $pnr_dir/5_clock_swaps.txt w]
dict for {name master} $swaps {
  puts $swaps_file "$name $master"
}
close $swaps_file
