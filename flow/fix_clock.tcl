# ----------------------------------------------------------------
# fix_clock.tcl    Register clock-pin slew at TT for the fix stage
# ----------------------------------------------------------------

# First session of the fix stage (fix.tcl, header). The specification
# holds every register clock pin to 60 ps of slew at TT, a corner that
# no other flow session loads. This one reads 5_skew.odb at TT alone,
# with the skew stage's extraction, and lists each register clock pin
# over the stage's bound in 5_fix_clock.txt, with its slew in ps, for
# fix_edit.tcl.

set ::clock_tree_built 1
set flow_dir     [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/fix_settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pnr_dir      $::env(PNR_DIR)
set_thread_count $::env(NUM_THREADS)

define_corners typical
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_list {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_db $pnr_dir/5_skew.odb
read_spef $pnr_dir/5_skew.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------

set bound [expr {$fix_clock_slew_limit - $fix_clock_slew_margin}]
set scene [list [sta::find_scene typical]]
set count 0
set over {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] liberty_cell] name] in $macro_masters} continue
  incr count
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf $scene max 0 3]
      if {![string is double -strict $text]} {
        error "fix_clock: cannot read the slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  if {$worst > $bound} {
    lappend over [format "%s %.1f" [get_full_name $pin] $worst]
  }
}
if {$count == 0} {
  error "fix_clock: no register clock pin found"
}

set over_file [open $pnr_dir/5_fix_clock.txt w]
puts -nonewline $over_file [join $over "\n"]
close $over_file
puts [format "fix_clock: %d of %d register clock pins over %.1f ps at TT" [llength $over] $count $bound]
