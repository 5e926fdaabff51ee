# ----------------------------------------------------------------
# final.tcl    Final database, DEF, netlist, parasitics, SDC
# ----------------------------------------------------------------

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/5_clock.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $pnr_dir/6_final.odb
write_db      $pnr_dir/final.odb
write_def     $pnr_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $pnr_dir/final.v
write_sdc     $pnr_dir/final.sdc

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/final.spef
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

set stage_name 6_final
source $flow_dir/report.tcl
tee -file $report_dir/6_final.rpt -append {report_clock_skew}

# Static drop at SS with the default switching activity, the macros at
# the specification's power. The workload's activity is sign-off's, so
# this only estimates its figure.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}
foreach net {VDD VSS} {
  tee -file $report_dir/6_final.rpt -append [list analyze_power_grid -net $net -corner slow]
}
