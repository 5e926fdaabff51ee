# ----------------------------------------------------------------
# cts.tcl    Clock trees, macro clock taps, timing repair
# ----------------------------------------------------------------

set stage_input $::env(PNR_DIR)/2_place.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------

# The tree builder would put the seven macros on a macro tree of their
# own, clocked well before the flip-flops. Their clock pins are taken
# off the clock nets here and tapped from the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks $inst [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------

# Clock arrival at a pin, rising edge, slow corner. Asking for the worst
# slack first brings the arrivals up to date after a netlist edit.
proc rise_arrival {pin_name} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $pin_name] vertices] 0] rise max]
  sta::time_sta_ui [$path arrival]
}

# Tree net under root that arrives no later than target at the least
# cost, counting 1 ps for each picosecond of padding and each micron
proc tap_net {root pin_x pin_y target} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set nets   [list $root]
  set best   $root
  set lowest ""
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net    [lindex $nets $i]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    if {$driver eq "" || [string match macro_clock_* [$net getName]]} continue
    set arrival [rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$arrival > $target} continue
    lassign [$driver getAvgXY] found x y
    set cost [expr {$target - $arrival + (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$lowest eq "" || $cost < $lowest} {
      set lowest $cost
      set best   $net
    }
  }
  return $best
}

# One buffer from net input to a new clock net, placed at x y (DBU)
proc clock_stage {master input name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $output setSigType CLOCK
  return $output
}

# Each macro gets a tap buffer beside its clock pin, fed from a tree net
# early enough for the macro to lead the flip-flops' mean arrival by the
# macro hold time. A tap that comes out late moves once to an earlier
# net, and buffers are added behind it until the lead is within 10 ps,
# so that the macro inputs meet hold without delay cells.
set mean   [mean_clock_arrival clk_core slow]
set target [expr {$mean - $macro_clock_lead - $macro_tap_delay}]
set tap    0
dict for {inst root} $macro_clocks {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set x [expr {round($pin_x + ([$inst getOrient] eq "MY" ? 1 : -1) * ($macro_halo + 0.5) * $dbu)}]

  set net [clock_stage $macro_tap_buffer [tap_net $root $pin_x $pin_y $target] macro_clock_tap_$tap $x $pin_y]
  $clock_pin connect $net
  estimate_parasitics -placement
  set lead [expr {$mean - [rise_arrival [$inst getName]/clk]}]

  if {$lead < $macro_clock_lead - 10} {
    set input [[$block findInst macro_clock_tap_$tap] findITerm A]
    $input disconnect
    $input connect [tap_net $root $pin_x $pin_y [expr {$target - $macro_clock_lead + $lead}]]
    estimate_parasitics -placement
    set lead [expr {$mean - [rise_arrival [$inst getName]/clk]}]
  }

  # A padding buffer that overshoots the lead is taken out again.
  set pads 0
  while {$lead > $macro_clock_lead + 10 && $pads < 8} {
    $clock_pin disconnect
    set padded [clock_stage $macro_pad_buffer $net macro_clock_pad_${tap}_$pads $x $pin_y]
    $clock_pin connect $padded
    estimate_parasitics -placement
    set padded_lead [expr {$mean - [rise_arrival [$inst getName]/clk]}]
    if {abs($padded_lead - $macro_clock_lead) >= abs($lead - $macro_clock_lead)} {
      $clock_pin disconnect
      $clock_pin connect $net
      odb::dbInst_destroy [$block findInst macro_clock_pad_${tap}_$pads]
      odb::dbNet_destroy $padded
      estimate_parasitics -placement
      break
    }
    set net  $padded
    set lead $padded_lead
    incr pads
  }
  puts [format "cts: %s leads by %.1f ps with %d padding buffers" [$inst getName] $lead $pads]
  incr tap
}

detailed_placement

# ----------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
set stage_name 3_cts
source $flow_dir/report.tcl
tee -file $report_dir/3_cts.rpt -append {report_clock_skew}

set mean [mean_clock_arrival clk_core slow]
set out  [open $report_dir/3_cts.rpt a]
puts $out "\nMacro clock lead over the mean flip-flop arrival ([format %.1f $mean] ps at SS)"
dict for {inst root} $macro_clocks {
  puts $out [format "%-40s %8.1f ps" [$inst getName] [expr {$mean - [rise_arrival [$inst getName]/clk]}]]
}
close $out

write_db $pnr_dir/3_cts.odb
