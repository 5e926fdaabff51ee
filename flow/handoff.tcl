# ----------------------------------------------------------------
# handoff.tcl    Abstract, timing views and constraints for integration
# ----------------------------------------------------------------

# make runs this once for each corner under the functional constraints
# and once more under the shift constraints (HANDOFF_MODE), each session
# with one corner and one mode loaded.
set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/final.odb
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)
set handoff_dir $pnr_dir/handoff
file mkdir $handoff_dir

set_propagated_clock [all_clocks]
read_spef -corner $corners $pnr_dir/final.spef

# ----------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------

if {$corners eq "slow"} {
  write_sdc $handoff_dir/iguana_sre_$mode.sdc
}

# ----------------------------------------------------------------
# Timing view, functional mode
# ----------------------------------------------------------------

if {$mode eq "func"} {
  # The port drivers would be counted into every arc of the view, which
  # hides hold at the next level up, so they are taken off here.
  set_drive 0 [all_inputs]
  write_timing_model -library_name iguana_sre_$corners $handoff_dir/iguana_sre_$corners.lib
}

# ----------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------

if {$mode eq "func" && $corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/iguana_sre.lef
  file copy -force $pnr_dir/final.spef $handoff_dir/iguana_sre.spef
  file copy -force $pnr_dir/final.v    $handoff_dir/iguana_sre.v
}
