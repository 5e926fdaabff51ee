# ----------------------------------------------------------------
# place.tcl    Global placement, scan chains, repair, legalisation
# ----------------------------------------------------------------

set stage_input $::env(PNR_DIR)/1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

# A fanout limit keeps the resizer from buffering scan_en and the wide
# pipeline enables as one chain of slew buffers each, which took 2.4 ns
# to the last scan flip-flop without it.
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

foreach vt $vt_list {
  foreach {cell pin} {TIEHIx1 H TIELOx1 L} {
    repair_tie_fanout -separation 1 ${cell}_ASAP7_75t_$vt/$pin
  }
}

# ----------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------

detailed_placement

# ----------------------------------------------------------------
# Setup repair on the legal placement
# ----------------------------------------------------------------

# Ideal clocks here. Run place-4 left 171 endpoints up to 80.8 ps short,
# nearly all from the walk controller's phase register into the refill
# slot lookup and the east encode register; the placed database is to
# come within about 5% of the period, so those paths are repaired now
# rather than left to the clock-tree stage. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
set stage_name 2_place
source $flow_dir/report.tcl

write_db      $pnr_dir/2_place.odb
write_def     $pnr_dir/2_place.def
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $pnr_dir/2_place.v
