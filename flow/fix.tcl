# ----------------------------------------------------------------
# fix.tcl    Last hold and slew repairs on the routed database
# ----------------------------------------------------------------

# The fix stage runs after the skew stage, in OpenROAD sessions of its
# own:
#
#   fix_clock.tcl   lists the register clock pins over the clock-pin
#                   slew bound at TT;
#   fix_edit.tcl    reads 5_skew.odb with the skew stage's extraction,
#                   gives those pins a leaf buffer, puts a hold buffer
#                   in front of each endpoint under the hold margin and
#                   a repeater on each net over the slew limit less its
#                   margin, legalises the new cells alone and takes the
#                   wires off the changed nets;
#   fix_route.tcl   routes those nets again and writes 5_fix.odb.
#
# The ECO stage's repair (eco_repair.tcl) sizes and buffers on the
# parasitics of each round's extraction; the misses that the reroute of
# its last full round left, and those that the skew stage's clock swaps
# make, are met here by named edits, each listed in reports/5_fix.rpt.
# Extraction stays out of these sessions, since it drops the router's
# patches (eco.tcl, header). The final stage extracts and times the
# result.

set flow_dir   [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/fix_settings.tcl

set pnr_dir    $::env(PNR_DIR)
set report_dir $pnr_dir/reports
set log_dir    $pnr_dir/logs
file mkdir $report_dir $log_dir
set openroad [info nameofexecutable]

file delete $pnr_dir/5_fix.odb $pnr_dir/5_fix_edited.odb $pnr_dir/5_fix_access.txt $pnr_dir/5_fix_clock.txt
if {[catch {exec $openroad -no_init -exit $flow_dir/fix_clock.tcl > $log_dir/5_fix_clock.log 2>@1} message]} {
  puts "fix: fix_clock.tcl failed, see $log_dir/5_fix_clock.log"
  puts $message
  exit 1
}
set start [clock seconds]
if {[catch {exec $openroad -no_init -exit $flow_dir/fix_edit.tcl > $log_dir/5_fix_edit.log 2>@1} message]} {
  puts "fix: fix_edit.tcl failed, see $log_dir/5_fix_edit.log"
  puts $message
  exit 1
}
set report [open $report_dir/5_fix.rpt a]
puts $report [format "edit session: %d s" [expr {[clock seconds] - $start}]]
flush $report

# The router can stop with DRT-1231 (a pin without an access point) on
# a cell that the edits did not touch; the next attempt unroutes that
# cell's nets and its row neighbours' as well (eco.tcl).
set access_file $pnr_dir/5_fix_access.txt
for {set attempt 1} {1} {incr attempt} {
  set log $log_dir/5_fix_route[expr {$attempt > 1 ? "_$attempt" : ""}].log
  set start [clock seconds]
  set failed [catch {exec $openroad -no_init -exit $flow_dir/fix_route.tcl > $log 2>@1} message]
  set seconds [expr {[clock seconds] - $start}]
  if {!$failed} {
    puts $report [format "route attempt %d: %d s, %s" $attempt $seconds \
                    [exec grep -h {^fix_route: nets_unrouted} $log]]
    break
  }
  set log_file [open $log r]
  set pin ""
  regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $log_file] -> pin
  close $log_file
  if {$pin eq "" || $attempt >= $fix_route_attempts} {
    puts $report [format "route attempt %d (%d s) failed, see %s" $attempt $seconds $log]
    close $report
    puts "fix: fix_route.tcl failed, see $log"
    puts $message
    exit 1
  }
  set access [open $access_file a]
  puts $access [string range $pin 0 [expr {[string last / $pin] - 1}]]
  close $access
  puts $report [format "route attempt %d (%d s) stopped by DRT-1231 on %s" $attempt $seconds $pin]
  flush $report
}
close $report
file delete $pnr_dir/5_fix_edited.odb $access_file
puts [exec cat $report_dir/5_fix.rpt]
