# ----------------------------------------------------------------
# skew_time.tcl    Port-register clock arrival, timing and Vt choice
# ----------------------------------------------------------------

# First session of the skew stage. It extracts 5_eco.odb, times it at
# SS, TT and FF, and finds the port registers whose clock arrives
# further from the clock's mean arrival than the specification allows
# (5% of the period, at every corner). It then swaps the leaf clock
# buffers of the late ones to a faster threshold voltage, in memory,
# until none is over the limit less the margin, and writes the swaps to
# 5_skew_swaps.txt for skew.tcl, which applies them to the database of
# the ECO stage. Extraction drops the router's patches, so no database
# is written here (eco.tcl, header).
#
# Run clean-1's sign-off found 7 of 1,709 port registers of clk_core
# 0.3 ps over the limit at TT: the west read capture registers at the
# block's north-west corner, whose leaf buffers hang on a branch buffer
# about 95 um away (runs/clean_1.rst, section 5).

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

# Share of the period that a port register may lie from the mean
# arrival of its clock's registers (the specification's clock limits).
set skew_share          0.05
# The sign-off timing derates the clock paths and extracts the wires
# with its own rules: at TT it read the worst capture register 59.1 ps
# from the mean, where this extraction reads about 54 ps. The margin
# covers that difference.
set skew_margin         8.0
# Faster flavours, in the order tried. The kit's flavours of a cell
# share its footprint and pins, so a swap moves no cell and no wire.
set vt_faster           {R L SL}
set skew_passes         4
# SKEW_LEAVES_ONLY=1 swaps only the leaves of the late registers, as the
# first trial did. It serves to see the stage's slack guard fail; the
# flow never sets it.
set skew_leaves_only    [expr {[info exists ::env(SKEW_LEAVES_ONLY)] && $::env(SKEW_LEAVES_ONLY)}]
# Ports that carry no port budget: clocks, resets (bounded by
# set_max_delay alone) and the scan ports, which the shift mode times.
set skew_ports_skipped  {clk_core clk_fabric rst_core_n rst_fabric_n scan_en scan_in* scan_out*}

# ----------------------------------------------------------------
# Views, database and parasitics
# ----------------------------------------------------------------

set skew_corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $skew_corners]
set lib_dir $platform_dir/lib/NLDM
dict for {corner process} $skew_corners {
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

read_db $pnr_dir/5_eco.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_skew.spef
foreach corner [dict keys $skew_corners] {
  read_spef -corner $corner $pnr_dir/5_skew.spef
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

# Registers that a port's path ends at or starts from, by clock pin.
# Macros are left out, as they are from the mean arrival.
set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pin [get_full_name [$pin instance]] $pin
}
set port_registers {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set instance [get_full_name [$pin instance]]
  if {[dict exists $register_clock_pin $instance]} {
    set clock_pin [dict get $register_clock_pin $instance]
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to $budget_outputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set instance [get_full_name [$pin instance]]
  if {[dict exists $register_clock_pin $instance]} {
    dict set port_registers [get_full_name $pin] $pin
  }
}
if {[dict size $port_registers] == 0} {
  error "skew: no port register found"
}

# ----------------------------------------------------------------
# Arrivals against the mean
# ----------------------------------------------------------------

# The mean and the arrivals are those of the port budgets in the SDC,
# from the sign-off library that the SDC sources: each register's
# active edge, midway between early and late, in seconds.
proc offsets {} {
  set offsets {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} continue
    set limit [expr {$::skew_share * [$clock period]}]
    dict for {label pin} $::port_registers {
      if {![dict exists $pins $pin]} continue
      dict for {corner time} [dict get $pins $pin] {
        set offset [expr {$time - [dict get $means $corner]}]
        dict lappend offsets $label [list $name $corner $offset $limit]
      }
    }
  }
  return $offsets
}

# Registers over the limit less the margin, the worst offset of each.
proc over {offsets} {
  set found {}
  dict for {label entries} $offsets {
    foreach entry $entries {
      lassign $entry clock corner offset limit
      if {abs($offset) > $limit - $::skew_margin * 1e-12} {
        dict set found $label $entry
      }
    }
  }
  return $found
}

proc worst {offsets} {
  set late 0.0
  set early 0.0
  dict for {label entries} $offsets {
    foreach entry $entries {
      set offset [lindex $entry 2]
      set late  [expr {max($late, $offset)}]
      set early [expr {min($early, $offset)}]
    }
  }
  return [format "latest %+.1f ps, earliest %+.1f ps" [expr {$late * 1e12}] [expr {$early * 1e12}]]
}

# Worst setup and hold slack at each corner, in ps.
proc slacks {} {
  set found {}
  foreach corner {slow typical fast} {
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

proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set at [lsearch -exact $::vt_faster $vt]
  if {$at < 0 || $at + 1 >= [llength $::vt_faster]} { return "" }
  return $stem[lindex $::vt_faster $at+1]
}

# ----------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------

set report [open $report_dir/5_skew.rpt w]
puts $report "Port-register clock arrival of iguana_sre, written by flow/skew_time.tcl"
puts $report [format "%d port registers; limit %.0f%% of the period less %.1f ps" \
                [dict size $port_registers] [expr {$skew_share * 100}] $skew_margin]

set offsets [offsets]
set before_slacks [slacks]
puts $report "before: [worst $offsets]; [dict size [over $offsets]] registers over; [slack_text $before_slacks]"

# A late register's leaf buffer drives its clock pin, and the branch
# buffer above drives that leaf. Every leaf under such a branch is made
# faster together, so that the registers of one subtree keep their skew
# to one another: the scan links of the west read queue run between
# leaves of one branch, and swapping only the leaves of the late port
# registers took FF hold from +6.3 ps to -1.0 ps on them. Where no leaf
# under a branch has a faster flavour left, the branch buffer is swapped.
proc driver {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach source [get_pins -quiet -of_objects $net -filter "direction==output"] {
      return [get_full_name [$source instance]]
    }
  }
  return ""
}

proc leaves {branch} {
  set found {}
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $branch] -filter "direction==output"]] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [[$load instance] liberty_cell]
      if {$cell ne "NULL" && [$cell is_buffer]} { lappend found [get_full_name [$load instance]] }
    }
  }
  return [lsort -unique $found]
}

