# ----------------------------------------------------------------
# groute.tcl    Global route, congestion map, antenna repair
# ----------------------------------------------------------------

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/3_cts.odb
source [file join [file dirname [info script]] setup.tcl]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------

set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# The congestion map is kept before any detailed route, since the
# macro arrangement is judged on it. Overflow does not stop the stage.
tee -file $report_dir/4_groute_overflow.rpt {
  global_route \
    -congestion_report_file $report_dir/4_groute_congestion.rpt \
    -allow_congestion \
    -verbose
}

# ----------------------------------------------------------------
# Timing repair on routed parasitics
# ----------------------------------------------------------------

# Global-route parasitics see detours that placement estimates missed,
# so setup and hold are repaired once more and the moved cells rerouted.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------

repair_antennas -iterations 5

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -global_routing
set stage_name 4_groute
source $flow_dir/report.tcl

write_db $pnr_dir/4_groute.odb
