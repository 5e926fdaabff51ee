# ----------------------------------------------------------------
# report.tcl    Timing, area and cell count of a stage
# ----------------------------------------------------------------

# The caller sets stage_name (2_place, 3_cts, ...).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $report_dir/$stage_name.rpt

set cells      0
set slvt       0
set taps       0
set cell_area  0.0
set macro_area 0.0
set halo_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set width      [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
    set height     [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
    set halo_area  [expr {$halo_area + $width * $height}]
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    incr taps
  } elseif {[$master getName] ni $filler_masters} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set out [open $report w]
puts $out "$stage_name of iguana_sre, written by flow/report.tcl"
puts $out ""
puts $out [format "%-28s %12d" "standard cells" $cells]
puts $out [format "%-28s %12.1f %%" "SLVT share" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $out [format "%-28s %12d" "taps and end caps" $taps]
puts $out [format "%-28s %12.1f um2" "standard-cell area" $cell_area]
puts $out [format "%-28s %12.1f um2" "macro area" $macro_area]
puts $out [format "%-28s %12.1f um2" "core area" $core_area]
puts $out [format "%-28s %12.1f %%" "utilisation" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "%-28s %12.1f %%" "cells over core less halos" [expr {100 * $cell_area / ($core_area - $halo_area)}]]
puts $out [format "%-28s %12.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-28s %12.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%-28s %12.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec head -n 13 $report]