proc swap {name pass} {
  set instance [$::block findInst $name]
  set master [[$instance getMaster] getName]
  set next [faster $master]
  if {$next eq ""} { return 0 }
  replace_cell $name $next
  dict set ::swaps $name $next
  puts $::report "pass $pass: $name $master -> $next"
  return 1
}

set swaps {}
set block [ord::get_db_block]
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  set branches {}
  set late_leaves {}
  dict for {label entry} [over $offsets] {
    if {[lindex $entry 2] <= 0} continue
    set leaf [driver [dict get $port_registers $label]]
    if {$leaf eq ""} continue
    dict set late_leaves $leaf 1
    # A buffer's clock comes in on A, a clock gate's on CLK.
    set input [get_pins -quiet $leaf/A]
    if {![llength $input]} { set input [get_pins -quiet $leaf/CLK] }
    set branch [expr {[llength $input] ? [driver $input] : ""}]
    if {$branch ne ""} { dict set branches $branch 1 }
  }
  if {![dict size $branches]} break
  set swapped 0
  foreach branch [lsort [dict keys $branches]] {
    set count 0
    foreach leaf [leaves $branch] {
      if {$skew_leaves_only && ![dict exists $late_leaves $leaf]} continue
      incr count [swap $leaf $pass]
    }
    if {$count == 0} { set count [swap $branch $pass] }
    incr swapped $count
  }
  if {!$swapped} break
  set offsets [offsets]
}

set after_slacks [slacks]
set remaining [over $offsets]
puts $report "after: [worst $offsets]; [dict size $remaining] registers over; [slack_text $after_slacks]"
dict for {label entry} $remaining {
  lassign $entry clock corner offset limit
  puts $report [format "  over: %s %s %s %+.1f ps (limit %.1f ps less the margin)" $label $clock $corner \
                  [expr {$offset * 1e12}] [expr {$limit * 1e12}]]
}

# The swaps move whole subtrees earlier, which can shorten hold or
# setup on paths that leave them. The stage stops where a slack that
# was met is no longer met.
set broken {}
dict for {corner sides} $after_slacks {
  dict for {side after} $sides {
    if {$after < 0 && $after < [dict get $before_slacks $corner $side]} {
      lappend broken "$corner [dict get {max setup min hold} $side] [format %.1f $after] ps"
    }
  }
}
close $report
if {[llength $broken]} {
  error "skew: the swaps broke [join $broken {, }] (reports/5_skew.rpt)"
}

set swaps_file [open $pnr_dir/5_skew_swaps.txt w]
dict for {name master} $swaps {
  puts $swaps_file "$name $master"
}
close $swaps_file
