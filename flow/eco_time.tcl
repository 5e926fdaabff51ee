# ----------------------------------------------------------------
# eco_time.tcl    Extraction and timing of one routed ECO round
# ----------------------------------------------------------------

# Run by eco.tcl. Extracts 5_eco.odb, writes the round's SPEF for
# eco_repair.tcl, and a status line that eco.tcl reads. The database
# is not written here, since extraction drops the router's patches.

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/5_eco.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_settings.tcl

set round $::env(ECO_ROUND)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_eco_round$round.spef
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/5_eco_round$round.spef
}
# The SDC's port budgets count from the mean clock arrival at the
# registers, which it takes when it is read. setup.tcl read it before
# the wires had parasitics, so it is read again now, as sign-off reads
# it with the SPEF loaded.
read_sdc $::env(FLOW_SDC)

set setup_wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns   [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]

# Clean means nothing failing in the flow's own timing. The margins are
# not required here, because a path that no repair changes, such as the
# rst_fabric_n bound (eco.tcl), may sit inside them.
set clean [expr {$setup_wns >= 0 && $hold_wns >= 0 && $slew_count == 0 && $cap_count == 0}]

set status [open $report_dir/5_eco_round$round.status w]
puts $status [format "setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f slew_misses %d cap_misses %d clean %d" \
                $setup_wns $setup_tns $hold_wns $hold_tns $slew_count $cap_count $clean]
close $status

# The stage's report is that of the last round timed.
set stage_name 5_eco
source $flow_dir/report.tcl
